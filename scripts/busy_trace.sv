// Busy-bit trace of the input stage for the first word of a band's next slice

module busy_trace #(
  parameter int ENGINES = 3
) (
  input logic               clk,
  input logic               rst,
  input logic               se_valid,
  input logic               se_ready,
  input logic [2:0]         se_band,
  input logic [3:0]         se_kind,
  input logic               main_valid,
  input logic [2:0]         main_band,
  input logic               main_free,
  input logic               main_load,
  input logic               skid_valid,
  input logic               skid_load,
  input logic [ENGINES-1:0] fifo_ready,
  input logic [ENGINES-1:0] fifo_push,
  input logic [ENGINES-1:0] fifo_pop,
  input logic [ENGINES-1:0] head_valid,
  input logic [ENGINES-1:0] busy,
  input logic [ENGINES-1:0] status_busy,
  input logic               frame_end,
  input logic               bs_valid,
  input logic               bs_ready,
  input logic               bs_last,
  input logic [2:0]         bs_band
);

  localparam logic [3:0] KIND_SLICE_END = 4'd6;
  localparam int ROWS_SHOWN = 20;
  localparam int ERRORS_SHOWN = 10;

  typedef enum int {IN_SKID, IN_MAIN, IN_FIFO, IN_ENGINE, CLOSED} place_t;

  // Edges are counted on core_clk from time 0. Every value is sampled at the
  // edge, so the sample of edge n shows the state after edge n - 1.
  typedef struct {
    int     seq;
    int     band;
    int     kind;
    place_t place;
    longint taken;
    longint beat;
    longint main_in;
    longint pushed;
    longint head;
    longint ended;
    longint popped;
    longint cut_at;
    int     index;
    int     stalls;
    int     behind;
    int     idle_in_stage;
    int     lows;
    longint last_low;
    longint last_status_low;
    bit     before_beat;
    bit     cut;
  } word_t;

  // Expectations: take (busy timing counted from the edge that takes the
  // word), entry (counted from the edge at which it enters its input buffer)
  // and held (the word waits in the shared register until its frame ends).
  string expect_mode = "entry";
  string fault = "";
  string setup_error = "";

  initial begin
    void'($value$plusargs("trace_expect=%s", expect_mode));
    void'($value$plusargs("trace_fault=%s", fault));
    if (expect_mode != "take" && expect_mode != "entry" && expect_mode != "held")
      setup_error = $sformatf("unknown expectation '%s'", expect_mode);
    if (fault != "" && fault != "room" && fault != "busy" && fault != "status" && fault != "any" && fault != "beat" &&
        fault != "rise" && fault != "early" && fault != "track" && fault != "blind")
      setup_error = $sformatf("unknown fault '%s'", fault);
    if (ENGINES != 3) setup_error = $sformatf("the bind names 3 engines, the design has %0d", ENGINES);
  end

  // Violations
  int violations = 0;
  string first_reason = "";

  function automatic void violate(string key, string message);
    violations++;
    if (violations == 1) first_reason = {key, ": ", message};
    if (violations <= ERRORS_SHOWN) $error("busy trace %s: %s", key, message);
  endfunction

  // Trace state
  longint edge_count = 0;
  bit running = 1'b0;
  int take_count = 0;
  int main_seq = -1;
  int skid_seq = -1;
  int pushes [ENGINES];
  int pops [ENGINES];
  bit frame_open [8];
  bit slice_ended [8];
  bit beat_pending [8];
  longint last_beat [8];
  int frames = 0;
  int slice_ends = 0;
  int resets = 0;
  word_t words [$];

  function automatic string describe(int i);
    return $sformatf("word %0d of band %0d taken at edge %0d", i, words[i].band, words[i].taken);
  endfunction

  function automatic void clear_state();
    main_seq = -1;
    skid_seq = -1;
    for (int b = 0; b < ENGINES; b++) begin
      pushes[b] = 0;
      pops[b] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      frame_open[b] = 1'b0;
      slice_ended[b] = 1'b0;
      beat_pending[b] = 1'b0;
      last_beat[b] = -1;
    end
  endfunction

  // A core reset empties the block, so the words still inside are closed as cut.
  function automatic void restart();
    resets++;
    foreach (words[i]) begin
      if (words[i].place != CLOSED) begin
        words[i].cut = 1'b1;
        words[i].cut_at = edge_count;
        words[i].place = CLOSED;
      end
    end
    clear_state();
  endfunction

  // Busy bits while a word is inside the block
  function automatic void check_busy(int i, longint n);
    int b = words[i].band;
    longint taken = words[i].taken;
    longint pushed = words[i].pushed;
    longint popped = words[i].popped;
    bit raw = busy[b] === 1'b1;
    bit seen = status_busy[b] === 1'b1;
    bit any_raw = (|busy) === 1'b1;
    bit any_seen = (|status_busy) === 1'b1;
    bit inside_raw;
    bit inside_status;
    bit buffered_raw;
    bit buffered_status;
    longint first_raw;
    longint first_status;

    if (i == 0 && fault == "busy" && pushed >= 0 && n == pushed + 1) raw = 1'b0;
    if (i == 0 && fault == "status" && pushed >= 0 && n == pushed + 2) seen = 1'b0;
    if (i == 0 && fault == "any" && n == taken + 2) any_raw = 1'b0;

    inside_raw = n >= taken + 1 && (popped < 0 || n <= popped + 1);
    inside_status = n >= taken + 1 && (popped < 0 || n <= popped + 2);
    buffered_raw = pushed >= 0 && n >= pushed + 1;
    buffered_status = pushed >= 0 && n >= pushed + 2;

    if (inside_raw && !raw) begin
      words[i].last_low = n;
      if (!buffered_raw) words[i].idle_in_stage++;
    end
    if (inside_status && !seen) words[i].last_status_low = n;
    if (expect_mode == "held") return;

    // Own bit once the word is in its input buffer
    if (inside_raw && buffered_raw && !raw) begin
      words[i].lows++;
      violate("busy", $sformatf("%s: busy[%0d] is 0 after edge %0d with the word in its input buffer", describe(i), b, n - 1));
    end
    if (inside_status && buffered_status && !seen) begin
      words[i].lows++;
      violate("status", $sformatf("%s: STATUS busy bit %0d is 0 after edge %0d with the word in its input buffer",
                                  describe(i), 16 + b, n - 1));
    end

    // Own bit counted from the take, as documented
    if (expect_mode == "take") begin
      first_raw = words[i].before_beat ? taken + 1 : taken + 2;
      first_status = words[i].before_beat ? taken + 1 : taken + 3;
      if (inside_raw && !buffered_raw && n >= first_raw && !raw) begin
        words[i].lows++;
        if (words[i].before_beat)
          violate("beat", $sformatf("%s before the last beat of the slice before: busy[%0d] is 0 after edge %0d, the word still in the input stage",
                                    describe(i), b, n - 1));
        else
          violate("rise", $sformatf("%s: busy[%0d] is still 0 after edge %0d, the word still in the input stage",
                                    describe(i), b, n - 1));
      end
      if (inside_status && !buffered_status && n >= first_status && !seen) begin
        words[i].lows++;
        if (words[i].before_beat)
          violate("beat", $sformatf("%s before the last beat of the slice before: STATUS busy bit %0d is 0 after edge %0d",
                                    describe(i), 16 + b, n - 1));
        else
          violate("rise", $sformatf("%s: STATUS busy bit %0d is still 0 after edge %0d", describe(i), 16 + b, n - 1));
      end
    end

    // Some engine busy from the second edge after the take
    if (inside_raw && n >= taken + 2 && !any_raw)
      violate("any", $sformatf("%s: every busy bit is 0 after edge %0d", describe(i), n - 1));
    if (inside_status && n >= taken + 3 && !any_seen)
      violate("any", $sformatf("%s: every STATUS busy bit is 0 after edge %0d", describe(i), n - 1));
  endfunction

  // One edge
  function automatic void trace_edge(longint n);
    bit take = se_valid === 1'b1 && se_ready === 1'b1;
    bit blocked = 1'b0;
    bit blocking_busy = 1'b0;
    int new_seq = take ? take_count : -1;
    int skid_before = skid_seq;

    if (main_valid === 1'b1 && 32'(main_band) < ENGINES) begin
      blocked = fifo_ready[main_band] !== 1'b1;
      blocking_busy = busy[main_band] === 1'b1;
    end

    // Stage model against the registers. A word loaded but not valid was dropped as it entered.
    if (main_seq >= 0 && main_valid !== 1'b1) begin
      foreach (words[i])
        if (words[i].seq == main_seq && words[i].place == IN_MAIN) begin
          violate("track", $sformatf("%s was dropped in the output register", describe(i)));
          words[i].place = CLOSED;
        end
      main_seq = -1;
    end
    if (main_seq < 0 && main_valid === 1'b1)
      violate("track", $sformatf("output register valid at edge %0d with no word taken into it", n));
    if ((skid_seq >= 0) != (skid_valid === 1'b1))
      violate("track", $sformatf("skid register valid %b at edge %0d, the trace holds word %0d there", skid_valid, n,
                                 skid_seq));

    foreach (words[i]) if (words[i].place != CLOSED) check_busy(i, n);

    // Input buffers and engines
    foreach (words[i]) begin
      int b = words[i].band;
      if (words[i].place == IN_FIFO && pops[b] == words[i].index) begin
        if (head_valid[b] !== 1'b1)
          violate("track", $sformatf("%s should be at the head of its input buffer at edge %0d, which is empty",
                                     describe(i), n));
        if (fifo_pop[b] === 1'b1) begin
          words[i].popped = n;
          words[i].place = IN_ENGINE;
          if (words[i].ended < 0 || (i == 0 && fault == "early"))
            violate("early", $sformatf("%s left the head of its input buffer at edge %0d before its frame ended",
                                       describe(i), n));
        end
      end else if (words[i].place == IN_ENGINE && n >= words[i].popped + 2) begin
        words[i].place = CLOSED;
      end
    end

    // Frame end
    if (frame_end === 1'b1) begin
      frames++;
      for (int b = 0; b < 8; b++) frame_open[b] = 1'b0;
      foreach (words[i]) if (words[i].place != CLOSED && words[i].ended < 0) words[i].ended = n;
    end

    // Last beat of a band's slice on bs_
    if (bs_valid === 1'b1 && bs_ready === 1'b1 && bs_last === 1'b1) begin
      beat_pending[bs_band] = 1'b0;
      last_beat[bs_band] = n;
      foreach (words[i])
        if (words[i].band == int'(bs_band) && words[i].before_beat && words[i].beat < 0) words[i].beat = n;
    end

    // Output register and skid register
    if (main_free === 1'b1) main_seq = main_load === 1'b1 ? (skid_before >= 0 ? skid_before : new_seq) : -1;
    if (skid_load === 1'b1) skid_seq = new_seq;
    else if (main_free === 1'b1) skid_seq = -1;

    foreach (words[i]) begin
      int b = words[i].band;
      bit stays;
      if (words[i].place != IN_SKID && words[i].place != IN_MAIN) continue;
      stays = words[i].seq == main_seq || words[i].seq == skid_seq;

      if (words[i].place == IN_SKID && words[i].seq == main_seq) begin
        words[i].place = IN_MAIN;
        words[i].main_in = n;
      end else if (stays || (i == 0 && fault == "room")) begin
        words[i].stalls++;
        if (fifo_ready[b] === 1'b1) words[i].behind++;
        if (expect_mode != "held" && !(blocked && blocking_busy))
          violate("room", $sformatf("%s is still in the input stage after edge %0d with no full input buffer of a busy engine ahead",
                                    describe(i), n));
      end

      if (!stays) begin
        if (words[i].place != IN_MAIN || fifo_push[b] !== 1'b1 || (i == 0 && fault == "track")) begin
          violate("track", $sformatf("%s left the input stage at edge %0d without entering its input buffer", describe(i), n));
          words[i].place = CLOSED;
        end else begin
          words[i].pushed = n;
          words[i].index = pushes[b];
          words[i].place = IN_FIFO;
          if (expect_mode == "held" && words[i].ended < 0)
            violate("held", $sformatf("%s left the shared input register for its input buffer at edge %0d, before its frame ended",
                                      describe(i), n));
        end
      end
    end

    // Word taken at the port
    if (take) begin
      int band = int'(se_band);
      bit next_slice = band < ENGINES && slice_ended[band] && frame_open[band];
      if (next_slice && fault != "blind") begin
        word_t word;
        word.seq = new_seq;
        word.band = band;
        word.kind = int'(se_kind);
        word.place = main_seq == new_seq ? IN_MAIN : IN_SKID;
        word.taken = n;
        word.before_beat = beat_pending[band];
        word.beat = beat_pending[band] ? -1 : last_beat[band];
        word.main_in = word.place == IN_MAIN ? n : -1;
        word.pushed = -1;
        word.head = -1;
        word.ended = -1;
        word.popped = -1;
        word.cut_at = -1;
        word.index = -1;
        word.stalls = 0;
        word.behind = 0;
        word.idle_in_stage = 0;
        word.lows = 0;
        word.last_low = -1;
        word.last_status_low = -1;
        word.cut = 1'b0;
        // Faults that feed the checks a wrong view of the first word
        if (words.size() == 0 && fault == "beat") word.before_beat = 1'b1;
        if (words.size() == 0 && fault == "rise") word.taken = n - 1;
        if (word.place == IN_SKID) begin
          word.stalls = 1;
          if (fifo_ready[band] === 1'b1) word.behind = 1;
          if (expect_mode != "held" && !(blocked && blocking_busy))
            violate("room", $sformatf("word of band %0d taken at edge %0d into the skid register with no full input buffer ahead",
                                      band, n));
        end
        words.push_back(word);
      end
      slice_ended[band] = se_kind == KIND_SLICE_END;
      if (se_kind == KIND_SLICE_END) begin
        slice_ends++;
        frame_open[band] = 1'b1;
        beat_pending[band] = 1'b1;
      end
      take_count++;
    end

    // Buffer counts and heads
    for (int b = 0; b < ENGINES; b++) begin
      if (fifo_push[b] === 1'b1) pushes[b]++;
      if (fifo_pop[b] === 1'b1) pops[b]++;
    end
    foreach (words[i])
      if (words[i].place == IN_FIFO && words[i].head < 0 && pops[words[i].band] == words[i].index) words[i].head = n;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (rst !== 1'b0) begin
      if (running) restart();
      running = 1'b0;
    end else begin
      if (!running) clear_state();
      running = 1'b1;
      trace_edge(edge_count);
    end
  end

  // Summary
  function automatic string edge_text(longint value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

  function automatic string verdict_text();
    if (setup_error != "") return {"setup: ", setup_error};
    if (violations > 0) return $sformatf("%s (%0d violations)", first_reason, violations);
    if (words.size() == 0) return "none: no next-slice word was seen";
    return "";
  endfunction

  function automatic void report();
    int before_beat = 0;
    int cut = 0;
    int waiting = 0;
    int one_cycle = 0;
    int stage_max = 0;
    int register_max = 0;
    int stall_total = 0;
    int behind_total = 0;
    int busy_gap_max = 0;
    int status_gap_max = 0;
    int idle_in_stage = 0;
    int lows = 0;
    int head_wait_max = 0;
    string verdict;

    $display("TRACE busy trace: expectation %s%s", expect_mode, fault == "" ? "" : {", fault ", fault});
    $display("TRACE edges: taken, last beat of the band's slice before, output register, input buffer, its head, frame end, engine");
    $display("TRACE then cycles in the input stage and output register, stalls, stalls with the own buffer not full, and edges from the take to the own busy and STATUS bits 1 for good");
    $display("TRACE %4s %4s %4s %8s %8s %8s %8s %8s %9s %8s %5s %8s %6s %6s %4s %6s %6s %4s %s", "word", "band", "kind",
             "taken", "beat", "register", "buffer", "head", "frame end", "engine", "stage", "register", "stalls",
             "behind", "busy", "status", "before", "held", "end");
    foreach (words[i]) begin
      word_t w = words[i];
      int busy_gap = w.last_low < 0 ? 0 : int'(w.last_low - w.taken);
      int status_gap = w.last_status_low < 0 ? 0 : int'(w.last_status_low - w.taken);
      int stage = w.pushed < 0 ? -1 : int'(w.pushed - w.taken);
      int in_register = w.pushed < 0 || w.main_in < 0 ? -1 : int'(w.pushed - w.main_in);
      string finish = w.cut ? $sformatf("reset at %0d", w.cut_at) : (w.popped >= 0 ? "engine" : "waiting");

      before_beat += w.before_beat;
      cut += w.cut;
      if (!w.cut && w.popped < 0) waiting++;
      if (stage == 1) one_cycle++;
      if (stage > stage_max) stage_max = stage;
      if (in_register > register_max) register_max = in_register;
      stall_total += w.stalls;
      behind_total += w.behind;
      if (busy_gap > busy_gap_max) busy_gap_max = busy_gap;
      if (status_gap > status_gap_max) status_gap_max = status_gap;
      idle_in_stage += w.idle_in_stage;
      lows += w.lows;
      if (w.head >= 0 && w.popped >= 0 && int'(w.popped - w.head) > head_wait_max) head_wait_max = int'(w.popped - w.head);

      if (i < ROWS_SHOWN)
        $display("TRACE %4d %4d %4d %8s %8s %8s %8s %8s %9s %8s %5s %8s %6d %6d %4d %6d %6s %4s %s", i, w.band, w.kind,
                 edge_text(w.taken), edge_text(w.beat), edge_text(w.main_in), edge_text(w.pushed), edge_text(w.head),
                 edge_text(w.ended), edge_text(w.popped), edge_text(stage), edge_text(in_register), w.stalls, w.behind,
                 busy_gap, status_gap, w.before_beat ? "yes" : "no", w.lows == 0 ? "yes" : "no", finish);
    end
    if (words.size() > ROWS_SHOWN) $display("TRACE ... %0d more words", words.size() - ROWS_SHOWN);

    $display("TRACE edges %0d, core resets %0d, words taken %0d, SLICE_END words %0d, frame ends %0d", edge_count, resets,
             take_count, slice_ends, frames);
    $display("TRACE next-slice words %0d: %0d before the last beat of the slice before, %0d after; %0d reached the engine, %0d cut by a reset, %0d waiting at the end",
             words.size(), before_beat, words.size() - before_beat, words.size() - cut - waiting, cut, waiting);
    $display("TRACE cycles in the input stage: max %0d (output register max %0d), exactly one for %0d words",
             stage_max, register_max, one_cycle);
    $display("TRACE stalls behind a full input buffer: %0d cycles, %0d of them with the word's own buffer not full",
             stall_total, behind_total);
    $display("TRACE edges from take to own busy 1 for good: max %0d (busy bit), max %0d (STATUS)", busy_gap_max,
             status_gap_max);
    $display("TRACE own busy 0 with the word inside: %0d samples against the expectation, %0d samples in the input stage",
             lows, idle_in_stage);
    $display("TRACE longest wait at the head of an input buffer: %0d cycles", head_wait_max);

    verdict = verdict_text();
    if (verdict == "") begin
      $display("TRACE PASS");
    end else begin
      $error("busy trace failed");
      $display("TRACE FAIL %s", verdict);
    end
  endfunction

  final report();

endmodule

bind anglesite_cabac busy_trace #(
  .ENGINES (NUM_ENGINES)
) u_busy_trace (
  .clk         (core_clk),
  .rst         (u_se_demux.rst),
  .se_valid    (se_valid),
  .se_ready    (se_ready),
  .se_band     (se_band),
  .se_kind     (se_data[255:252]),
  .main_valid  (u_se_demux.main_valid),
  .main_band   (u_se_demux.main_band),
  .main_free   (u_se_demux.main_free),
  .main_load   (u_se_demux.main_load),
  .skid_valid  (u_se_demux.skid_valid),
  .skid_load   (u_se_demux.skid_load),
  .fifo_ready  ({g_engine[2].u_engine.u_input_fifo.ready, g_engine[1].u_engine.u_input_fifo.ready,
                 g_engine[0].u_engine.u_input_fifo.ready}),
  .fifo_push   ({g_engine[2].u_engine.u_input_fifo.push, g_engine[1].u_engine.u_input_fifo.push,
                 g_engine[0].u_engine.u_input_fifo.push}),
  .fifo_pop    ({g_engine[2].u_engine.u_input_fifo.pop, g_engine[1].u_engine.u_input_fifo.pop,
                 g_engine[0].u_engine.u_input_fifo.pop}),
  .head_valid  ({g_engine[2].u_engine.u_input_fifo.head_valid, g_engine[1].u_engine.u_input_fifo.head_valid,
                 g_engine[0].u_engine.u_input_fifo.head_valid}),
  .busy        (busy),
  .status_busy (u_reg_file.busy_seen),
  .frame_end   (frame_end),
  .bs_valid    (bs_valid),
  .bs_ready    (bs_ready),
  .bs_last     (bs_last),
  .bs_band     (bs_band)
);
