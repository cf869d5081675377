// Self-checking top-level testbench of anglesite_cabac
`timescale 1ns/1ps

module anglesite_cabac_tb;

  localparam int ENGINES = 3;
  localparam int NODE_ID = 3;
  localparam int BANDS = 5;
  localparam int SCRIPT_DEPTH = 1 << 16;
  localparam int RECORD_DEPTH = 1 << 15;
  localparam int STREAM_DEPTH = 1 << 18;

  localparam logic [31:0] BLOCK_ID_VALUE = 32'h4341_4243;
  localparam logic [31:0] ENGINES_VALUE = 32'(ENGINES) | 32'(NODE_ID << 4);

  localparam logic [15:0] REG_BLOCK_ID = 16'h0000;
  localparam logic [15:0] REG_ENGINES = 16'h0001;
  localparam logic [15:0] REG_FRAME_SIZE = 16'h0004;
  localparam logic [15:0] REG_FRAME_BYTES = 16'h0005;
  localparam logic [15:0] REG_RC_QP = 16'h0006;
  localparam logic [15:0] REG_RC_OVERHEAD = 16'h0007;
  localparam logic [15:0] REG_RC_WORST = 16'h0008;
  localparam logic [15:0] REG_ACT_SHIFT = 16'h0009;
  localparam logic [15:0] REG_OFFSET_LO = 16'h000A;
  localparam logic [15:0] REG_OFFSET_HI = 16'h000B;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_FRAMES = 16'h0011;
  localparam logic [15:0] REG_LAST_FRAME_BYTES = 16'h0012;
  localparam logic [15:0] REG_CTX_TABLE = 16'h1000;
  localparam logic [15:0] REG_ROW_BITS = 16'h2000;

  // Reset values of the read-write registers
  localparam logic [31:0] RESET_FRAME_SIZE = 32'h002D_87F0;
  localparam logic [31:0] RESET_FRAME_BYTES = 32'd500000;
  localparam logic [31:0] RESET_RC_QP = 32'h0233_0A1A;
  localparam logic [31:0] RESET_RC_OVERHEAD = 32'd8192;
  localparam logic [31:0] RESET_RC_WORST = 32'h0050_12D0;
  localparam logic [31:0] RESET_ACT_SHIFT = 32'd4;

  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_SE_ORDER = 1;
  localparam int STATUS_SE_RUN = 2;
  localparam int STATUS_SE_KIND = 3;
  localparam int STATUS_PA_ORDER = 4;

  localparam logic [3:0] KIND_HEADER = 4'd1;
  localparam logic [3:0] KIND_SLICE_START = 4'd2;
  localparam logic [3:0] KIND_MB = 4'd3;
  localparam logic [3:0] KIND_RESIDUAL = 4'd4;
  localparam logic [3:0] KIND_LEVELS = 4'd5;
  localparam logic [3:0] KIND_SLICE_END = 4'd6;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pa_valid = 1'b0;
  logic [63:0]  pa_data = '0;
  logic         pa_ready;
  logic         qreq_valid = 1'b0;
  logic [15:0]  qreq_data = '0;
  logic         qreq_ready;
  logic         qp_valid;
  logic [15:0]  qp_data;
  logic         qp_ready = 1'b0;
  logic         se_valid = 1'b0;
  logic [2:0]   se_band = '0;
  logic [255:0] se_data = '0;
  logic         se_ready;
  logic         bs_valid;
  logic [2:0]   bs_band;
  logic [127:0] bs_data;
  logic         bs_last;
  logic [3:0]   bs_bytes;
  logic         bs_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  anglesite_cabac dut (.*);

  // Run settings
  string test_name = "";
  string case_root = "tests/cases";
  string case_override = "";
  int unsigned seed = 1;
  real core_period = 0.909;
  real core_high;
  real core_low;
  int sweep_step = 7;
  bit verbose = 1'b0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Errors and results
  int errors = 0;
  string first_error = "";
  longint unsigned compared = 0;
  bit finished = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 40) $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic note(string message);
    $display("NOTE %0t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0 && compared == 0) begin
      errors = 1;
      first_error = "nothing was compared";
    end
    if (window_failures > 3) note($sformatf("%0d resets in all had a ready or valid high in reset", window_failures));
    $display("checks compared: %0d, errors: %0d", compared, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
      $fatal(1, "bench failed");
    end
  endtask

  // Random numbers, repeatable for a seed in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    int unsigned value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random_next() % limit;
  endfunction

  // Watchdog
  real watchdog_us = 2000.0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.1f us of simulated time", watchdog_us));
    finish_run();
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // --------------------------------------------------------------------------
  // Reset pins and the reset window checks

  bit monitors_on = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int core_last_low_length = 0;
  int ready_seen_after_reset [3];
  bit readies_expected = 1'b0;
  int ring_low_edges = 0;
  int ring_high_edges = 1000;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges == 0) core_last_low_length <= core_low_edges;
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges == 0) core_low_edges <= 0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
    end else begin
      ring_high_edges <= ring_high_edges + 1;
      if (ring_high_edges == 0) ring_low_edges <= 0;
    end
  end

  // Two synchronizer and two distribution stages: the logic enters reset at
  // the fifth edge after the pin falls and leaves it at the fifth edge after
  // the pin rises. A sample at an edge shows what the edge before set, so
  // samples from the sixth edge after the fall to the fifth edge after the
  // rise must see every ready and valid low.
  localparam int RESET_EDGES = 5;

  function automatic bit core_in_reset_window();
    if (core_rst_n === 1'b0) return core_low_edges >= RESET_EDGES;
    return core_high_edges < RESET_EDGES &&
           (core_high_edges == 0 ? core_low_edges : core_last_low_length) >= RESET_EDGES;
  endfunction

  // One report for each reset, naming the last edge at which a signal was high
  string window_signals = "";
  int window_last_edge = 0;
  bit window_reported = 1'b1;

  bit window_checks = 1'b1;
  int window_failures = 0;

  always @(posedge core_clk) begin
    if (monitors_on && window_checks && core_in_reset_window()) begin
      string high;
      high = "";
      if (core_rst_n === 1'b0 && core_low_edges == RESET_EDGES) begin
        window_signals = "";
        window_last_edge = 0;
        window_reported = 1'b0;
      end
      if (pa_ready !== 1'b0) high = {high, " pa_ready"};
      if (qreq_ready !== 1'b0) high = {high, " qreq_ready"};
      if (se_ready !== 1'b0) high = {high, " se_ready"};
      if (qp_valid !== 1'b0) high = {high, " qp_valid"};
      if (bs_valid !== 1'b0) high = {high, " bs_valid"};
      if (high != "") begin
        if (window_signals == "") window_signals = high;
        window_last_edge = (core_rst_n === 1'b0) ? core_low_edges + 1 : -(core_high_edges + 1);
      end
      compared++;
    end else if (monitors_on && !window_reported) begin
      window_reported = 1'b1;
      if (window_signals != "") window_failures++;
      if (window_signals != "" && window_failures > 3) errors++;
      else if (window_signals != "")
        fail($sformatf("core reset:%s not low in reset, last seen high at the %0d%s edge after the pin %s",
                       window_signals, window_last_edge < 0 ? -window_last_edge : window_last_edge,
                       "th", window_last_edge < 0 ? "rose" : "fell"));
    end
  end

  // Readies must rise again at most 8 cycles after the pin rises.
  always @(posedge core_clk) begin
    if (monitors_on && readies_expected && core_rst_n === 1'b1 && core_high_edges <= 8) begin
      if (core_high_edges == 0) begin
        ready_seen_after_reset[0] = 0;
        ready_seen_after_reset[1] = 0;
        ready_seen_after_reset[2] = 0;
      end
      if (pa_ready === 1'b1 && ready_seen_after_reset[0] == 0) ready_seen_after_reset[0] = core_high_edges;
      if (qreq_ready === 1'b1 && ready_seen_after_reset[1] == 0) ready_seen_after_reset[1] = core_high_edges;
      if (se_ready === 1'b1 && ready_seen_after_reset[2] == 0) ready_seen_after_reset[2] = core_high_edges;
      if (core_high_edges == 8) begin
        if (ready_seen_after_reset[0] == 0) fail("pa_ready did not rise within 8 cycles of the core reset pin rising");
        if (ready_seen_after_reset[1] == 0) fail("qreq_ready did not rise within 8 cycles of the core reset pin rising");
        if (ready_seen_after_reset[2] == 0) fail("se_ready did not rise within 8 cycles of the core reset pin rising");
        compared++;
      end
    end
  end

  // While the ring reset is seen, ring_out_valid must be low.
  always @(posedge ring_clk) begin
    if (monitors_on && ring_rst_n === 1'b0 && ring_low_edges >= 3 && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low during the ring reset");
  end

  // Outputs must not be unknown once the logic has been reset.
  always @(posedge core_clk) begin
    if (monitors_on && core_rst_n === 1'b1 && core_high_edges > 2) begin
      if ($isunknown({pa_ready, qreq_ready, se_ready, qp_valid, bs_valid}))
        fail("a ready or valid output is unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (monitors_on && ring_rst_n === 1'b1 && ring_high_edges > 3 && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
  end

  // scan_out is not checked in function mode: the interface ties it low in the
  // RTL only, and once the chains are stitched it carries the last register of
  // each chain, so the same bench runs on the RTL and on the final netlist.

  task automatic pulse_resets(bit core, bit ring, real length_ns);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Ring: driver, input log and output monitor

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
  } slot_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint unsigned at;
  } packet_t;

  slot_t ring_tx [$];
  packet_t ring_in_log [$];
  packet_t ring_out_log [$];
  bit ring_logging = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_tx.size() > 0) begin
      slot_t slot;
      slot = ring_tx.pop_front();
      ring_in_valid <= slot.valid;
      ring_in_data <= slot.valid ? slot.data : 32'd0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 32'd0;
    end
  end

  // Requests and their responses, by tag
  logic [7:0] next_tag = 8'd0;
  bit tag_open [256];
  int tag_responses [256];
  logic [31:0] tag_request [256];
  logic [1:0] tag_status [256];
  logic [31:0] tag_data [256];
  longint unsigned tag_sent_at [256];
  longint unsigned tag_done_at [256];
  int accesses_since_reset = 0;

  function automatic logic [31:0] ring_header(bit write, logic [7:0] tag, logic [15:0] address);
    return {4'(NODE_ID), 1'b0, write, 2'b00, tag, address};
  endfunction

  // Input side: what the node samples
  logic [31:0] in_header;
  bit in_pending = 1'b0;
  longint unsigned in_at;
  always @(posedge ring_clk) begin
    if (in_pending) begin
      packet_t packet;
      packet.header = in_header;
      packet.data = ring_in_data;
      packet.at = in_at;
      if (ring_logging) ring_in_log.push_back(packet);
      in_pending = 1'b0;
    end else if (ring_in_valid === 1'b1) begin
      in_header = ring_in_data;
      in_at = ring_cycle;
      in_pending = 1'b1;
      if (ring_in_data[31:28] == 4'(NODE_ID) && !ring_in_data[27])
        tag_sent_at[ring_in_data[23:16]] = ring_cycle;
    end
  end

  // Output side
  logic [31:0] out_header;
  bit out_pending = 1'b0;
  longint unsigned out_at;
  bit truncation_allowed = 1'b0;
  int responses_invented = 0;

  task automatic take_response(logic [31:0] header, logic [31:0] data, longint unsigned at);
    logic [7:0] tag = header[23:16];
    if (!tag_open[tag]) begin
      responses_invented++;
      fail($sformatf("response with tag %0d that no open request has (header %h)", tag, header));
      return;
    end
    tag_responses[tag]++;
    if (tag_responses[tag] > 1) begin
      fail($sformatf("second response for tag %0d", tag));
      return;
    end
    tag_status[tag] = header[25:24];
    tag_data[tag] = data;
    tag_done_at[tag] = at;
    if (header[26] != tag_request[tag][26] || header[15:0] != tag_request[tag][15:0])
      fail($sformatf("response header %h does not match its request %h", header, tag_request[tag]));
    if (header[25:24] == 2'd3)
      fail($sformatf("response status 3 for tag %0d", tag));
    if ((header[26] || header[25:24] != 2'd0) && data != 32'd0 && header[25:24] != 2'd2)
      fail($sformatf("response data %h should be zero (header %h)", data, header));
    if (header[25:24] == 2'd2 && data != 32'd0)
      fail($sformatf("read of an unmapped address returned %h", data));
    compared++;
  endtask

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      out_pending = 1'b0;
    end else if (out_pending) begin
      if (ring_out_valid === 1'b1) begin
        packet_t packet;
        packet.header = out_header;
        packet.data = ring_out_data;
        packet.at = out_at;
        if (ring_logging) ring_out_log.push_back(packet);
        if (out_header[31:28] == 4'(NODE_ID) && out_header[27])
          take_response(out_header, ring_out_data, out_at);
      end else if (monitors_on && !truncation_allowed) begin
        fail($sformatf("ring packet cut after its header %h", out_header));
      end
      out_pending = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      out_header = ring_out_data;
      out_at = ring_cycle;
      out_pending = 1'b1;
    end
  end

  // Queue a request and return its tag without waiting.
  task automatic ring_post(bit write, logic [15:0] address, logic [31:0] data, output logic [7:0] tag);
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    tag_open[tag] = 1'b1;
    tag_responses[tag] = 0;
    tag_request[tag] = ring_header(write, tag, address);
    tag_status[tag] = 2'd3;
    tag_data[tag] = 32'd0;
    ring_tx.push_back({1'b1, ring_header(write, tag, address)});
    ring_tx.push_back({1'b1, write ? data : 32'd0});
  endtask

  // Wait for the response of a tag, at most limit ring cycles.
  task automatic ring_wait(logic [7:0] tag, int limit, output bit answered);
    int waited = 0;
    while (tag_responses[tag] == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = tag_responses[tag] != 0;
  endtask

  task automatic ring_close(logic [7:0] tag);
    tag_open[tag] = 1'b0;
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [7:0] tag;
    bit answered;
    ring_post(write, address, data, tag);
    ring_wait(tag, 400, answered);
    // Late duplicates are caught while the tag stays open for a few cycles.
    if (!answered) begin
      fail($sformatf("no response to the ring %s of address %h", write ? "write" : "read", address));
      status = 2'd3;
      read_data = 32'd0;
    end else begin
      status = tag_status[tag];
      read_data = tag_data[tag];
      accesses_since_reset++;
    end
    ring_close(tag);
  endtask

  // Frame size as the complexity pass sees it, for the rule pa_ready_frame_change
  logic [31:0] pa_monitor_size = RESET_FRAME_SIZE;
  int pa_taken_in_frame = 0;
  int pa_frame_mbs = 0;
  int pa_frame_width = 0;
  int pa_frames_taken = 0;
  bit pa_check_next = 1'b0;
  int pa_frame_checks = 0;
  int pa_frame_checks_before = 0;

  // Shadow of the registers that the bench needs to predict outcomes
  logic [31:0] shadow_frame_size = RESET_FRAME_SIZE;
  logic [31:0] shadow_frame_bytes = RESET_FRAME_BYTES;
  logic [31:0] shadow_rc_qp = RESET_RC_QP;
  logic [31:0] shadow_rc_overhead = RESET_RC_OVERHEAD;
  logic [31:0] shadow_rc_worst = RESET_RC_WORST;
  logic [31:0] shadow_act_shift = RESET_ACT_SHIFT;
  logic [31:0] shadow_offset_lo = 32'd0;
  logic [31:0] shadow_offset_hi = 32'd0;
  bit overrun_expected = 1'b0;

  task automatic shadow_reset();
    shadow_frame_size = RESET_FRAME_SIZE;
    shadow_frame_bytes = RESET_FRAME_BYTES;
    shadow_rc_qp = RESET_RC_QP;
    shadow_rc_overhead = RESET_RC_OVERHEAD;
    shadow_rc_worst = RESET_RC_WORST;
    shadow_act_shift = RESET_ACT_SHIFT;
    shadow_offset_lo = 32'd0;
    shadow_offset_hi = 32'd0;
    overrun_expected = 1'b0;
  endtask

  task automatic shadow_write(logic [15:0] address, logic [31:0] data);
    case (address)
      REG_FRAME_SIZE: begin
        shadow_frame_size = data;
        pa_monitor_size = data;
      end
      REG_FRAME_BYTES: shadow_frame_bytes = data;
      REG_RC_QP: shadow_rc_qp = data;
      REG_RC_OVERHEAD: shadow_rc_overhead = data;
      REG_RC_WORST: shadow_rc_worst = data;
      REG_ACT_SHIFT: shadow_act_shift = data;
      REG_OFFSET_LO: shadow_offset_lo = data;
      REG_OFFSET_HI: shadow_offset_hi = data;
      REG_STATUS: if (data[STATUS_OVERRUN]) overrun_expected = 1'b0;
      default: ;
    endcase
  endtask

  // A write or read that must succeed
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status != 2'd0) fail($sformatf("ring write of %h to %h: status %0d", data, address, status));
    shadow_write(address, data);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(1'b0, address, 32'd0, status, data);
    if (status != 2'd0) fail($sformatf("ring read of %h: status %0d", address, status));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    compared++;
  endtask

  // Retry while the ring side still sees the core in reset.
  task automatic reg_read_retry(logic [15:0] address, output logic [31:0] data, output logic [1:0] status);
    int tries = 0;
    do begin
      ring_access(1'b0, address, 32'd0, status, data);
      tries++;
      if (status == 2'd1) ring_cycles(2);
    end while (status == 2'd1 && tries < 40);
  endtask

  // --------------------------------------------------------------------------
  // Core-side drivers

  bit stall_mode = 1'b0;
  bit abort_traffic = 1'b0;
  int bs_ready_mode = 0;     // 0 high, 1 random, 2 low
  int qp_ready_mode = 0;

  always @(posedge core_clk) begin
    case (bs_ready_mode)
      0: bs_ready <= 1'b1;
      1: bs_ready <= random_below(100) >= 35;
      default: bs_ready <= 1'b0;
    endcase
    case (qp_ready_mode)
      0: qp_ready <= 1'b1;
      1: qp_ready <= random_below(100) >= 40;
      default: qp_ready <= 1'b0;
    endcase
  end

  // Drivers work in the low phase of core_clk: the registered readies are
  // stable there, so a ready seen high means the next rising edge takes the
  // item. This keeps the handshake free of races in every simulator.
  task automatic core_low_phase();
    if (core_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic input_gap();
    if (stall_mode && random_below(3) == 0) repeat (1 + random_below(4)) @(negedge core_clk);
  endtask

  // Each send returns in the low phase after the edge that took the item,
  // with valid dropped unless the next send raises it again at once.
  task automatic se_send(logic [2:0] band, logic [255:0] data, output bit taken);
    core_low_phase();
    taken = 1'b0;
    if (stall_mode) begin
      se_valid = 1'b0;
      input_gap();
    end
    se_valid = 1'b1;
    se_band = band;
    se_data = data;
    while (se_ready !== 1'b1) begin
      @(negedge core_clk);
      if (abort_traffic) return;
    end
    @(negedge core_clk);
    if (abort_traffic) return;
    se_valid = 1'b0;
    taken = 1'b1;
  endtask

  task automatic pa_send(logic [63:0] record);
    core_low_phase();
    if (stall_mode) begin
      pa_valid = 1'b0;
      input_gap();
    end
    pa_valid = 1'b1;
    pa_data = record;
    while (pa_ready !== 1'b1) begin
      @(negedge core_clk);
      if (abort_traffic) return;
    end
    @(negedge core_clk);
    if (abort_traffic) return;
    pa_valid = 1'b0;
  endtask

  task automatic qreq_send(logic [15:0] request);
    core_low_phase();
    if (stall_mode) begin
      qreq_valid = 1'b0;
      input_gap();
    end
    qreq_valid = 1'b1;
    qreq_data = request;
    while (qreq_ready !== 1'b1) begin
      @(negedge core_clk);
      if (abort_traffic) return;
    end
    @(negedge core_clk);
    if (abort_traffic) return;
    qreq_valid = 1'b0;
  endtask

  // Transfers on the input ports, time-stamped at the edge that takes them
  longint unsigned qreq_taken_at [$];
  int se_taken = 0;
  int se_window_word = -1;
  longint unsigned first_word_at = 0;
  longint unsigned window_word_at = 0;
  longint unsigned slice_open_at [BANDS];

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) foreach (slice_open_at[band]) slice_open_at[band] = 0;
    if (monitors_on && core_rst_n === 1'b1) begin
      if (se_valid && se_ready === 1'b1 && int'(se_band) < BANDS) begin
        if (se_data[255:252] == KIND_SLICE_START) slice_open_at[se_band] = cycle;
        if (se_data[255:252] == KIND_SLICE_END) slice_open_at[se_band] = 0;
      end
      if (qreq_valid && qreq_ready === 1'b1) begin
        if (verbose) $display("request %0d: %h at cycle %0d", qreq_taken_at.size(), qreq_data, cycle);
        qreq_taken_at.push_back(cycle);
      end
      if (se_valid && se_ready === 1'b1) begin
        if (verbose) $display("word %0d: band %0d kind %0d at cycle %0d", se_taken, se_band, se_data[255:252], cycle);
        if (se_taken == 0) first_word_at = cycle;
        if (se_taken == se_window_word) window_word_at = cycle;
        se_taken++;
      end
    end
  end

  // Rule pa_ready_frame_change (interface, pre-analysis records): when a
  // frame's last record is taken and the set of the next frame is free,
  // pa_ready is high in the next cycle, for a frame at least two macroblocks
  // wide and three in all. The bench knows the next set free for the first
  // frame after a core reset, whose next set no frame has used.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      pa_monitor_size = RESET_FRAME_SIZE;
      pa_taken_in_frame = 0;
      pa_frames_taken = 0;
      pa_check_next = 1'b0;
    end else if (monitors_on) begin
      if (pa_check_next) begin
        pa_check_next = 1'b0;
        if (pa_ready !== 1'b1)
          fail($sformatf("rule pa_ready_frame_change (interface, Frame change): pa_ready is low in the cycle after the last record of the first frame after reset (%0dx%0d), although the next set is free",
                         pa_frame_width, pa_frame_mbs / pa_frame_width));
        pa_frame_checks++;
        compared++;
      end
      if (pa_valid && pa_ready === 1'b1) begin
        if (pa_taken_in_frame == 0) begin
          pa_frame_width = int'(pa_monitor_size[7:0]);
          pa_frame_mbs = int'(pa_monitor_size[7:0]) * int'(pa_monitor_size[15:8]);
          if (pa_frame_mbs == 0) pa_frame_mbs = 1 << 30;
        end
        pa_taken_in_frame++;
        if (pa_taken_in_frame >= pa_frame_mbs) begin
          if (pa_frames_taken == 0 && pa_frame_width >= 2 && pa_frame_mbs >= 3) pa_check_next = 1'b1;
          pa_frames_taken++;
          pa_taken_in_frame = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quantizer answers

  logic [15:0] answers [$];
  longint unsigned answer_offered_at [$];
  bit answer_open = 1'b0;
  longint unsigned answer_start;
  logic [15:0] qp_held;
  bit qp_was_waiting = 1'b0;

  always @(posedge core_clk) begin
    if (monitors_on && core_rst_n === 1'b1 && core_high_edges > 3) begin
      if (qp_was_waiting && !(qp_valid === 1'b1 && qp_data == qp_held))
        fail("qp_valid or qp_data changed before the answer was taken");
      if (qp_valid === 1'b1 && !answer_open) begin
        answer_open = 1'b1;
        answer_start = cycle;
      end
      if (qp_valid === 1'b1 && qp_ready === 1'b1) begin
        if (verbose) $display("answer %0d: %h at cycle %0d", answers.size(), qp_data, cycle);
        answers.push_back(qp_data);
        answer_offered_at.push_back(answer_start);
        answer_open = 1'b0;
        qp_was_waiting = 1'b0;
      end else begin
        qp_was_waiting = qp_valid === 1'b1;
        qp_held = qp_data;
      end
    end else begin
      qp_was_waiting = 1'b0;
      answer_open = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Bitstream beats

  logic [7:0] expected_bytes [BANDS][STREAM_DEPTH];
  logic [7:0] received_bytes [BANDS][STREAM_DEPTH];
  int unsigned expected_count [BANDS];
  int unsigned received_count [BANDS];
  localparam int FRAME_LIMIT = 64;
  // Fixed arrays with counts, since arrays of queues are not reliable in every simulator
  int unsigned frame_end_at [BANDS][FRAME_LIMIT];
  longint unsigned frame_end_cycle [BANDS][FRAME_LIMIT];
  int frames_ended [BANDS];
  bit compare_bytes = 1'b0;
  bit band_mismatch [BANDS];
  bit bs_was_waiting = 1'b0;
  logic [135:0] bs_held;

  task automatic clear_streams();
    frames_checked = 0;
    last_coded = 0;
    for (int band = 0; band < BANDS; band++) begin
      expected_count[band] = 0;
      received_count[band] = 0;
      frames_ended[band] = 0;
      band_mismatch[band] = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    if (monitors_on && core_rst_n === 1'b1 && core_high_edges > 3) begin
      if (bs_was_waiting && !(bs_valid === 1'b1 && {bs_band, bs_data, bs_last, bs_bytes} == bs_held))
        fail("a beat on bs_ changed before it was taken");
      if (bs_valid === 1'b1 && bs_ready === 1'b1) begin
        take_beat();
        bs_was_waiting = 1'b0;
      end else begin
        bs_was_waiting = bs_valid === 1'b1;
        bs_held = {bs_band, bs_data, bs_last, bs_bytes};
      end
    end else begin
      bs_was_waiting = 1'b0;
    end
  end

  task automatic take_beat();
    int band = int'(bs_band);
    int count;
    if (band >= ENGINES) begin
      fail($sformatf("beat for band %0d, beyond the engines", band));
      return;
    end
    if (!bs_last && bs_bytes != 4'd0) fail($sformatf("band %0d: bs_bytes %0d on a beat that is not the last", band, bs_bytes));
    count = (bs_last && bs_bytes != 4'd0) ? int'(bs_bytes) : 16;
    for (int i = 0; i < 16; i++) begin
      logic [7:0] value = bs_data[127 - 8 * i -: 8];
      if (i >= count) begin
        if (value != 8'd0) fail($sformatf("band %0d: unused byte %0d of the last beat is %h", band, i, value));
        continue;
      end
      if (received_count[band] >= STREAM_DEPTH) begin
        fail($sformatf("band %0d: more than %0d bytes", band, STREAM_DEPTH));
        return;
      end
      received_bytes[band][received_count[band]] = value;
      if (compare_bytes) begin
        if (received_count[band] >= expected_count[band]) begin
          if (!band_mismatch[band])
            fail($sformatf("band %0d: byte %0d is beyond the %0d expected bytes (%h)", band,
                           received_count[band], expected_count[band], value));
          band_mismatch[band] = 1'b1;
        end else if (value != expected_bytes[band][received_count[band]]) begin
          if (!band_mismatch[band])
            fail($sformatf("band %0d: byte %0d is %h, expected %h (frame %0d)", band, received_count[band],
                           value, expected_bytes[band][received_count[band]], frames_ended[band]));
          band_mismatch[band] = 1'b1;
        end else begin
          compared++;
        end
      end
      received_count[band]++;
    end
    if (bs_last) begin
      if (frames_ended[band] < FRAME_LIMIT) begin
        frame_end_at[band][frames_ended[band]] = received_count[band];
        frame_end_cycle[band][frames_ended[band]] = cycle;
      end
      else fail($sformatf("band %0d: more than %0d frames", band, FRAME_LIMIT));
      frames_ended[band]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Case files

  logic [31:0] counts [16];
  logic [259:0] script [SCRIPT_DEPTH];
  logic [63:0] records [RECORD_DEPTH];
  logic [15:0] requests [RECORD_DEPTH];
  logic [15:0] expected_answers [RECORD_DEPTH];
  logic [7:0] load_bytes [STREAM_DEPTH];
  int used_bands [$];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder = {case_root, "/", name};
    for (int i = 0; i < 16; i++) counts[i] = 32'd0;
    if (!file_exists({folder, "/counts.hex"})) begin
      fail($sformatf("case %s has no counts.hex", folder));
      finish_run();
    end
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] == 0 || counts[0] > SCRIPT_DEPTH || counts[1] > RECORD_DEPTH || counts[2] > RECORD_DEPTH ||
        counts[3] > counts[2]) begin
      fail($sformatf("case %s: counts out of range (%0d entries, %0d records, %0d requests, %0d answers)",
                     name, counts[0], counts[1], counts[2], counts[3]));
      finish_run();
    end
    $readmemh({folder, "/script.hex"}, script);
    if (counts[1] != 0) $readmemh({folder, "/pa.hex"}, records);
    if (counts[2] != 0) $readmemh({folder, "/qreq.hex"}, requests);
    if (counts[3] != 0) $readmemh({folder, "/qp.hex"}, expected_answers);
    clear_streams();
    used_bands.delete();
    for (int band = 0; band < BANDS; band++) begin
      expected_count[band] = counts[8 + band];
      if (expected_count[band] > STREAM_DEPTH) begin
        fail($sformatf("case %s: band %0d has %0d bytes, more than the bench holds", name, band, expected_count[band]));
        finish_run();
      end
      if (expected_count[band] == 0) continue;
      if (band >= ENGINES) fail($sformatf("case %s: bytes expected on band %0d", name, band));
      used_bands.push_back(band);
      $readmemh($sformatf("%s/bs_b%0d.hex", folder, band), load_bytes);
      for (int i = 0; i < int'(expected_count[band]); i++) expected_bytes[band][i] = load_bytes[i];
    end
    if (used_bands.size() != 0 && used_bands.size() != int'(counts[7]))
      fail($sformatf("case %s: %0d bands have bytes, counts says %0d", name, used_bands.size(), counts[7]));
    note($sformatf("case %s: %0d script entries, %0d records, %0d requests, %0d checked answers, %0d frames, %0d bins",
                   name, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]));
  endtask

  function automatic bit is_word(int index);
    return !script[index][259];
  endfunction

  // --------------------------------------------------------------------------
  // Frame checks: size, padding, LAST_FRAME_BYTES and STATUS.OVERRUN

  int frames_checked = 0;
  int last_coded = 0;

  // Bytes of cabac_zero_words and trailing zeros at the end of a frame's last NAL unit
  function automatic int padding_length(int band, int first, int last);
    int position = last;
    int zeros = 0;
    while (position > first && received_bytes[band][position - 1] == 8'd0 && zeros < 2) begin
      position--;
      zeros++;
    end
    while (position - first >= 3 && received_bytes[band][position - 1] == 8'h03 &&
           received_bytes[band][position - 2] == 8'h00 && received_bytes[band][position - 3] == 8'h00)
      position -= 3;
    return last - position;
  endfunction

  function automatic int frames_on_all_bands();
    int frames = 1 << 30;
    foreach (used_bands[i]) if (frames_ended[used_bands[i]] < frames) frames = frames_ended[used_bands[i]];
    return (used_bands.size() == 0) ? 0 : frames;
  endfunction

  task automatic check_new_frames(bit read_registers);
    int last_band;
    int total;
    int padding;
    int coded;
    int upto = frames_on_all_bands();
    int checked_before = frames_checked;
    if (used_bands.size() == 0) return;
    last_band = used_bands[used_bands.size() - 1];
    while (frames_checked < upto) begin
      int first;
      int last;
      total = 0;
      foreach (used_bands[i]) begin
        int band = used_bands[i];
        first = (frames_checked == 0) ? 0 : frame_end_at[band][frames_checked - 1];
        last = frame_end_at[band][frames_checked];
        total += last - first;
        if (last - first < 5 || received_bytes[band][first] != 8'h00 || received_bytes[band][first + 1] != 8'h00 ||
            received_bytes[band][first + 2] != 8'h00 || received_bytes[band][first + 3] != 8'h01)
          fail($sformatf("band %0d frame %0d does not begin with a start code", band, frames_checked));
      end
      first = (frames_checked == 0) ? 0 : frame_end_at[last_band][frames_checked - 1];
      last = frame_end_at[last_band][frames_checked];
      padding = padding_length(last_band, first, last);
      coded = total - padding;
      last_coded = coded;
      if (total > int'(shadow_frame_bytes)) begin
        if (padding != 0)
          fail($sformatf("frame %0d: %0d bytes over FRAME_BYTES %0d, yet %0d bytes of padding", frames_checked,
                         total, shadow_frame_bytes, padding));
        overrun_expected = 1'b1;
        note($sformatf("frame %0d overruns: %0d bytes against FRAME_BYTES %0d", frames_checked, total, shadow_frame_bytes));
      end else if (total != int'(shadow_frame_bytes)) begin
        fail($sformatf("frame %0d: %0d bytes with padding, FRAME_BYTES is %0d", frames_checked, total, shadow_frame_bytes));
      end else begin
        note($sformatf("frame %0d: %0d bytes coded, %0d of padding, FRAME_BYTES %0d", frames_checked, coded, padding,
                       shadow_frame_bytes));
      end
      compared++;
      frames_checked++;
    end
    if (read_registers) begin
      logic [31:0] value;
      reg_read(REG_FRAMES, value);
      if (int'(value[15:0]) != frames_checked)
        fail($sformatf("FRAMES counts %0d frames coded, the beats show %0d", value[15:0], frames_checked));
      if (frames_checked > 0) begin
        reg_read(REG_LAST_FRAME_BYTES, value);
        if (int'(value) != last_coded)
          fail($sformatf("LAST_FRAME_BYTES is %0d, the last frame had %0d bytes before padding", value, last_coded));
      end
      reg_read(REG_STATUS, value);
      if (value[STATUS_OVERRUN] != overrun_expected)
        fail($sformatf("STATUS.OVERRUN is %0d, expected %0d", value[STATUS_OVERRUN], overrun_expected));
      compared += 3;
      if (row_bits_checks && frames_checked > checked_before) check_row_bits(frames_checked - 1);
    end
  endtask

  // ROW_BITS after a frame has ended and before any word of the next frame.
  // A band's row counts add up to its last count. The flush writes out the
  // held bits, and the count at the slice end still holds the 10 bits of the
  // low register, so the sum is 8N + 26 less the alignment bits (0 to 7) and
  // any emulation prevention byte in the flushed tail, for a band of N bytes
  // from its start code up to the padding.
  bit row_bits_checks = 1'b1;

  task automatic check_row_bits(int frame);
    int width = int'(shadow_frame_size[7:0]);
    int height = int'(shadow_frame_size[15:8]);
    int band_rows = int'(shadow_frame_size[23:16]);
    int last_band = used_bands[used_bands.size() - 1];
    logic [31:0] value;
    if (frame >= FRAME_LIMIT || band_rows == 0) return;
    foreach (used_bands[i]) begin
      int band = used_bands[i];
      int first = (frame == 0) ? 0 : int'(frame_end_at[band][frame - 1]);
      int last = int'(frame_end_at[band][frame]);
      int nal_bytes = last - first;
      longint sum = 0;
      int low;
      int high;
      if (band == last_band) nal_bytes -= padding_length(band, first, last);
      for (int row = band * band_rows; row < (band + 1) * band_rows && row < height; row++) begin
        reg_read(REG_ROW_BITS + 16'(row), value);
        if (value == 32'd0) fail($sformatf("frame %0d: ROW_BITS of row %0d is 0", frame, row));
        sum += longint'(value);
        compared++;
      end
      low = 8 * nal_bytes + 3;
      high = 8 * nal_bytes + 26;
      if (verbose) note($sformatf("frame %0d band %0d: ROW_BITS add up to 8 x %0d + %0d", frame, band, nal_bytes,
                                  int'(sum) - 8 * nal_bytes));
      if (sum < longint'(low) || sum > longint'(high))
        fail($sformatf("frame %0d band %0d: ROW_BITS add up to %0d bits, %0d bytes allow %0d to %0d",
                       frame, band, sum, nal_bytes, low, high));
    end
  endtask

  // Wait until FRAMES shows a count and the beats of those frames have left.
  task automatic wait_frames(int target, int limit_cycles);
    logic [31:0] value;
    longint unsigned start = cycle;
    do begin
      reg_read(REG_FRAMES, value);
      if (cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("FRAMES stays at %0d frames coded, waiting for %0d", value[15:0], target));
        return;
      end
    end while (int'(value[15:0]) < target);
    while (frames_on_all_bands() < target) begin
      core_cycles(16);
      if (cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("the beats of %0d frames did not leave", target));
        foreach (used_bands[i])
          note($sformatf("band %0d: %0d bytes, %0d frames ended", used_bands[i], received_count[used_bands[i]],
                         frames_ended[used_bands[i]]));
        return;
      end
    end
    check_new_frames(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Script runner

  int ring_reset_before = -1;
  logic [31:0] status_mask = 32'hFFFF_FFFF;

  task automatic run_entry(int index);
    logic [259:0] entry = script[index];
    if (!entry[259]) begin
      bit taken;
      se_send(entry[258:256], entry[255:0], taken);
      return;
    end
    case (entry[258:256])
      3'd0: reg_write(entry[47:32], entry[31:0]);
      3'd1: wait_frames(int'(entry[15:0]), 300_000);
      3'd2: core_cycles(int'(entry[31:0]));
      3'd3: reg_expect(entry[47:32], entry[31:0], entry[47:32] == REG_STATUS ? status_mask : 32'hFFFF_FFFF,
                       $sformatf("script entry %0d", index));
      default: fail($sformatf("script entry %0d has an unknown command %0d", index, entry[258:256]));
    endcase
  endtask

  task automatic run_script(int first, int last);
    for (int index = first; index < last; index++) begin
      if (abort_traffic) return;
      if (index == ring_reset_before) ring_reset_and_first_access();
      run_entry(index);
    end
  endtask

  function automatic int first_word_index();
    for (int index = 0; index < int'(counts[0]); index++) if (is_word(index)) return index;
    return int'(counts[0]);
  endfunction

  task automatic stream_records(int count);
    for (int index = 0; index < count && !abort_traffic; index++) pa_send(records[index]);
  endtask

  task automatic stream_requests(int count);
    for (int index = 0; index < count && !abort_traffic; index++) qreq_send(requests[index]);
  endtask

  // Wait for every expected byte and answer, then make sure nothing more comes.
  task automatic wait_outputs(int answers_expected, int limit_cycles);
    longint unsigned start = cycle;
    bit done;
    do begin
      done = answers.size() >= answers_expected;
      foreach (used_bands[i]) if (received_count[used_bands[i]] < expected_count[used_bands[i]]) done = 1'b0;
      if (!done) core_cycles(8);
    end while (!done && cycle - start < longint'(limit_cycles));
    if (!done) begin
      foreach (used_bands[i])
        if (received_count[used_bands[i]] < expected_count[used_bands[i]])
          fail($sformatf("band %0d: %0d of %0d bytes arrived", used_bands[i], received_count[used_bands[i]],
                         expected_count[used_bands[i]]));
      if (answers.size() < answers_expected)
        fail($sformatf("%0d of %0d quantizer answers arrived", answers.size(), answers_expected));
    end
    core_cycles(300);
    if (answers.size() > answers_expected)
      fail($sformatf("%0d quantizer answers for %0d requests", answers.size(), answers_expected));
  endtask

  task automatic check_answers(int count);
    for (int i = 0; i < count && i < answers.size(); i++) begin
      if (answers[i] != expected_answers[i]) begin
        fail($sformatf("answer %0d is %h, expected %h (request %h)", i, answers[i], expected_answers[i], requests[i]));
        break;
      end
      compared++;
    end
  endtask

  task automatic check_status_clean(string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[4:1] != 4'd0) fail($sformatf("%s: STATUS shows error bits %h", what, value));
    if (value[20:16] != 5'd0) fail($sformatf("%s: STATUS shows busy engines %b with no slice left", what, value[20:16]));
    if (value[STATUS_OVERRUN] != overrun_expected)
      fail($sformatf("%s: STATUS.OVERRUN is %0d, expected %0d", what, value[STATUS_OVERRUN], overrun_expected));
    compared++;
  endtask

  // A whole case, as the script orders it
  task automatic run_case(string name);
    load_case(name);
    compare_bytes = 1'b1;
    se_taken = 0;
    se_window_word = -1;
    if (counts[15] != 0) begin
      se_window_word = 0;
      for (int index = 0; index < int'(counts[15]); index++) if (is_word(index)) se_window_word++;
    end
    fork
      stream_records(int'(counts[1]));
      stream_requests(int'(counts[2]));
    join_none
    run_script(0, int'(counts[0]));
    wait_outputs(int'(counts[2]), 4_000_000);
    check_new_frames(1'b1);
    if (frames_checked != int'(counts[4]))
      fail($sformatf("%0d frames left on every band, the case has %0d", frames_checked, counts[4]));
    check_answers(int'(counts[3]));
    check_status_clean(name);
  endtask

  // --------------------------------------------------------------------------
  // Start-up

  task automatic start_up();
    for (int tag = 0; tag < 256; tag++) begin
      tag_open[tag] = 1'b0;
      tag_responses[tag] = 0;
    end
    clear_streams();
    band_clear();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(60);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(12);
    ring_cycles(4);
    monitors_on = 1'b1;
    readies_expected = 1'b1;
    accesses_since_reset = 0;
    shadow_reset();
    @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Tests

  // Bins over the time from the first word of a part to the last beat of its
  // heaviest band, that is the band with the most bytes in the part
  function automatic int part_heaviest(int first_frame, int last_frame);
    int heaviest = -1;
    int heaviest_bytes = -1;
    foreach (used_bands[i]) begin
      int band = used_bands[i];
      int first = (first_frame == 0) ? 0 : int'(frame_end_at[band][first_frame - 1]);
      int bytes = int'(frame_end_at[band][last_frame]) - first;
      if (bytes > heaviest_bytes) begin
        heaviest = band;
        heaviest_bytes = bytes;
      end
    end
    return heaviest;
  endfunction

  task automatic test_workload();
    string name = case_override == "" ? "workload" : case_override;
    int first_part_frames = 0;
    int heaviest;
    longint unsigned cycles;
    longint first_part_bins;
    run_case(name);
    if (se_taken == 0 || counts[5] == 0 || frames_checked == 0) begin
      fail("workload: no bins or no frame to measure");
      return;
    end
    for (int index = 0; index < int'(counts[0]); index++)
      if ((counts[15] == 0 || index < int'(counts[15])) && is_word(index) &&
          script[index][258:256] == 3'(used_bands[0]) && script[index][255:252] == KIND_SLICE_END)
        first_part_frames++;
    if (first_part_frames == 0 || first_part_frames > frames_checked) begin
      fail($sformatf("workload: %0d frames in the first part, %0d left", first_part_frames, frames_checked));
      return;
    end
    first_part_bins = longint'(counts[5]) - longint'(counts[14]);
    heaviest = part_heaviest(0, first_part_frames - 1);
    cycles = frame_end_cycle[heaviest][first_part_frames - 1] - first_word_at;
    note($sformatf("first part: %0d frames, %0d bins, heaviest band %0d with %0d bins, %0d cycles", first_part_frames,
                   first_part_bins, heaviest, counts[13], cycles));
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE gbin_per_s %0.3f", real'(first_part_bins) / (real'(cycles) * core_period));
    if (counts[15] == 0 || counts[14] == 0) begin
      note("the case has no balanced part, so no peak figure");
      return;
    end
    if (se_window_word < 0 || se_taken <= se_window_word || frames_checked <= first_part_frames) begin
      fail("workload: the balanced part did not run");
      return;
    end
    heaviest = part_heaviest(first_part_frames, frames_checked - 1);
    cycles = frame_end_cycle[heaviest][frames_checked - 1] - window_word_at;
    note($sformatf("balanced part: %0d bins, heaviest band %0d, %0d cycles", counts[14], heaviest, cycles));
    $display("FIGURE peak_gbin_per_s %0.3f", real'(counts[14]) / (real'(cycles) * core_period));
  endtask

  // Records, then requests once the map is complete; answers exact, and with
  // qp_ready held high the latency as well
  task automatic run_quantizer(string name, bit measure_latency);
    logic [31:0] value;
    longint unsigned start;
    int latency_max = 0;
    load_case(name);
    if (counts[3] == 0) fail($sformatf("%s: the case checks no answers", name));
    answers.delete();
    answer_offered_at.delete();
    qreq_taken_at.delete();
    run_script(0, int'(counts[0]));
    stream_records(int'(counts[1]));
    start = cycle;
    do reg_read(REG_FRAMES, value);
    while (value[31:16] == 16'd0 && cycle - start < 200000);
    if (value[31:16] == 16'd0) fail("FRAMES shows no frame analysed after every record was sent");
    core_cycles(4);
    stream_requests(int'(counts[2]));
    wait_outputs(int'(counts[2]), 200000);
    check_answers(int'(counts[3]));
    own_answers_check();
    if (measure_latency) begin
      for (int i = 0; i < answers.size() && i < qreq_taken_at.size(); i++) begin
        int latency = int'(answer_offered_at[i] - qreq_taken_at[i]) - 1;
        if (latency > latency_max) latency_max = latency;
      end
      $display("FIGURE qp_latency_cycles %0d", latency_max);
      if (latency_max > 10) fail($sformatf("a quantizer answer left %0d cycles after its request", latency_max));
      compared++;
    end
    check_status_clean(name);
  endtask

  task automatic test_quantizer();
    qp_ready_mode = 0;
    run_quantizer(case_override == "" ? "quantizer" : case_override, 1'b1);
    check_third_frame_held();
    small_budget_frames();
    frame_change_ready();
  endtask

  // Rule pa_ready_frame_change (interface, pre-analysis records): with the
  // next frame's set free, pa_ready stays high in the cycle after a frame's
  // last record. A 2x2 frame after a core reset, its last record taken an
  // even and an odd number of cycles after the reset pin rose, then the next
  // frame's first record at once; the monitor of the rule judges the cycle.
  task automatic frame_change_ready();
    for (int parity = 0; parity < 2; parity++) begin
      longint unsigned rise;
      int waited = 0;
      window_checks = 1'b0;
      core_low_phase();
      core_rst_n = 1'b0;
      core_cycles(48);
      core_low_phase();
      core_rst_n = 1'b1;
      rise = cycle;
      core_cycles(12);
      window_checks = 1'b1;
      ring_after_core_reset();
      shadow_reset();
      reg_write(REG_FRAME_SIZE, {8'd0, 8'd1, 8'd2, 8'd2});
      for (int i = 0; i < 3; i++) pa_send(make_record(i % 2, i / 2, 10, 16 * i));
      core_low_phase();
      while (((cycle + 1 - rise) % 2) != longint'(parity) && waited < 4) begin
        @(negedge core_clk);
        waited++;
      end
      pa_frame_checks_before = pa_frame_checks;
      pa_send(make_record(1, 1, 10, 48));
      pa_send(make_record(0, 0, 10, 64));
      core_cycles(4);
      if (pa_frame_checks == pa_frame_checks_before)
        fail("rule pa_ready_frame_change (interface, Frame change): the monitor judged no frame change in the 2x2 frames");
    end
    core_reset_between_parts();
  endtask

  // Both activity sets now hold a frame that no slice has coded, so the first
  // record of the next frame must wait: it would overwrite frame 0's classes.
  // The record stays offered to the end of the run, as the link requires.
  task automatic check_third_frame_held();
    core_low_phase();
    pa_data = {16'd0, 8'd0, 8'd0, 16'd100, 16'd100};
    pa_valid = 1'b1;
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      if (pa_ready === 1'b1) begin
        fail("pa_ready rose for a third frame while frame 0 still waits to be coded");
        break;
      end
    end
    compared++;
  endtask

  // Offer a record for a bounded time; a record not taken ends the part.
  task automatic pa_offer(logic [63:0] record, int limit, output bit taken);
    core_low_phase();
    pa_valid = 1'b1;
    pa_data = record;
    taken = 1'b0;
    for (int waited = 0; waited < limit; waited++) begin
      if (pa_ready === 1'b1) begin
        taken = 1'b1;
        @(negedge core_clk);
        break;
      end
      @(negedge core_clk);
    end
    pa_valid = 1'b0;
  endtask

  // Two frames of 4x3 macroblocks after a core reset, with B_cap at 62 bits
  // and WORST_NORES x W x H at 60. Frame 1 goes into the free set while
  // frame 0 waits to be coded, and every answer follows the rules with
  // L(B_cap) = 47, whose fraction comes from below a leading one at bit 5.
  task automatic small_budget_frames();
    int width = 4;
    int height = 3;
    int frame_mbs = width * height;
    logic [63:0] frame_records [$];
    longint e_total [2];
    int with_residual = 0;
    int without_residual = 0;
    longint unsigned start;
    logic [31:0] value;
    bit taken;

    // Core reset with the held record still offered
    window_checks = 1'b0;
    core_low_phase();
    core_rst_n = 1'b0;
    core_cycles(8);
    core_low_phase();
    pa_valid = 1'b0;
    core_cycles(44);
    core_low_phase();
    core_rst_n = 1'b1;
    core_cycles(12);
    window_checks = 1'b1;
    ring_after_core_reset();
    shadow_reset();

    reg_write(REG_FRAME_SIZE, {8'd0, 8'd1, 8'(height), 8'(width)});
    reg_write(REG_FRAME_BYTES, 32'd1032);
    reg_write(REG_RC_OVERHEAD, 32'd8194);
    reg_write(REG_RC_WORST, {16'd5, 16'd7});

    // Records of both frames, none coded
    foreach (e_total[frame]) e_total[frame] = 0;
    for (int frame = 0; frame < 2; frame++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int estimate = 3 + int'(random_below(3));
          frame_records.push_back(make_record(x, y, estimate, int'(random_below(4096))));
          e_total[frame] += estimate;
        end
    @(posedge core_clk);
    foreach (frame_records[i]) begin
      pa_offer(frame_records[i], 200, taken);
      if (!taken) begin
        fail($sformatf("small budget: pa_ready stayed low for record %0d of frame %0d, whose set is free",
                       i % frame_mbs, i / frame_mbs));
        return;
      end
    end
    compared++;
    check_third_frame_held();

    // Answers of both frames against the rules
    answers.delete();
    answer_offered_at.delete();
    foreach (frame_records[i]) qreq_send({frame_records[i][47:40], frame_records[i][39:32]});
    start = cycle;
    while (answers.size() < 2 * frame_mbs && cycle - start < 20000) core_cycles(8);
    if (answers.size() != 2 * frame_mbs) begin
      fail($sformatf("small budget: %0d answers for %0d requests", answers.size(), 2 * frame_mbs));
      return;
    end
    foreach (answers[i]) begin
      int frame = i / frame_mbs;
      int k = i % frame_mbs;
      logic [15:0] want;
      if (k == 0) begin
        with_residual = 0;
        without_residual = 0;
      end
      want = rule_answer(int'(frame_records[i][39:32]), int'(frame_records[i][15:0]), e_total[frame], frame_mbs, k,
                         with_residual, without_residual);
      if (want[6]) without_residual++;
      else with_residual++;
      if (answers[i] != want)
        fail($sformatf("small budget: answer %0d of frame %0d is %h, the rules give %h", k, frame, answers[i], want));
      compared++;
    end

    // Frame 0 coded with plain macroblocks, one word of each band in turn
    write_context_table("ctx_repeat");
    clear_streams();
    compare_bytes = 1'b0;
    band_clear();
    for (int band = 0; band < height; band++) begin
      header_length = 0;
      header_bits = '0;
      put_bits(8'h65, 8);
      put_ue(band * width);
      put_ue(7);
      put_ue(0);
      put_bits(0, 4);
      put_ue(0);
      put_bits(0, 2);
      put_se(0);
      put_ue(1);
      band_push(band, word_header(1'b1, header_length, header_bits));
      band_push(band, word_slice_start(26));
      for (int x = 0; x < width; x++) push_plain_mb(band, 0);
      band_push(band, word_slice_end());
    end
    while (band_size(0) > 0)
      for (int band = 0; band < height; band++) se_send(3'(band), band_pop(band), taken);

    // Set 0 is free once frame 0 ends, and the held record of frame 2 goes in.
    // The set frees when the padding is staged, before its last beat leaves.
    start = cycle;
    core_low_phase();
    while (pa_ready !== 1'b1 && cycle - start < 200000) @(negedge core_clk);
    if (pa_ready !== 1'b1) begin
      fail("small budget: the first record of frame 2 was never taken although frame 0 was coded");
      return;
    end
    @(negedge core_clk);
    pa_valid = 1'b0;
    if (frames_ended[height - 1] > 0 && cycle > frame_end_cycle[height - 1][0] + 200)
      fail($sformatf("small budget: the first record of frame 2 went in %0d cycles after frame 0's last beat",
                     cycle - frame_end_cycle[height - 1][0]));
    compared++;
    core_cycles(300);
    reg_read(REG_FRAMES, value);
    if (value[15:0] != 16'd1 || value[31:16] != 16'd2)
      fail($sformatf("small budget: FRAMES is %h, one frame coded and two analysed expected", value));
    compared++;
    check_status_clean("small budget");
  endtask

  // The answers again from the rules of rate control, for a frame in which no
  // row has completed, from the records and the registers that the script wrote.
  function automatic int log8(longint value);
    int k = 0;
    longint fraction;
    if (value < 1) value = 1;
    for (int bit_index = 0; bit_index < 63; bit_index++) if (value[bit_index]) k = bit_index;
    fraction = (k >= 3) ? ((value >> (k - 3)) & 7) : ((value << (3 - k)) & 7);
    return 8 * k + int'(fraction);
  endfunction

  function automatic int offset_of(int class_value);
    int k = class_value >> 4;
    logic [3:0] nibble = (k < 8) ? shadow_offset_lo[4 * k +: 4] : shadow_offset_hi[4 * (k - 8) +: 4];
    return int'($signed(nibble));
  endfunction

  task automatic own_answers_check();
    int width = int'(shadow_frame_size[7:0]);
    int height = int'(shadow_frame_size[15:8]);
    int frame_mbs = width * height;
    longint e_total = 0;
    int with_residual = 0;
    int without_residual = 0;
    if (int'(counts[1]) < frame_mbs) begin
      note("quantizer: fewer records than one frame, so the answers are not derived again");
      return;
    end
    for (int i = 0; i < int'(counts[3]); i++) begin
      int k = i % frame_mbs;
      int frame = i / frame_mbs;
      int x = int'(requests[i][7:0]);
      int y = int'(requests[i][15:8]);
      logic [15:0] want;

      // new frame: its own estimate total and reserve
      if (k == 0) begin
        if ((frame + 1) * frame_mbs > int'(counts[1])) begin
          fail($sformatf("quantizer: answers of frame %0d without its records", frame));
          break;
        end
        e_total = 0;
        for (int j = 0; j < frame_mbs; j++) e_total += longint'(records[frame * frame_mbs + j][31:16]);
        with_residual = 0;
        without_residual = 0;
      end

      want = rule_answer(x, int'(records[frame * frame_mbs + y * width + x][15:0]), e_total, frame_mbs, k,
                         with_residual, without_residual);
      if (want[6]) without_residual++;
      else with_residual++;
      if (want != expected_answers[i]) begin
        fail($sformatf("the rules give answer %0d as %h, the case file has %h", i, want, expected_answers[i]));
        break;
      end
      compared++;
    end
  endtask

  // Random stalls on every ready and gaps on every valid: the quantizer case,
  // then a core reset and a coded case
  task automatic test_stalls();
    stall_mode = 1'b1;
    bs_ready_mode = 1;
    qp_ready_mode = 1;
    run_quantizer("quantizer", 1'b0);

    // The reset only separates the two parts; the reset runs judge its timing.
    window_checks = 1'b0;
    core_low_phase();
    pulse_resets(1'b1, 1'b0, 40.0);
    core_cycles(12);
    window_checks = 1'b1;
    ring_after_core_reset();
    shadow_reset();
    answers.delete();
    answer_offered_at.delete();
    run_case(case_override == "" ? "ctx_repeat" : case_override);
  endtask

  // --------------------------------------------------------------------------
  // Ring tests

  // The two slots of a request for this node, with its tag opened
  task automatic ring_request_slots(bit write, logic [15:0] address, output logic [7:0] tag);
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    tag_open[tag] = 1'b1;
    tag_responses[tag] = 0;
    tag_request[tag] = ring_header(write, tag, address);
    tag_status[tag] = 2'd3;
    tag_data[tag] = 32'd0;
  endtask

  function automatic bit address_mapped(logic [15:0] address);
    if (address == REG_BLOCK_ID || address == REG_ENGINES) return 1'b1;
    if (address >= REG_FRAME_SIZE && address <= REG_OFFSET_HI) return 1'b1;
    if (address >= REG_STATUS && address <= REG_LAST_FRAME_BYTES) return 1'b1;
    if (address >= REG_CTX_TABLE && address < REG_CTX_TABLE + 16'd230) return 1'b1;
    if (address >= REG_ROW_BITS && address < REG_ROW_BITS + 16'd135) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_identity_and_reset_values();
    reg_expect(REG_BLOCK_ID, BLOCK_ID_VALUE, 32'hFFFF_FFFF, "BLOCK_ID");
    reg_expect(REG_ENGINES, ENGINES_VALUE, 32'h0000_00FF, "ENGINES");
    reg_expect(REG_FRAME_SIZE, RESET_FRAME_SIZE, 32'h00FF_FFFF, "FRAME_SIZE after reset");
    reg_expect(REG_FRAME_BYTES, RESET_FRAME_BYTES, 32'hFFFF_FFFF, "FRAME_BYTES after reset");
    reg_expect(REG_RC_QP, RESET_RC_QP, 32'h0F3F_3F3F, "RC_QP after reset");
    reg_expect(REG_RC_OVERHEAD, RESET_RC_OVERHEAD, 32'hFFFF_FFFF, "RC_OVERHEAD after reset");
    reg_expect(REG_RC_WORST, RESET_RC_WORST, 32'hFFFF_FFFF, "RC_WORST after reset");
    reg_expect(REG_ACT_SHIFT, RESET_ACT_SHIFT, 32'h0000_000F, "ACT_SHIFT after reset");
    reg_expect(REG_OFFSET_LO, 32'd0, 32'hFFFF_FFFF, "OFFSET_LO after reset");
    reg_expect(REG_OFFSET_HI, 32'd0, 32'hFFFF_FFFF, "OFFSET_HI after reset");
    reg_expect(REG_STATUS, 32'd0, 32'h001F_001F, "STATUS after reset");
    reg_expect(REG_FRAMES, 32'd0, 32'hFFFF_FFFF, "FRAMES after reset");
    reg_expect(REG_LAST_FRAME_BYTES, 32'd0, 32'hFFFF_FFFF, "LAST_FRAME_BYTES after reset");
  endtask

  task automatic check_unmapped();
    logic [15:0] addresses [10] = '{16'h0002, 16'h0003, 16'h000C, 16'h000F, 16'h0013, 16'h0FFF,
                                    16'h10E6, 16'h2087, 16'h3000, 16'hFFFF};
    logic [1:0] status;
    logic [31:0] data;
    foreach (addresses[i]) begin
      ring_access(1'b1, addresses[i], 32'hDEAD_BEEF, status, data);
      if (status != 2'd2) fail($sformatf("write to unmapped address %h: status %0d", addresses[i], status));
      ring_access(1'b0, addresses[i], 32'd0, status, data);
      if (status != 2'd2) fail($sformatf("read of unmapped address %h: status %0d", addresses[i], status));
      if (data != 32'd0) fail($sformatf("read of unmapped address %h returned %h", addresses[i], data));
      compared++;
    end
  endtask

  // Sticky bits, cleared only by a 1 written to them
  task automatic check_status_w1c();
    logic [255:0] reserved_word = '0;
    logic [31:0] value;
    bit taken;
    @(posedge core_clk);
    se_send(3'd0, reserved_word, taken);
    reserved_word[255:252] = 4'd7;
    se_send(3'd1, reserved_word, taken);
    @(posedge core_clk);
    pa_send({16'd0, 8'd0, 8'd5, 16'd0, 16'd0});
    core_cycles(20);
    reg_read(REG_STATUS, value);
    if (value[4:0] != 5'b11000) fail($sformatf("STATUS is %h after a reserved word and a record out of order", value));
    reg_write(REG_STATUS, 32'd0);
    reg_expect(REG_STATUS, 32'h18, 32'h1F, "STATUS after writing zeros");
    reg_write(REG_STATUS, 32'h1 << STATUS_SE_KIND);
    reg_expect(REG_STATUS, 32'h10, 32'h1F, "STATUS after clearing SE_KIND");
    reg_write(REG_STATUS, 32'h1 << STATUS_PA_ORDER | 32'h7);
    reg_expect(REG_STATUS, 32'h00, 32'h1F, "STATUS after clearing PA_ORDER");
  endtask

  task automatic check_read_write_registers();
    logic [15:0] addresses [4] = '{REG_OFFSET_LO, REG_OFFSET_HI, REG_RC_OVERHEAD, REG_FRAME_BYTES};
    foreach (addresses[i]) begin
      logic [31:0] value = random_next();
      reg_write(addresses[i], value);
      reg_expect(addresses[i], value, 32'hFFFF_FFFF, "read back");
    end
  endtask

  // Back-to-back packets for other nodes with requests for this node among them
  task automatic saturated_ring(int packets);
    slot_t slots [$];
    int ours = 0;
    int served = 0;
    int refused = 0;
    packet_t expected [$];
    packet_t actual [$];
    logic [31:0] offset_value;
    longint unsigned busy_until = 0;
    bit busy_known = 1'b0;
    reg_read(REG_OFFSET_LO, offset_value);
    ring_in_log.delete();
    ring_out_log.delete();
    for (int i = 0; i < packets; i++) begin
      logic [31:0] header;
      logic [31:0] data = random_next();
      if (random_below(5) == 0 && ours < 200) begin
        logic [7:0] tag;
        logic [15:0] address;
        bit write = random_below(3) == 0;
        case (random_below(5))
          0: address = REG_BLOCK_ID;
          1: address = REG_ENGINES;
          2: address = REG_OFFSET_LO;
          3: address = 16'h0003;
          default: address = REG_OFFSET_LO;
        endcase
        if (address != REG_OFFSET_LO && address != 16'h0003) write = 1'b0;
        ring_request_slots(write, address, tag);
        header = tag_request[tag];
        if (!write) data = 32'd0;
        ours++;
      end else begin
        logic [3:0] node;
        do node = 4'(random_next()); while (node == 4'(NODE_ID));
        header = random_next();
        header[31:28] = node;
      end
      slots.push_back({1'b1, header});
      slots.push_back({1'b1, data});
    end
    @(posedge ring_clk);
    #0.1;
    ring_logging = 1'b1;
    foreach (slots[i]) ring_tx.push_back(slots[i]);
    while (ring_tx.size() > 0) @(posedge ring_clk);
    ring_cycles(80);
    ring_logging = 1'b0;

    // Expected order: forwarded packets, and refused requests in place
    foreach (ring_in_log[i]) begin
      packet_t packet = ring_in_log[i];
      logic [31:0] header = packet.header;
      if (header[31:28] == 4'(NODE_ID) && !header[27]) begin
        logic [7:0] tag = header[23:16];
        if (tag_responses[tag] != 1) begin
          fail($sformatf("saturated ring: request tag %0d got %0d responses", tag, tag_responses[tag]));
          continue;
        end
        if (tag_status[tag] == 2'd1) begin
          packet.header = {header[31:28], 1'b1, header[26], 2'd1, header[23:0]};
          packet.data = 32'd0;
          expected.push_back(packet);
          refused++;
          if (busy_known && packet.at > busy_until + 8)
            fail($sformatf("saturated ring: tag %0d refused %0d cycles after the last access ended", tag,
                           packet.at - busy_until));
        end else begin
          served++;
          if (busy_known && packet.at < busy_until)
            fail($sformatf("saturated ring: tag %0d arrived at %0d and was served, the access before left its response at %0d",
                           tag, packet.at, busy_until));
          busy_known = 1'b1;
          busy_until = tag_done_at[tag];
          if (tag_status[tag] != (address_mapped(header[15:0]) ? 2'd0 : 2'd2))
            fail($sformatf("saturated ring: tag %0d to address %h has status %0d", tag, header[15:0], tag_status[tag]));
          if (header[26] && header[15:0] == REG_OFFSET_LO) offset_value = packet.data;
          if (!header[26]) begin
            logic [31:0] want = (header[15:0] == REG_BLOCK_ID) ? BLOCK_ID_VALUE :
                                (header[15:0] == REG_ENGINES) ? ENGINES_VALUE :
                                (header[15:0] == REG_OFFSET_LO) ? offset_value : 32'd0;
            logic [31:0] mask = (header[15:0] == REG_ENGINES) ? 32'hFF : 32'hFFFF_FFFF;
            if ((tag_data[tag] & mask) != (want & mask))
              fail($sformatf("saturated ring: read of %h returned %h, expected %h", header[15:0], tag_data[tag], want));
          end
        end
        ring_close(tag);
      end else begin
        expected.push_back(packet);
      end
    end
    foreach (ring_out_log[i]) begin
      logic [31:0] header = ring_out_log[i].header;
      if (header[31:28] == 4'(NODE_ID) && header[27] && header[25:24] != 2'd1) continue;
      actual.push_back(ring_out_log[i]);
    end
    if (actual.size() != expected.size())
      fail($sformatf("saturated ring: %0d packets left, %0d expected", actual.size(), expected.size()));
    for (int i = 0; i < actual.size() && i < expected.size(); i++) begin
      longint delay = longint'(actual[i].at) - longint'(expected[i].at);
      if (actual[i].header != expected[i].header || actual[i].data != expected[i].data) begin
        fail($sformatf("saturated ring: packet %0d left as %h %h, expected %h %h", i, actual[i].header,
                       actual[i].data, expected[i].header, expected[i].data));
        break;
      end
      if (delay < 2 || delay > 4) begin
        fail($sformatf("saturated ring: packet %0d left %0d cycles after it arrived", i, delay));
        break;
      end
      compared++;
    end
    note($sformatf("saturated ring: %0d packets, %0d requests for this node, %0d served, %0d refused in place",
                   packets, ours, served, refused));
    if (served < 3 || refused < 3) fail("saturated ring: too few served or refused requests to judge");
    reg_expect(REG_OFFSET_LO, offset_value, 32'hFFFF_FFFF, "OFFSET_LO after the saturated ring");
  endtask

  // A context table word is stored by the write to its odd address; an even
  // write is held until then, and reads return the stored word.
  task automatic check_context_pairs();
    logic [15:0] even = REG_CTX_TABLE + 16'd100;
    logic [15:0] odd = REG_CTX_TABLE + 16'd101;
    logic [31:0] values [4];
    foreach (values[i]) values[i] = random_next();
    reg_write(even, values[0]);
    reg_write(odd, values[1]);
    reg_expect(even, values[0], 32'hFFFF_FFFF, "CTX_TABLE even half after a pair");
    reg_expect(odd, values[1], 32'hFFFF_FFFF, "CTX_TABLE odd half after a pair");
    reg_write(even, values[2]);
    reg_expect(even, values[0], 32'hFFFF_FFFF, "CTX_TABLE even half after an unpaired write");
    reg_write(odd, values[3]);
    reg_expect(even, values[2], 32'hFFFF_FFFF, "CTX_TABLE even half once the odd write came");
    reg_expect(odd, values[3], 32'hFFFF_FFFF, "CTX_TABLE odd half once the odd write came");
    reg_expect(REG_ROW_BITS, 32'd0, 32'd0, "ROW_BITS of row 0 is mapped");
    reg_expect(REG_ROW_BITS + 16'd134, 32'd0, 32'd0, "ROW_BITS of row 134 is mapped");
  endtask

  task automatic test_ring();
    check_identity_and_reset_values();
    check_context_pairs();
    check_read_write_registers();
    check_unmapped();
    check_status_w1c();
    saturated_ring(400);
    saturated_ring(400);
  endtask

  // --------------------------------------------------------------------------
  // Reset tests

  // Ring reset of minimum length, then a read whose header is on the wire in
  // the third ring cycle after the pin rises, the first that the node takes.
  task automatic ring_reset_and_first_access();
    logic [7:0] tag;
    bit answered;
    truncation_allowed = 1'b1;
    while (ring_tx.size() > 0) @(posedge ring_clk);
    ring_cycles(4);
    #1.0;
    pulse_resets(1'b0, 1'b1, 40.0);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #0.1;
    ring_post(1'b0, REG_BLOCK_ID, 32'd0, tag);
    ring_wait(tag, 200, answered);
    if (!answered) fail("no response to a read in the first cycle the ring takes after its reset");
    else if (tag_status[tag] != 2'd0 || tag_data[tag] != BLOCK_ID_VALUE)
      fail($sformatf("read in the first ring cycle after reset: status %0d, data %h", tag_status[tag], tag_data[tag]));
    compared++;
    ring_close(tag);
    truncation_allowed = 1'b0;
    accesses_since_reset = 0;
  endtask

  int access_length = 0;

  // One reset pulse of minimum length, starting offset core cycles after the
  // request's header is put on the ring (negative: before).
  task automatic reset_during_access(int kind, bit write, bit parity, int offset);
    bit core = kind != 1;
    bit ring = kind != 0;
    logic [15:0] target = core ? REG_CTX_TABLE + 16'd229 : REG_OFFSET_LO;
    logic [31:0] old_value = random_next();
    logic [31:0] new_value = random_next();
    logic [31:0] value;
    logic [1:0] status;
    logic [7:0] tag;
    bit answered;
    int responses;
    logic [1:0] response_status;
    logic [31:0] response_data;
    string where = $sformatf("%s reset, %s, %s accesses, offset %0d", kind == 0 ? "core" : kind == 1 ? "ring" : "both",
                             write ? "write" : "read", parity ? "odd" : "even", offset);
    if (new_value == old_value) new_value = ~old_value;

    if (core) reg_write(REG_CTX_TABLE + 16'd228, random_next());
    reg_write(target, old_value);
    if ((accesses_since_reset % 2) != int'(parity)) reg_expect(REG_BLOCK_ID, BLOCK_ID_VALUE, 32'hFFFF_FFFF, "padding read");

    truncation_allowed = ring;
    @(posedge ring_clk);
    #0.1;
    fork
      begin
        #(9.9 + real'(offset) * core_period);
        pulse_resets(core, ring, 40.0);
      end
    join_none
    ring_post(write, target, new_value, tag);
    #(9.9 + real'(offset) * core_period + 40.0 + 0.1);
    if (offset < 0) #(-real'(offset) * core_period);
    ring_wait(tag, 60, answered);
    ring_cycles(10);
    truncation_allowed = 1'b0;
    accesses_since_reset = 0;
    if (core) shadow_reset();

    responses = tag_responses[tag];
    response_status = tag_status[tag];
    response_data = tag_data[tag];
    ring_close(tag);
    if (kind == 0 && responses != 1) fail($sformatf("%s: %0d responses, exactly one expected", where, responses));
    if (responses == 1) begin
      if (kind == 1 && response_status != 2'd0) fail($sformatf("%s: response status %0d", where, response_status));
      if (response_status > 2'd1) fail($sformatf("%s: response status %0d", where, response_status));
      if (!write && response_status == 2'd0 && response_data != old_value)
        fail($sformatf("%s: read returned %h, expected %h", where, response_data, old_value));
    end

    reg_read_retry(target, value, status);
    if (status != 2'd0) fail($sformatf("%s: read back refused", where));
    else if (!write && value != old_value) fail($sformatf("%s: a read changed the register to %h", where, value));
    else if (write && responses == 1 && response_status == 2'd0 && value != new_value)
      fail($sformatf("%s: the write was acknowledged, yet the register holds %h", where, value));
    else if (write && value != old_value && value != new_value)
      fail($sformatf("%s: the register holds %h, neither the old %h nor the new %h", where, value, old_value, new_value));
    else if (write && kind == 1 && real'(offset) * core_period >= 60.0 && value != new_value)
      fail($sformatf("%s: the write was in flight at the ring reset, yet the register holds the old value", where));
    compared++;

    // A write replayed later would overwrite this one.
    if (write) begin
      logic [31:0] check_value = random_next();
      reg_write(target, check_value);
      ring_cycles(20);
      reg_expect(target, check_value, 32'hFFFF_FFFF, {where, ": write repeated after the reset"});
    end
    reg_expect(REG_BLOCK_ID, BLOCK_ID_VALUE, 32'hFFFF_FFFF, {where, ": BLOCK_ID"});
  endtask

  task automatic test_reset_ring();
    logic [7:0] tag;
    bit answered;
    logic [31:0] value;
    logic [1:0] status;
    int cases = 0;

    // Length of a plain access, from its header in to its response out
    @(posedge ring_clk);
    #0.1;
    ring_post(1'b0, REG_BLOCK_ID, 32'd0, tag);
    ring_wait(tag, 200, answered);
    if (!answered) begin
      fail("no response to a plain read");
      return;
    end
    access_length = int'(tag_done_at[tag] - tag_sent_at[tag]) + 2;
    ring_close(tag);
    note($sformatf("a read takes %0d ring cycles from its header in to its response out", access_length));

    // Refused at once while the core is held in reset
    core_rst_n = 1'b0;
    ring_cycles(10);
    @(posedge ring_clk);
    #0.1;
    ring_post(1'b0, REG_BLOCK_ID, 32'd0, tag);
    ring_wait(tag, 40, answered);
    if (!answered || tag_status[tag] != 2'd1)
      fail($sformatf("read while the core is in reset: status %0d, refusal expected", tag_status[tag]));
    else if (tag_done_at[tag] - tag_sent_at[tag] > 4)
      fail($sformatf("refusal during core reset left %0d cycles after the request, not in place",
                     tag_done_at[tag] - tag_sent_at[tag]));
    compared++;
    ring_close(tag);
    core_rst_n = 1'b1;
    shadow_reset();
    reg_read_retry(REG_BLOCK_ID, value, status);
    if (status != 2'd0 || value != BLOCK_ID_VALUE) fail("ring access after a long core reset failed");
    accesses_since_reset = 0;

    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int parity = 0; parity < 2; parity++)
          for (int offset = -10; offset <= (access_length + 2) * 11; offset += sweep_step) begin
            reset_during_access(kind, write[0], parity[0], offset);
            cases++;
          end
    note($sformatf("%0d reset cases", cases));
  endtask

  // Records and requests of a frame, without end
  function automatic logic [63:0] make_record(int x, int y, int est_bits, int activity);
    return {16'd0, 8'(y), 8'(x), 16'(est_bits), 16'(activity)};
  endfunction

  task automatic endless_records();
    int width = int'(shadow_frame_size[7:0]);
    int height = int'(shadow_frame_size[15:8]);
    @(posedge core_clk);
    while (!abort_traffic)
      for (int y = 0; y < height && !abort_traffic; y++)
        for (int x = 0; x < width && !abort_traffic; x++)
          pa_send(make_record(x, y, 200 + 16 * y, 64 * x + y));
  endtask

  task automatic endless_requests();
    int width = int'(shadow_frame_size[7:0]);
    int height = int'(shadow_frame_size[15:8]);
    @(posedge core_clk);
    while (!abort_traffic)
      for (int y = 0; y < height && !abort_traffic; y++)
        for (int x = 0; x < width && !abort_traffic; x++)
          qreq_send({8'(y), 8'(x)});
  endtask

  task automatic endless_words(int first);
    bit taken;
    @(posedge core_clk);
    while (!abort_traffic)
      for (int index = first; index < int'(counts[0]) && !abort_traffic; index++)
        if (is_word(index)) se_send(script[index][258:256], script[index][255:0], taken);
  endtask

  // Wait for the first edge at which a port takes its offered item, then end the offer.
  task automatic watch_first_take(int port, output int taken_edge);
    taken_edge = 0;
    while (core_rst_n !== 1'b1) @(negedge core_clk);
    for (int edge_count = 1; edge_count <= 40; edge_count++) begin
      @(negedge core_clk);
      if ((port == 0 && pa_ready === 1'b1) || (port == 1 && qreq_ready === 1'b1) || (port == 2 && se_ready === 1'b1)) begin
        taken_edge = core_high_edges + 1;
        @(negedge core_clk);
        if (port == 0) pa_valid = 1'b0;
        if (port == 1) qreq_valid = 1'b0;
        if (port == 2) se_valid = 1'b0;
        return;
      end
    end
  endtask

  // The rate-control rules for the answer to the k-th request of a frame in
  // which no row has completed and none of the earlier answers is counted
  function automatic logic [15:0] rule_answer(int x, int activity, longint e_total, int frame_mbs, int k,
                                              int with_residual, int without_residual);
    longint b_cap = 8 * longint'(shadow_frame_bytes) - longint'(shadow_rc_overhead);
    int qp_row = int'(shadow_rc_qp[5:0]) + ((6 * (log8(e_total) - log8(b_cap < 1 ? 1 : b_cap)) + 4) >>> 3);
    int class_value = activity >> shadow_act_shift[3:0];
    int qp;
    longint reserve;
    bit no_residual;
    if (class_value > 255) class_value = 255;
    qp = qp_row + offset_of(class_value);
    if (qp < int'(shadow_rc_qp[13:8])) qp = int'(shadow_rc_qp[13:8]);
    if (qp > int'(shadow_rc_qp[21:16])) qp = int'(shadow_rc_qp[21:16]);
    reserve = longint'(shadow_rc_worst[15:0]) * with_residual +
              longint'(shadow_rc_worst[31:16]) * (without_residual + frame_mbs - k - 1);
    no_residual = reserve + longint'(shadow_rc_worst[15:0]) > b_cap;
    return {8'(x), 1'b0, no_residual, 6'(qp)};
  endfunction

  task automatic offer_after_reset(bit offer_records, bit offer_requests, logic [255:0] word, int hold_cycles);
    int taken_edge [3];
    if (offer_records) begin
      pa_valid = 1'b1;
      pa_data = make_record(0, 0, 100, 0);
    end
    if (offer_requests) begin
      qreq_valid = 1'b1;
      qreq_data = 16'h0000;
    end
    se_valid = 1'b1;
    se_band = 3'd0;
    se_data = word;
    core_cycles(hold_cycles);
    #0.2;
    core_rst_n = 1'b1;
    fork
      if (offer_records) watch_first_take(0, taken_edge[0]);
      if (offer_requests) watch_first_take(1, taken_edge[1]);
      watch_first_take(2, taken_edge[2]);
    join
    if (offer_records && taken_edge[0] == 0) fail("the record offered across the reset was not taken");
    if (offer_requests && taken_edge[1] == 0) fail("the request offered across the reset was not taken");
    if (taken_edge[2] == 0) fail("the se_ word offered across the reset was not taken");
    note($sformatf("offers taken at edges %0d, %0d and %0d after the pin rose", taken_edge[0], taken_edge[1],
                   taken_edge[2]));
    compared++;
  endtask

  // After a core reset the ring side refuses until it sees the core running,
  // which takes a few ring cycles.
  task automatic ring_after_core_reset();
    logic [7:0] tag;
    bit answered;
    longint unsigned rise = ring_cycle;
    int tries = 0;
    do begin
      ring_post(1'b0, REG_BLOCK_ID, 32'd0, tag);
      ring_wait(tag, 200, answered);
      ring_close(tag);
      tries++;
    end while (answered && tag_status[tag] == 2'd1 && tries < 30);
    if (!answered || tag_status[tag] != 2'd0 || tag_data[tag] != BLOCK_ID_VALUE)
      fail("no ring access served after the core reset");
    else if (tag_sent_at[tag] - rise > 8)
      fail($sformatf("the ring refused requests for %0d ring cycles after the core reset pin rose",
                     tag_sent_at[tag] - rise));
    compared++;
    accesses_since_reset = 0;
  endtask

  task automatic test_reset_traffic();
    string name = case_override == "" ? "ctx_repeat" : case_override;
    int first;
    int width;
    int height;
    longint unsigned start;
    logic [255:0] reserved_word = '0;
    logic [31:0] value;
    longint e_total = 0;

    // Traffic with the outputs held
    load_case(name);
    first = first_word_index();
    run_script(0, first);
    bs_ready_mode = 2;
    qp_ready_mode = 2;
    abort_traffic = 1'b0;
    @(posedge core_clk);
    fork
      endless_words(first);
      endless_records();
      endless_requests();
    join_none
    start = cycle;
    do @(posedge core_clk);
    while (!(bs_valid === 1'b1 && qp_valid === 1'b1 && pa_valid && qreq_valid && se_valid) && cycle - start < 100000);
    if (!(bs_valid === 1'b1 && qp_valid === 1'b1 && pa_valid && qreq_valid && se_valid))
      fail($sformatf("traffic never held every valid high (bs %b qp %b pa %b qreq %b se %b)", bs_valid, qp_valid,
                     pa_valid, qreq_valid, se_valid));
    core_cycles(5);

    // Core reset in mid-traffic; the offers change to items for a fresh start.
    #0.2;
    readies_expected = 1'b1;
    core_rst_n = 1'b0;
    abort_traffic = 1'b1;
    offer_after_reset(1'b1, 1'b1, reserved_word, 60);
    abort_traffic = 1'b0;
    fork
      ring_after_core_reset();
    join
    shadow_reset();
    bs_ready_mode = 0;
    qp_ready_mode = 0;
    answers.delete();
    answer_offered_at.delete();
    clear_streams();
    compare_bytes = 1'b1;

    // Serve the record and the request: the rest of a frame at the reset size
    width = int'(shadow_frame_size[7:0]);
    height = int'(shadow_frame_size[15:8]);
    e_total = 100;
    @(posedge core_clk);
    for (int y = 0; y < height; y++)
      for (int x = (y == 0) ? 1 : 0; x < width; x++) begin
        pa_send(make_record(x, y, 100, (37 * x + 11 * y) & 16'hFFF));
        e_total += 100;
      end
    for (int x = 1; x < 8; x++) qreq_send({8'd0, 8'(x)});
    start = cycle;
    while (answers.size() < 8 && cycle - start < 20000) @(posedge core_clk);
    if (answers.size() != 8) fail($sformatf("%0d of 8 answers after the core reset", answers.size()));
    begin
      int with_residual = 0;
      int without_residual = 0;
      for (int i = 0; i < answers.size(); i++) begin
        logic [15:0] want = rule_answer(i, (37 * i) & 16'hFFF, e_total, width * height, i, with_residual,
                                        without_residual);
        if (want[6]) without_residual++;
        else with_residual++;
        if (answers[i] != want)
          fail($sformatf("answer %0d after the core reset is %h, the rules give %h", i, answers[i], want));
        compared++;
      end
    end
    reg_read(REG_STATUS, value);
    if (value[4:0] != 5'b01000)
      fail($sformatf("STATUS is %h; the reserved word taken after the reset should have set SE_KIND alone", value));
    compared++;

    // Second reset of minimum length, from idle, with the case's first word offered
    answers.delete();
    answer_offered_at.delete();
    qreq_taken_at.delete();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    #0.1;
    offer_after_reset(1'b0, 1'b0, script[first][255:0], 44);
    if (script[first][258:256] != 3'd0) fail("the case's first word is not for band 0");
    ring_after_core_reset();
    shadow_reset();
    reg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after the second core reset");

    // The case after the resets, with a ring reset in mid-slice. The word taken
    // across the reset keeps engine 0 busy, so the script's reads of STATUS
    // leave the busy bits out.
    status_mask = 32'hFFE0_FFFF;
    clear_streams();
    load_case(name);
    compare_bytes = 1'b1;
    run_script(0, first);
    ring_reset_before = first + (int'(counts[0]) - first) / 2;
    while (ring_reset_before < int'(counts[0]) && !is_word(ring_reset_before)) ring_reset_before++;
    @(posedge core_clk);
    fork
      stream_records(int'(counts[1]));
      stream_requests(int'(counts[2]));
    join_none
    run_script(first + 1, int'(counts[0]));
    wait_outputs(int'(counts[2]), 4_000_000);
    check_new_frames(1'b1);
    if (frames_checked != int'(counts[4]))
      fail($sformatf("%0d frames left on every band after the resets, the case has %0d", frames_checked, counts[4]));
    check_answers(int'(counts[3]));
    check_status_clean({name, " after the resets"});
  endtask

  // --------------------------------------------------------------------------
  // Syntax element words

  function automatic logic [255:0] word_header(bit nal_start, int bit_count, logic [231:0] bits);
    logic [255:0] word = '0;
    word[255:252] = KIND_HEADER;
    word[251] = nal_start;
    word[247:240] = 8'(bit_count);
    word[231:0] = bits;
    return word;
  endfunction

  function automatic logic [255:0] word_slice_start(int slice_qp);
    logic [255:0] word = '0;
    word[255:252] = KIND_SLICE_START;
    word[5:0] = 6'(slice_qp);
    return word;
  endfunction

  function automatic logic [255:0] word_mb(int mb_type, int chroma_mode, logic [5:0] pattern, int qp_delta,
                                          logic [63:0] modes);
    logic [255:0] word = '0;
    word[255:252] = KIND_MB;
    word[249:245] = 5'(mb_type);
    word[244:243] = 2'(chroma_mode);
    word[242:237] = pattern;
    word[236:230] = 7'(qp_delta);
    word[63:0] = modes;
    return word;
  endfunction

  function automatic logic [255:0] word_slice_end();
    logic [255:0] word = '0;
    word[255:252] = KIND_SLICE_END;
    return word;
  endfunction

  // Slice header bits, first bit at the top
  logic [231:0] header_bits;
  int header_length;

  function automatic void put_bits(int value, int length);
    for (int i = length - 1; i >= 0; i--) begin
      header_bits[231 - header_length] = value[i];
      header_length++;
    end
  endfunction

  function automatic void put_ue(int value);
    int code = value + 1;
    int length = 0;
    while ((code >> length) > 1) length++;
    put_bits(0, length);
    put_bits(code, length + 1);
  endfunction

  function automatic void put_se(int value);
    put_ue(value > 0 ? 2 * value - 1 : -2 * value);
  endfunction

  // Words of one band's encoder, drained by the interleaver
  localparam int WORD_LIMIT = 4096;
  logic [255:0] band_store [BANDS][WORD_LIMIT];
  int band_head [BANDS];
  int band_tail [BANDS];
  bit band_finished [BANDS];
  logic [15:0] answer_store [BANDS][256];
  int answer_head [BANDS];
  int answer_tail [BANDS];

  function automatic void band_push(int band, logic [255:0] word);
    band_store[band][band_tail[band] % WORD_LIMIT] = word;
    band_tail[band]++;
  endfunction

  function automatic logic [255:0] band_pop(int band);
    logic [255:0] word = band_store[band][band_head[band] % WORD_LIMIT];
    band_head[band]++;
    return word;
  endfunction

  function automatic int band_size(int band);
    return band_tail[band] - band_head[band];
  endfunction

  function automatic void band_clear();
    for (int band = 0; band < BANDS; band++) begin
      band_head[band] = 0;
      band_tail[band] = 0;
      answer_head[band] = 0;
      answer_tail[band] = 0;
    end
  endfunction
  int request_bands [$];
  logic [15:0] request_queue [$];
  int busy_mbs = 0;
  int parts_done = 0;
  int plain_mbs = 0;

  // Residual of one block: every position significant, mostly small levels
  // and every eighth level large enough for an Exp-Golomb suffix
  task automatic push_block(int band, int category, int block, int positions);
    logic [255:0] word = '0;
    logic [15:0] levels [16];
    int first_count = positions < 10 ? positions : 10;
    for (int i = 0; i < positions; i++) begin
      int magnitude = (random_below(8) == 0) ? 20 + int'(random_below(40)) : 1 + int'(random_below(3));
      levels[i] = random_below(2) ? 16'(-magnitude) : 16'(magnitude);
    end
    word[255:252] = KIND_RESIDUAL;
    word[251:249] = 3'(category);
    word[248:244] = 5'(block);
    word[243] = 1'b1;
    word[239:176] = (64'd1 << positions) - 64'd1;
    word[175:172] = 4'(first_count);
    for (int i = 0; i < first_count; i++) word[16 * i +: 16] = levels[i];
    band_push(band, word);
    if (positions > 10) begin
      word = '0;
      word[255:252] = KIND_LEVELS;
      word[251:248] = 4'(positions - 10);
      for (int i = 10; i < positions; i++) word[16 * (i - 10) +: 16] = levels[i];
      band_push(band, word);
    end
  endtask

  task automatic push_busy_mb(int band, int qp_delta);
    logic [63:0] modes = {random_next(), random_next()};
    band_push(band, word_mb(0, int'(random_below(4)), 6'b10_1111, qp_delta, modes));
    for (int block = 0; block < 16; block++) push_block(band, 2, block, 16);
    for (int chroma = 0; chroma < 2; chroma++) push_block(band, 3, chroma, 4);
    for (int chroma = 0; chroma < 2; chroma++)
      for (int block = 0; block < 4; block++) push_block(band, 4, 4 * chroma + block, 15);
  endtask

  // I_16x16 with pattern 0 (mb_type 3, DC prediction) and an empty luma DC block
  task automatic push_plain_mb(int band, int qp_delta);
    logic [255:0] word = '0;
    band_push(band, word_mb(3, 0, 6'd0, qp_delta, 64'd0));
    word[255:252] = KIND_RESIDUAL;
    band_push(band, word);
  endtask

  task automatic encode_band(int band, int width, int first_row, int last_row, int slice_qp);
    int previous_qp = slice_qp;
    header_length = 0;
    header_bits = '0;
    put_bits(8'h65, 8);
    put_ue(first_row * width);
    put_ue(7);
    put_ue(0);
    put_bits(0, 4);
    put_ue(0);
    put_bits(0, 2);
    put_se(slice_qp - 26);
    put_ue(1);
    band_push(band, word_header(1'b1, header_length, header_bits));
    band_push(band, word_slice_start(slice_qp));
    for (int y = first_row; y <= last_row; y++)
      for (int x = 0; x < width; x++) begin
        logic [15:0] answer;
        int qp;
        int delta;
        while (band_size(band) > 24) @(posedge core_clk);
        request_queue.push_back({8'(y), 8'(x)});
        request_bands.push_back(band);
        while (answer_tail[band] == answer_head[band]) @(posedge core_clk);
        answer = answer_store[band][answer_head[band] % 256];
        answer_head[band]++;
        if (answer[15:8] != 8'(x)) fail($sformatf("answer %h for column %0d", answer, x));
        qp = int'(answer[5:0]);
        delta = qp - previous_qp;
        if (delta > 25) delta -= 52;
        if (delta < -26) delta += 52;
        if (answer[6]) begin
          // a macroblock without residual keeps the previous quantizer
          push_plain_mb(band, 0);
          plain_mbs++;
        end else begin
          previous_qp = qp;
          push_busy_mb(band, delta);
          busy_mbs++;
        end
      end
    band_push(band, word_slice_end());
    band_finished[band] = 1'b1;
  endtask

  task automatic serve_requests(int total);
    int answered = 0;
    int sent = 0;
    logic [15:0] request;
    fork
      while (sent < total) begin
        if (request_queue.size() == 0) begin
          @(posedge core_clk);
          continue;
        end
        request = request_queue.pop_front();
        qreq_send(request);
        sent++;
      end
      while (answered < total) begin
        @(posedge core_clk);
        while (answers.size() > answered) begin
          int band = request_bands.pop_front();
          logic [15:0] answer = answers[answered];
          answer_store[band][answer_tail[band] % 256] = answer;
          answer_tail[band]++;
          answered++;
        end
      end
    join
  endtask

  // Round robin over bands, at most four words of a band in a row
  task automatic interleave_words(int bands);
    int band = 0;
    logic [255:0] word;
    bit taken;
    @(posedge core_clk);
    forever begin
      bit all_done = 1'b1;
      bit any_sent = 1'b0;
      for (int i = 0; i < bands; i++) if (!band_finished[i] || band_size(i) > 0) all_done = 1'b0;
      if (all_done) break;
      for (int run = 0; run < 4 && band_size(band) > 0; run++) begin
        word = band_pop(band);
        se_send(3'(band), word, taken);
        any_sent = 1'b1;
      end
      band = (band + 1) % bands;
      if (!any_sent) @(posedge core_clk);
    end
  endtask

  // Configuration writes of the context table from a case's script
  task automatic write_context_table(string name);
    int writes = 0;
    load_case(name);
    for (int index = 0; index < int'(counts[0]); index++) begin
      logic [259:0] entry = script[index];
      if (entry[259] && entry[258:256] == 3'd0 && entry[47:32] >= REG_CTX_TABLE && entry[47:32] < REG_CTX_TABLE + 16'd230) begin
        reg_write(entry[47:32], entry[31:0]);
        writes++;
      end
    end
    if (writes != 230) fail($sformatf("case %s has %0d context table writes, 230 expected", name, writes));
  endtask

  // An engine whose SLICE_START went in before a STATUS read was sent and
  // whose SLICE_END has not gone in by its response must show busy. The 32
  // cycles give the word time to reach the engine.
  int busy_reads = 0;

  task automatic check_busy_bits();
    longint unsigned opened [BANDS];
    longint unsigned sent = cycle;
    logic [31:0] value;
    foreach (opened[band]) opened[band] = slice_open_at[band];
    reg_read(REG_STATUS, value);
    foreach (opened[band]) begin
      if (opened[band] == 0 || opened[band] + 32 > sent || slice_open_at[band] != opened[band]) continue;
      if (!value[16 + band])
        fail($sformatf("STATUS busy bit of engine %0d is 0 while its slice is open (STATUS %h)", band, value));
      busy_reads++;
      compared++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame size cap: the last rows are far busier than their estimates.

  task automatic test_frame_cap();
    int width = 8;
    int band_rows = 2;
    int bands = ENGINES;
    int height = band_rows * bands;
    int frame_bytes = 3000 * height;
    void'($value$plusargs("frame_bytes=%d", frame_bytes));
    write_context_table("ctx_repeat");
    clear_streams();
    compare_bytes = 1'b0;
    used_bands.delete();
    for (int band = 0; band < bands; band++) used_bands.push_back(band);
    reg_write(REG_FRAME_SIZE, {8'd0, 8'(band_rows), 8'(height), 8'(width)});
    reg_write(REG_FRAME_BYTES, frame_bytes);
    @(posedge core_clk);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        pa_send(make_record(x, y, (y >= height - 2) ? 50 : 900, int'(random_below(4096))));
    band_clear();
    for (int band = 0; band < bands; band++) band_finished[band] = 1'b0;
    parts_done = 0;
    fork
      begin
        serve_requests(width * height);
        parts_done++;
      end
      begin
        interleave_words(bands);
        parts_done++;
      end
    join_none
    for (int band = 0; band < bands; band++) begin
      automatic int first_row = band * band_rows;
      fork
        encode_band(first_row / band_rows, width, first_row, first_row + band_rows - 1, 26);
      join_none
    end
    while (parts_done < 2) begin
      check_busy_bits();
      core_cycles(int'(random_below(64)));
    end
    if (busy_reads == 0) fail("frame cap: no STATUS read fell inside an open slice");
    wait_frames(1, 400000);
    note($sformatf("frame cap: %0d busy macroblocks, %0d without residual", busy_mbs, plain_mbs));
    if (plain_mbs == 0) fail("frame cap: no answer set no_residual, so the cap was never reached");
    if (busy_mbs == 0) fail("frame cap: no macroblock was allowed residual");
    if (overrun_expected) fail("frame cap: the frame overran FRAME_BYTES");
    check_status_clean("frame cap");
    count_retires_oldest();
    completed_rows_quantizer();
  endtask

  // Row quantizer with completed rows (plan, rate control). Band 1 of a 4x4
  // frame in two bands is answered and coded first, so both its rows are
  // complete long before band 0 asks. Band 0's rows then take
  // qp_row = QP_REF + floor((6 x (L(E_left) - L(B_left)) + 4) / 8) with
  // E_left = E_total - E[2] - E[3] and B_left = B_cap - ROW_BITS[2] - ROW_BITS[3];
  // BOOST is 0 and OFFSET 0, and the budget leaves every answer its residual.
  task automatic completed_rows_quantizer();
    int width = 4;
    int height = 4;
    int band_rows = 2;
    int frame_bytes = 20000;
    int frame_mbs = width * height;
    longint e_total = 0;
    longint e_done = 0;
    longint bits_done = 0;
    longint b_cap;
    int qp_row;
    int with_residual = 0;
    int without_residual = 0;
    longint start;
    logic [31:0] value;
    bit taken;

    core_reset_between_parts();
    clear_streams();
    compare_bytes = 1'b0;
    reg_write(REG_FRAME_SIZE, {8'd0, 8'(band_rows), 8'(height), 8'(width)});
    reg_write(REG_FRAME_BYTES, 32'(frame_bytes));
    reg_write(REG_RC_QP, {4'd0, 4'd0, 2'd0, 6'd51, 2'd0, 6'd0, 2'd0, 6'd26});
    @(posedge core_clk);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int estimate = (y < band_rows) ? 30000 + x : 60000 - 100 * x;
        pa_send(make_record(x, y, estimate, int'(random_below(4096))));
        e_total += estimate;
        if (y >= band_rows) e_done += estimate;
      end

    // Band 1 first: no row complete, so the rules without completed rows
    answers.delete();
    answer_offered_at.delete();
    for (int y = band_rows; y < height; y++)
      for (int x = 0; x < width; x++) qreq_send({8'(y), 8'(x)});
    start = cycle;
    while (answers.size() < frame_mbs / 2 && cycle - start < 20000) core_cycles(8);
    if (answers.size() != frame_mbs / 2) begin
      fail($sformatf("completed rows: %0d answers for %0d requests of band 1", answers.size(), frame_mbs / 2));
      return;
    end
    foreach (answers[i]) begin
      logic [15:0] want = rule_answer(i % width, 0, e_total, frame_mbs, i, with_residual, without_residual);
      if (want[6]) without_residual++;
      else with_residual++;
      if (answers[i] != want)
        fail($sformatf("completed rows: answer %0d of band 1 is %h, the rules give %h", i, answers[i], want));
      compared++;
    end

    // Band 1's slice: plain macroblocks
    header_length = 0;
    header_bits = '0;
    put_bits(8'h65, 8);
    put_ue(band_rows * width);
    put_ue(7);
    put_ue(0);
    put_bits(0, 4);
    put_ue(0);
    put_bits(0, 2);
    put_se(0);
    put_ue(1);
    se_send(3'd1, word_header(1'b1, header_length, header_bits), taken);
    se_send(3'd1, word_slice_start(26), taken);
    for (int mb = 0; mb < frame_mbs / 2; mb++) begin
      logic [255:0] empty_dc = '0;
      empty_dc[255:252] = KIND_RESIDUAL;
      se_send(3'd1, word_mb(3, 0, 6'd0, 0, 64'd0), taken);
      se_send(3'd1, empty_dc, taken);
    end
    se_send(3'd1, word_slice_end(), taken);
    core_cycles(3000);
    for (int row = band_rows; row < height; row++) begin
      reg_read(REG_ROW_BITS + 16'(row), value);
      if (value == 32'd0) fail($sformatf("completed rows: ROW_BITS of row %0d is 0 after its band's slice", row));
      bits_done += longint'(value);
    end

    // Band 0 after the completions
    b_cap = 8 * longint'(frame_bytes) - longint'(shadow_rc_overhead);
    qp_row = 26 + ((6 * (log8(e_total - e_done) - log8(b_cap - bits_done)) + 4) >>> 3);
    if (qp_row < 0) qp_row = 0;
    if (qp_row > 51) qp_row = 51;
    if (qp_row == int'(answers[0][5:0]))
      fail($sformatf("completed rows: the case cannot tell completed rows apart (qp_row %0d either way)", qp_row));
    for (int y = 0; y < band_rows; y++)
      for (int x = 0; x < width; x++) qreq_send({8'(y), 8'(x)});
    start = cycle;
    while (answers.size() < frame_mbs && cycle - start < 20000) core_cycles(8);
    if (answers.size() != frame_mbs) begin
      fail($sformatf("completed rows: %0d answers for %0d requests", answers.size(), frame_mbs));
      return;
    end
    for (int i = frame_mbs / 2; i < frame_mbs; i++) begin
      logic [15:0] want = {8'(i % width), 1'b0, 1'b0, 6'(qp_row)};
      if (answers[i] != want)
        fail($sformatf("completed rows: answer %0d (band 0, after rows %0d to %0d completed with %0d bits) is %h, the rules give %h",
                       i, band_rows, height - 1, bits_done, answers[i], want));
      compared++;
    end
    note($sformatf("completed rows: qp_row %0d before, %0d after rows %0d to %0d completed (E %0d of %0d, %0d bits)",
                   answers[0][5:0], qp_row, band_rows, height - 1, e_done, e_total, bits_done));
    core_reset_between_parts();
  endtask

  task automatic core_reset_between_parts();
    window_checks = 1'b0;
    core_low_phase();
    pulse_resets(1'b1, 1'b0, 40.0);
    core_cycles(12);
    window_checks = 1'b1;
    ring_after_core_reset();
    shadow_reset();
  endtask

  // A count retires its band's oldest answers. Band 0 takes 50 answers before
  // any of its macroblocks is coded, and the budget lets the first 46 have
  // residual. Its first count, after 16 macroblocks, then leaves
  // 16 x WORST_MB - counted of room, which holds exactly 15 more residual
  // answers for any count from 33 to WORST_MB + 30 bits.
  task automatic count_retires_oldest();
    int width = 60;
    int height = 3;
    int frame_mbs = width * height;
    int worst_mb = 60000;
    int worst_nores = 2;
    int first_answers = 50;
    int first_residual = 46;
    longint b_cap = longint'(worst_nores) * frame_mbs + longint'(first_residual) * (worst_mb - worst_nores);
    longint frame_bytes = (b_cap + 7) / 8;
    longint start;
    int residual = 0;
    bit taken;

    core_reset_between_parts();
    write_context_table("ctx_repeat");
    clear_streams();
    compare_bytes = 1'b0;
    reg_write(REG_FRAME_SIZE, {8'd0, 8'd1, 8'(height), 8'(width)});
    reg_write(REG_FRAME_BYTES, 32'(frame_bytes));
    reg_write(REG_RC_OVERHEAD, 32'(8 * frame_bytes - b_cap));
    reg_write(REG_RC_WORST, {16'(worst_nores), 16'(worst_mb)});
    @(posedge core_clk);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) pa_send(make_record(x, y, 100, int'(random_below(4096))));

    // Answers of band 0 ahead of its coding
    answers.delete();
    answer_offered_at.delete();
    for (int x = 0; x < first_answers; x++) qreq_send({8'd0, 8'(x)});
    start = cycle;
    while (answers.size() < first_answers && cycle - start < 20000) core_cycles(8);
    if (answers.size() != first_answers) begin
      fail($sformatf("count retire: %0d answers for %0d requests", answers.size(), first_answers));
      return;
    end
    foreach (answers[i])
      if (answers[i][6] != (i >= first_residual))
        fail($sformatf("count retire: answer %0d is %h, no_residual should be %0d", i, answers[i],
                       i >= first_residual));
    compared++;

    // Seventeen plain macroblocks of band 0; the seventeenth ends the sixteenth
    header_length = 0;
    header_bits = '0;
    put_bits(8'h65, 8);
    put_ue(0);
    put_ue(7);
    put_ue(0);
    put_bits(0, 4);
    put_ue(0);
    put_bits(0, 2);
    put_se(0);
    put_ue(1);
    se_send(3'd0, word_header(1'b1, header_length, header_bits), taken);
    se_send(3'd0, word_slice_start(26), taken);
    for (int mb = 0; mb < 17; mb++) begin
      logic [255:0] empty_dc = '0;
      empty_dc[255:252] = KIND_RESIDUAL;
      se_send(3'd0, word_mb(3, 0, 6'd0, 0, 64'd0), taken);
      se_send(3'd0, empty_dc, taken);
    end
    core_cycles(3000);

    // Room after the count
    for (int x = first_answers; x < width; x++) qreq_send({8'd0, 8'(x)});
    for (int x = 0; x < 10; x++) qreq_send({8'd1, 8'(x)});
    start = cycle;
    while (answers.size() < first_answers + 20 && cycle - start < 20000) core_cycles(8);
    if (answers.size() != first_answers + 20) begin
      fail($sformatf("count retire: %0d answers for %0d requests", answers.size(), first_answers + 20));
      return;
    end
    for (int i = first_answers; i < first_answers + 20; i++) begin
      if (!answers[i][6] && residual != i - first_answers)
        fail($sformatf("count retire: answer %0d has residual after one without", i));
      if (!answers[i][6]) residual++;
    end
    if (residual != 15)
      fail($sformatf("count retire: %0d answers with residual after band 0's first count, the rules give 15", residual));
    compared++;

    // The frame stays open; a reset closes it
    core_reset_between_parts();
    reg_expect(REG_STATUS, 32'd0, 32'h001F_001F, "STATUS after the closing reset");
  endtask

  // --------------------------------------------------------------------------
  // Interleave rules on se_

  task automatic send_run(int band, int length);
    bit taken;
    for (int i = 0; i < length; i++) begin
      logic [255:0] word = band_pop(band);
      se_send(3'(band), word, taken);
    end
  endtask

  // Offer a word for a bounded time; the block may refuse it for good.
  task automatic se_offer(int band, logic [255:0] word, int limit, output bit taken);
    core_low_phase();
    se_valid = 1'b1;
    se_band = 3'(band);
    se_data = word;
    taken = 1'b0;
    for (int waited = 0; waited < limit; waited++) begin
      if (se_ready === 1'b1) begin
        taken = 1'b1;
        @(negedge core_clk);
        break;
      end
      @(negedge core_clk);
    end
    se_valid = 1'b0;
  endtask

  task automatic test_interleave();
    string name = case_override == "" ? "ctx_repeat" : case_override;
    int first;
    int order [$];
    int ended = 0;
    int total = 0;
    int last_band;
    int run_band = -1;
    int other_band = -1;
    logic [255:0] next_frame_word;
    int next_frame_band = -1;
    logic [31:0] value;
    bit taken;

    load_case(name);
    compare_bytes = 1'b1;
    first = first_word_index();
    run_script(0, first);
    if (used_bands.size() < 2) begin
      fail("interleave: the case needs two bands");
      return;
    end
    last_band = used_bands[used_bands.size() - 1];

    // The words of the first frame, band by band
    band_clear();
    for (int index = first; index < int'(counts[0]) && ended < used_bands.size(); index++) begin
      if (!is_word(index)) continue;
      band_push(int'(script[index][258:256]), script[index][255:0]);
      order.push_back(int'(script[index][258:256]));
      if (script[index][255:252] == KIND_SLICE_END) ended++;
    end
    total = order.size();

    // Legal part: the script's own order for a third of the words, then a run of exactly eight
    @(posedge core_clk);
    for (int i = 0; i < total / 3; i++) begin
      logic [255:0] word = band_pop(order[i]);
      se_send(3'(order[i]), word, taken);
    end
    foreach (used_bands[i])
      if (run_band < 0 && used_bands[i] != order[total / 3 - 1] && band_size(used_bands[i]) > 20)
        run_band = used_bands[i];
    foreach (used_bands[i]) if (other_band < 0 && used_bands[i] != run_band && band_size(used_bands[i]) > 2)
      other_band = used_bands[i];
    if (run_band < 0 || other_band < 0) begin
      fail($sformatf("interleave: the case's first frame has too few words for the runs (%0d %0d %0d %0d left, %0d words)",
                     band_size(0), band_size(1), band_size(2), band_size(3), total));
      return;
    end
    send_run(run_band, 8);
    send_run(other_band, 1);
    core_cycles(20);
    reg_read(REG_STATUS, value);
    if (value[STATUS_SE_RUN] || value[STATUS_SE_ORDER] || value[STATUS_SE_KIND])
      fail($sformatf("STATUS is %h after legal traffic with a run of exactly 8 words", value));
    compared++;

    // A run of ten while another band has words. Rule se_run_at_run_end
    // (interface, interleave rule): SE_RUN is set by the first word of another
    // band after the run, not by the run's ninth or tenth word.
    send_run(run_band, 10);
    core_cycles(20);
    reg_read(REG_STATUS, value);
    if (value[STATUS_SE_RUN])
      fail($sformatf("rule se_run_at_run_end (interface, How a run is counted): STATUS.SE_RUN is set by a run of 10 words that no other band's word has ended yet (STATUS %h)",
                     value));
    compared++;
    send_run(other_band, 1);
    core_cycles(20);
    reg_read(REG_STATUS, value);
    if (!value[STATUS_SE_RUN])
      fail($sformatf("rule se_run_at_run_end (interface, How a run is counted): STATUS.SE_RUN is not set after a run of 10 words and a word of another band (STATUS %h)",
                     value));
    if (value[STATUS_SE_ORDER]) fail($sformatf("STATUS.SE_ORDER is set after a run breach alone (STATUS %h)", value));
    compared++;
    reg_write(REG_STATUS, 32'h1 << STATUS_SE_RUN);
    reg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after clearing SE_RUN");

    // The rest of the frame in legal runs, but for the last band's SLICE_END
    @(posedge core_clk);
    forever begin
      bit any = 1'b0;
      foreach (used_bands[i]) begin
        int band = used_bands[i];
        int limit = (band == last_band) ? 1 : 0;
        for (int run = 0; run < 4 && band_size(band) > limit; run++) begin
          logic [255:0] word = band_pop(band);
          se_send(3'(band), word, taken);
          any = 1'b1;
        end
      end
      if (!any) break;
    end
    foreach (used_bands[i]) if (used_bands[i] != last_band && next_frame_band < 0) next_frame_band = used_bands[i];
    for (int index = first; index < int'(counts[0]); index++)
      if (is_word(index) && int'(script[index][258:256]) == next_frame_band) begin
        next_frame_word = script[index][255:0];
        break;
      end
    core_cycles(20);
    reg_read(REG_STATUS, value);
    if (value[STATUS_SE_ORDER] || value[STATUS_SE_RUN])
      fail($sformatf("STATUS is %h before the frame-order breach", value));

    // A word of the next frame before the last band's SLICE_END
    @(posedge core_clk);
    se_offer(next_frame_band, next_frame_word, 200, taken);
    @(posedge core_clk);
    next_frame_word = band_pop(last_band);
    se_offer(last_band, next_frame_word, 2000, taken);
    core_cycles(50);
    reg_read(REG_STATUS, value);
    if (!value[STATUS_SE_ORDER])
      fail($sformatf("STATUS.SE_ORDER is not set after a word of the next frame came early (STATUS %h)", value));
    compared++;
    foreach (used_bands[i])
      if (used_bands[i] != last_band && frames_ended[used_bands[i]] == 0)
        fail($sformatf("band %0d did not finish its slice", used_bands[i]));

    // The block may now be stuck by design; a core reset must bring it back.
    // The reset runs judge the reset's own timing.
    compare_bytes = 1'b0;
    window_checks = 1'b0;
    core_low_phase();
    pulse_resets(1'b1, 1'b0, 40.0);
    core_cycles(12);
    window_checks = 1'b1;
    ring_after_core_reset();
    shadow_reset();
    reg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after the recovery reset");
    busy_rise_sweep();

    // Rule se_run_at_run_end once more, with the model's STATUS reads: the
    // se_run case reads STATUS before and after the word that ends a run of
    // ten, and its bytes are checked. Its reads are taken mid-slice, so the
    // busy bits are left out of them.
    status_mask = 32'h0000_001F;
    run_case("se_run");
    status_mask = 32'hFFFF_FFFF;
  endtask

  // Rules status_one_cycle, se_run_at_run_end and busy_from_first_word
  // (interface, registers and interleave rule): a STATUS read returns the flags
  // and the busy bits of one core_clk cycle; SE_RUN shows from the third edge
  // after the edge that takes the word that ends the run; an idle engine's
  // busy bit shows from the second edge after the edge that takes its slice's
  // first word, and stays 1 without a gap while the slice lasts. A word of band 2
  // that ends a run of nine words of band 0 is both, so a read that shows
  // SE_RUN must show engine 2 busy. The word follows the read's request by a
  // sweep of offsets, so that some reads sample the first cycles after it.
  int busy_sweep_first = 34;
  int busy_sweep_last = 54;

  task automatic busy_rise_sweep();
    int with_flag = 0;
    int without_flag = 0;
    logic [231:0] bits = 232'(8'h65) << 224;
    logic [31:0] value;
    logic [7:0] tag;
    bit answered;
    bit taken;
    void'($value$plusargs("busy_first=%d", busy_sweep_first));
    void'($value$plusargs("busy_last=%d", busy_sweep_last));
    for (int offset = busy_sweep_first; offset <= busy_sweep_last; offset++) begin
      core_reset_between_parts();
      reg_write(REG_FRAME_SIZE, {8'd0, 8'd1, 8'd3, 8'd1});
      core_cycles(4);
      for (int i = 0; i < 9; i++) begin
        se_send(3'd0, word_header(i == 0, 8, bits), taken);
        core_cycles(8);
      end
      @(posedge ring_clk);
      #0.1;
      ring_post(1'b0, REG_STATUS, 32'd0, tag);
      core_cycles(offset);
      se_send(3'd2, word_header(1'b1, 8, bits), taken);
      ring_wait(tag, 200, answered);
      value = tag_data[tag];
      ring_close(tag);
      if (!answered || tag_status[tag] != 2'd0) begin
        fail($sformatf("busy sweep: the STATUS read at offset %0d got no response", offset));
        continue;
      end
      if (verbose) note($sformatf("busy sweep: offset %0d, STATUS %h", offset, value));
      if (value[STATUS_SE_RUN]) begin
        with_flag++;
        if (!value[16 + 2])
          fail($sformatf("rule busy_from_first_word (interface, STATUS timing): STATUS %h shows SE_RUN from engine 2's first word but not engine 2 busy (offset %0d)",
                         value, offset));
      end else begin
        without_flag++;
        if (value[16 + 2] && offset > busy_sweep_first + 4)
          note($sformatf("busy sweep: offset %0d shows engine 2 busy before SE_RUN", offset));
      end
      compared++;
    end
    note($sformatf("busy sweep: %0d reads after SE_RUN rose, %0d before", with_flag, without_flag));
    if (with_flag == 0 || without_flag == 0)
      fail("busy sweep: the reads did not fall both before and after the word of engine 2");
    core_reset_between_parts();
  endtask

  // --------------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("step=%d", sweep_step));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd1);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    start_up();
    case (test_name)
      "workload": test_workload();
      "ctx_repeat": run_case(case_override == "" ? "ctx_repeat" : case_override);
      "padding": run_case(case_override == "" ? "padding" : case_override);
      "quantizer": test_quantizer();
      "frame_cap": test_frame_cap();
      "reset_ring": test_reset_ring();
      "reset_traffic": test_reset_traffic();
      "stalls": test_stalls();
      "ring": test_ring();
      "interleave": test_interleave();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
