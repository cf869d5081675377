// Rate controller with macroblock quantizers, frame size cap, row counts and frame end
//
// A request goes to the activity map in the cycle after it is taken, and its
// answer leaves seven cycles after that edge. The row quantizer is picked at
// stage 3 from a value kept ready in the background, class offset and band
// boost are added at stages 4 and 5, and no_residual is decided at stage 5
// against a headroom G = B_cap - I - (WORST_MB - WORST_NORES) that answers and
// engine counts update by additions only.
// Counts from the engines retire per-band residual flags, complete rows into
// the row count memory and, at the end of the frame, drive the padding
// handshake. Frame f uses set f mod 2 for its map, estimates and snapshot of
// the configuration, so the next frame can be answered while this one ends.

module rate_ctrl #(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         qreq_valid,
  input  logic [15:0]  qreq_data,
  output logic         qreq_ready,
  output logic         qp_valid,
  output logic [15:0]  qp_data,
  input  logic         qp_ready,

  output logic         map_rd_valid,
  output logic [11:0]  map_rd_addr,
  input  logic         map_rd_data_valid,
  input  logic [127:0] map_rd_data,

  input  logic         est_wr_valid,
  input  logic         est_wr_set,
  input  logic [7:0]   est_wr_row,
  input  logic [31:0]  est_wr_value,
  output logic         est_wr_ready,

  input  logic                         frame_ready_valid,
  input  logic                         frame_ready_set,
  input  logic [31:0]                  e_total,
  input  logic [NUM_ENGINES-1:0][31:0] e_band,
  output logic                         set_free_valid,
  output logic                         set_free_set,

  input  logic [NUM_ENGINES-1:0]       cnt_valid,
  input  logic [NUM_ENGINES-1:0][15:0] cnt_mbs,
  input  logic [NUM_ENGINES-1:0][31:0] cnt_bits,
  input  logic [NUM_ENGINES-1:0]       cnt_row_end,
  input  logic [NUM_ENGINES-1:0][7:0]  cnt_row,

  input  logic [NUM_ENGINES-1:0]       done_valid,
  input  logic [NUM_ENGINES-1:0][31:0] done_bytes,
  output logic                         pad_go,
  output logic [31:0]                  pad_total,
  input  logic [NUM_ENGINES-1:0]       pad_done,
  output logic                         frame_end,

  input  logic [7:0]   frame_width,
  input  logic [7:0]   frame_height,
  input  logic [7:0]   band_rows,
  input  logic [31:0]  frame_bytes,
  input  logic [5:0]   qp_ref,
  input  logic [5:0]   qp_min,
  input  logic [5:0]   qp_max,
  input  logic [3:0]   boost,
  input  logic [31:0]  rc_overhead,
  input  logic [15:0]  worst_mb,
  input  logic [15:0]  worst_nores,
  input  logic [63:0]  offsets,

  output logic [2:0]             band_count,
  output logic [NUM_ENGINES-1:0] is_last_band,
  output logic [NUM_ENGINES-1:0] band_active,
  output logic [15:0]            frames_coded,
  output logic [31:0]            last_frame_bytes,
  output logic                   err_overrun,

  input  logic         rb_rd_valid,
  input  logic [7:0]   rb_rd_row,
  output logic         rb_rd_ready,
  output logic         rb_rsp_valid,
  output logic [31:0]  rb_rsp_data
);

  localparam int BW = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  // Headroom and budget widths, signed
  localparam int GW   = 40;
  localparam int CAPW = 37;

  // Answers issued and not yet taken at the port. A request is outstanding
  // for eight cycles, so nine keep one request a cycle going, and the FIFO
  // holds all that are in flight when the port stalls.
  localparam int CREDITS    = 9;
  localparam int FIFO_DEPTH = 8;

  // Cycles of unchanged configuration before a frame may start, which cover
  // two runs of the sequential multiplier and the background stages after it
  localparam int SETTLE_CYCLES = 48;

  localparam logic [1:0] SET_FREE   = 2'd0;
  localparam logic [1:0] SET_READY  = 2'd1;
  localparam logic [1:0] SET_ACTIVE = 2'd2;
  localparam logic [1:0] SET_DONE   = 2'd3;

  // Row quantizer QP_REF + floor((6d + 4) / 8) of a log-domain difference d
  function automatic logic signed [9:0] row_qp(input logic signed [9:0] difference,
                                               input logic [5:0] reference);
    logic signed [12:0] wide;
    logic signed [12:0] total;
    wide  = 13'(difference);
    total = (wide <<< 2) + (wide <<< 1) + $signed({4'b0000, reference, 3'b100});
    return 10'(total >>> 3);
  endfunction

  // Live configuration, kept ready for the next frame's first answer

  logic [119:0] config_now;
  logic [119:0] config_seen;
  logic [5:0]   settle;
  logic         config_settled;

  assign config_now = {frame_width, frame_height, band_rows, frame_bytes, rc_overhead,
                       worst_mb, worst_nores};

  always_ff @(posedge clk) begin
    config_seen <= config_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (config_seen != config_now) begin
      settle <= '0;
    end else if (settle != 6'(SETTLE_CYCLES)) begin
      settle <= settle + 6'd1;
    end
  end

  assign config_settled = (settle == 6'(SETTLE_CYCLES));

  // Budget, reserve step and band boundaries
  logic signed [CAPW-1:0] live_cap;
  logic signed [16:0]     live_delta;
  logic [8:0]             live_cap_log;
  logic [35:0]            live_cap_clamped;
  logic [NUM_ENGINES-1:0][9:0] live_boundary;
  logic [2:0]             live_band_count;

  always_ff @(posedge clk) begin
    live_cap   <= $signed({2'b00, frame_bytes, 3'b000}) - $signed({5'b00000, rc_overhead});
    live_delta <= $signed({1'b0, worst_mb}) - $signed({1'b0, worst_nores});
  end

  assign live_cap_clamped = live_cap[CAPW-1] ? 36'd0 : live_cap[35:0];

  logic [8:0] live_cap_log_next;

  log2_eighths #(
    .WIDTH     (36),
    .OUT_WIDTH (9)
  ) u_live_cap_log (
    .value     (live_cap_clamped),
    .log_value (live_cap_log_next)
  );

  always_ff @(posedge clk) begin
    live_cap_log <= live_cap_log_next;
  end

  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_boundary
    always_ff @(posedge clk) begin
      live_boundary[k] <= 10'(band_rows) * 10'(k);
    end
  end

  always_comb begin
    live_band_count = 3'd1;
    for (int k = 1; k < NUM_ENGINES; k++) begin
      if ({2'b00, frame_height} > live_boundary[k]) begin
        live_band_count = 3'(k + 1);
      end
    end
  end

  // Sequential multiplier for W x H and WORST_NORES x W x H
  logic [4:0]  multiply_phase;
  logic [31:0] multiplicand;
  logic [7:0]  multiplier;
  logic [31:0] product;
  logic [15:0] area_multiplicand;
  logic [7:0]  area_multiplier;
  logic [15:0] area_product;
  logic [31:0] live_reserve;
  logic [15:0] live_area;
  logic [7:0]  height_for_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_phase <= '0;
      live_reserve   <= '0;
      live_area      <= '0;
    end else begin
      if (multiply_phase == 5'd18) begin
        multiply_phase <= '0;
      end else begin
        multiply_phase <= multiply_phase + 5'd1;
      end
      if (multiply_phase == 5'd18) begin
        live_reserve <= product;
        live_area    <= area_product;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_phase == 5'd0) begin
      multiplicand       <= {16'd0, worst_nores};
      multiplier         <= frame_width;
      product            <= '0;
      height_for_product <= frame_height;
      area_multiplicand  <= {8'd0, frame_width};
      area_multiplier    <= frame_height;
      area_product       <= '0;
    end else if (multiply_phase == 5'd9) begin
      multiplicand <= product;
      multiplier   <= height_for_product;
      product      <= '0;
    end else if (multiply_phase != 5'd18) begin
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
      if (multiply_phase < 5'd9) begin
        if (area_multiplier[0]) begin
          area_product <= area_product + area_multiplicand;
        end
        area_multiplicand <= area_multiplicand << 1;
        area_multiplier   <= area_multiplier >> 1;
      end
    end
  end

  // Headroom at a frame's first answer, B_cap - delta - WORST_NORES x W x H
  logic signed [GW-1:0] live_start_partial;
  logic signed [GW-1:0] live_start;

  always_ff @(posedge clk) begin
    live_start_partial <= GW'(live_cap) - GW'(live_delta);
    live_start         <= live_start_partial - $signed({8'd0, live_reserve});
  end

  // Frame sets

  logic [1:0][1:0]  set_state;
  logic [1:0][31:0] set_total;
  logic [1:0][7:0]  set_total_log;
  logic [1:0][NUM_ENGINES-1:0][7:0] set_band_log;
  logic [1:0][8:0]  set_cap_log;
  logic [1:0][2:0]  set_band_count;
  logic [1:0][31:0] set_frame_bytes;

  logic [7:0]                  total_log_next;
  logic [NUM_ENGINES-1:0][7:0] band_log_next;

  log2_eighths #(
    .WIDTH     (32),
    .OUT_WIDTH (8)
  ) u_total_log (
    .value     (e_total),
    .log_value (total_log_next)
  );

  for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_band_log
    log2_eighths #(
      .WIDTH     (32),
      .OUT_WIDTH (8)
    ) u_band_log (
      .value     (e_band[b]),
      .log_value (band_log_next[b])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (frame_ready_valid && frame_ready_set == 1'(s)) begin
        set_total[s]     <= e_total;
        set_total_log[s] <= total_log_next;
        set_band_log[s]  <= band_log_next;
      end
    end
  end

  // A set becomes ready three cycles after its map is complete, once its
  // initial row quantizer has been computed
  logic [2:0] ready_delay;
  logic [2:0] ready_delay_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[1:0], frame_ready_valid};
    end
  end

  always_ff @(posedge clk) begin
    ready_delay_set <= {ready_delay_set[1:0], frame_ready_set};
  end

  // Budget log per set follows the live registers until the frame starts
  for (genvar s = 0; s < 2; s++) begin : g_set_cap
    always_ff @(posedge clk) begin
      if (set_state[s] == SET_FREE || set_state[s] == SET_READY) begin
        set_cap_log[s] <= live_cap_log;
      end
    end
  end

  // Row quantizer of a frame with no completed row, one per set
  logic [1:0][9:0] initial_difference;
  logic [1:0][9:0] initial_qp;

  for (genvar s = 0; s < 2; s++) begin : g_initial
    always_ff @(posedge clk) begin
      if (set_state[s] != SET_DONE) begin
        initial_difference[s] <= $signed({2'b00, set_total_log[s]}) - $signed({1'b0, set_cap_log[s]});
        initial_qp[s]         <= row_qp(initial_difference[s], qp_ref);
      end
    end
  end

  // Request input

  logic        head_valid;
  logic [15:0] head_data;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        take_request;
  logic        issue;
  logic        request_skid_next;

  assign take_request      = qreq_valid && qreq_ready;
  assign request_skid_next = skid_valid ? !issue : (take_request && head_valid && !issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      qreq_ready <= 1'b0;
    end else begin
      qreq_ready <= !request_skid_next;
      if (skid_valid) begin
        head_valid <= 1'b1;
        skid_valid <= !issue;
      end else if (take_request) begin
        head_valid <= 1'b1;
        skid_valid <= head_valid && !issue;
      end else begin
        head_valid <= head_valid && !issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (issue) begin
        head_data <= skid_data;
      end
    end else if (take_request) begin
      if (head_valid && !issue) begin
        skid_data <= qreq_data;
      end else begin
        head_data <= qreq_data;
      end
    end
  end

  logic [7:0] request_x;
  logic [7:0] request_y;

  assign request_x = head_data[7:0];
  assign request_y = head_data[15:8];

  // Issue and the answer side's frame bookkeeping

  logic        answer_set;
  logic [15:0] answered;
  logic [15:0] frame_area;
  logic [NUM_ENGINES-1:0][9:0] frame_boundary;
  logic signed [CAPW-1:0] frame_cap;
  logic signed [GW-1:0]   frame_start;
  logic signed [16:0]     frame_delta;
  logic [15:0]            frame_worst_mb;
  logic [15:0]            frame_worst_nores;

  logic [1:0]  answer_state;
  logic        frame_first;
  logic        frame_last;
  logic        first_in_flight;
  logic        frame_open;
  logic [NUM_ENGINES-1:0][9:0] issue_boundary;
  logic [NUM_ENGINES-1:0]      at_or_below;
  logic [NUM_ENGINES-1:0]      in_band;
  logic [BW-1:0] request_band;
  logic [NUM_ENGINES-1:0][7:0] reserved;
  logic [NUM_ENGINES-1:0]      reserved_full;
  logic        band_full;
  logic [3:0]  outstanding;
  logic        credit_ok;
  logic [15:0] answered_next;

  assign answer_state = set_state[answer_set];
  assign frame_first  = (answer_state == SET_READY);

  // Boundaries are a cycle old. The live ones are settled before a frame
  // starts and equal the snapshot from then on.
  always_ff @(posedge clk) begin
    if (answer_state == SET_ACTIVE) begin
      issue_boundary <= frame_boundary;
    end else begin
      issue_boundary <= live_boundary;
    end
  end

  // Band of the request from a thermometer of row boundaries
  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_request_band
    assign at_or_below[k] = (k == 0) || ({2'b00, request_y} >= issue_boundary[k]);
  end

  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_in_band
    if (k == NUM_ENGINES - 1) begin : g_top
      assign in_band[k] = at_or_below[k];
    end else begin : g_lower
      assign in_band[k] = at_or_below[k] && !at_or_below[k+1];
    end
  end

  always_comb begin
    request_band = '0;
    for (int k = 0; k < NUM_ENGINES; k++) begin
      request_band = request_band | ({BW{in_band[k]}} & BW'(k));
    end
  end

  assign band_full     = ((in_band & reserved_full) != '0);
  assign credit_ok     = (outstanding != 4'(CREDITS));
  assign frame_open    = (answer_state == SET_ACTIVE)
                      || (frame_first && config_settled && !first_in_flight);
  assign issue         = head_valid && frame_open && !band_full && credit_ok;
  assign answered_next = (frame_first ? 16'd0 : answered) + 16'd1;
  assign frame_last    = (answered_next == (frame_first ? live_area : frame_area));

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_set <= 1'b0;
      answered   <= '0;
    end else if (issue) begin
      if (frame_last) begin
        answer_set <= !answer_set;
        answered   <= '0;
      end else begin
        answered <= answered_next;
      end
    end
  end

  // Snapshot of the configuration at the frame's first answer
  always_ff @(posedge clk) begin
    if (issue && frame_first) begin
      frame_area        <= live_area;
      frame_boundary    <= live_boundary;
      frame_cap         <= live_cap;
      frame_start       <= live_start;
      frame_delta       <= live_delta;
      frame_worst_mb    <= worst_mb;
      frame_worst_nores <= worst_nores;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (issue && frame_first && answer_set == 1'(s)) begin
        set_band_count[s]  <= live_band_count;
        set_frame_bytes[s] <= frame_bytes;
      end
    end
  end

  // Activity map read at bank {set, row mod 8}, word (row div 8) x 15 + column div 16
  logic [7:0] map_word_base;

  assign map_word_base = {request_y[6:3], 4'b0000} - {3'b000, request_y[7:3]};
  assign map_rd_valid  = issue;
  assign map_rd_addr   = {answer_set, request_y[2:0], map_word_base + {4'b0000, request_x[7:4]}};

  // Request pipeline

  logic [6:1]         stage_valid;
  logic [5:1][7:0]    stage_x;
  logic [5:1][BW-1:0] stage_band;
  logic [5:1]         stage_set;
  logic [3:1]         stage_row_start;
  logic [5:1]         stage_first;
  logic               pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (issue || (stage_valid[5:1] != '0)),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_x[1]         <= request_x;
    stage_band[1]      <= request_band;
    stage_set[1]       <= answer_set;
    stage_row_start[1] <= (request_x == 8'd0);
    stage_first[1]     <= issue && frame_first;
    for (int i = 2; i <= 5; i++) begin
      stage_x[i]     <= stage_x[i-1];
      stage_band[i]  <= stage_band[i-1];
      stage_set[i]   <= stage_set[i-1];
      stage_first[i] <= stage_first[i-1] && stage_valid[i-1];
    end
    for (int i = 2; i <= 3; i++) begin
      stage_row_start[i] <= stage_row_start[i-1];
    end
  end

  assign first_in_flight = ((stage_valid[4:1] & stage_first[4:1]) != '0);

  // Stage 3, row quantizer latched per band at the row's first request
  logic signed [9:0]                  background_qp;
  logic                               background_valid;
  logic                               background_set;
  logic                               background_completed;
  logic [NUM_ENGINES-1:0][9:0]        band_row_qp;
  logic [NUM_ENGINES-1:0]             boost_flag;
  logic                               boost_set;
  logic signed [9:0]                  row_start_qp;
  logic signed [9:0]                  selected_row_qp;
  logic signed [9:0]                  stage4_row_qp;
  logic                               stage4_boost;

  assign row_start_qp = (background_valid && background_completed && background_set == stage_set[3])
                      ? background_qp
                      : $signed(initial_qp[stage_set[3]]);
  assign selected_row_qp = stage_row_start[3] ? row_start_qp : $signed(band_row_qp[stage_band[3]]);

  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_row_start[3]) begin
      band_row_qp[stage_band[3]] <= row_start_qp;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage4_row_qp <= selected_row_qp;
    stage4_boost  <= boost_flag[stage_band[3]] && !stage_first[3];
  end

  // Stage 4, class offset and band boost
  logic [3:0]        class_high;
  logic signed [3:0] class_offset;
  logic signed [9:0] stage5_base;
  logic signed [3:0] stage5_offset;

  assign class_high   = map_rd_data[8 * stage_x[4][3:0] + 4 +: 4];
  assign class_offset = offsets[4 * class_high +: 4];

  always_ff @(posedge pipe_clk) begin
    stage5_offset <= class_offset;
    stage5_base   <= stage4_row_qp + (stage4_boost ? $signed({6'd0, boost}) : 10'sd0);
  end

  // Stage 5, sum and no_residual decision
  logic signed [10:0]   stage6_sum;
  logic                 stage6_no_residual;
  logic [7:0]           stage6_x;
  logic signed [GW-1:0] headroom;
  logic signed [GW-1:0] decision_base;
  logic                 decision_residual;
  logic                 decision_switch;
  logic                 decision_set;
  logic signed [16:0]   decision_delta;
  logic [15:0]          decision_worst_mb;
  logic [15:0]          decision_worst_nores;
  logic signed [GW-1:0] credit;
  logic                 credit_set;
  logic signed [GW-1:0] credit_used;
  logic signed [GW-1:0] debit_used;

  // The decision stage takes the frame's settings as its first answer enters
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_set <= 1'b0;
    end else if (stage_valid[4] && stage_first[4]) begin
      decision_set <= stage_set[4];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && stage_first[4]) begin
      decision_delta       <= frame_delta;
      decision_worst_mb    <= frame_worst_mb;
      decision_worst_nores <= frame_worst_nores;
    end
  end

  assign decision_switch   = stage_valid[5] && stage_first[5];
  assign decision_base     = decision_switch ? frame_start : headroom;
  assign decision_residual = !decision_base[GW-1];
  assign credit_used       = (credit_set == decision_set && !decision_switch) ? credit : '0;
  assign debit_used        = (stage_valid[5] && decision_residual) ? GW'(decision_delta) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      headroom <= '0;
    end else begin
      headroom <= decision_base + credit_used - debit_used;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage6_sum         <= 11'(stage5_base) + 11'(stage5_offset);
    stage6_no_residual <= !decision_residual;
    stage6_x           <= stage_x[5];
  end

  // Stage 6, clip
  logic signed [10:0] clipped_low;
  logic [5:0]         answer_qp;
  logic [15:0]        answer_data;

  assign clipped_low = (stage6_sum < $signed({5'd0, qp_min})) ? $signed({5'd0, qp_min}) : stage6_sum;
  assign answer_qp   = (clipped_low > $signed({5'd0, qp_max})) ? qp_max : clipped_low[5:0];
  assign answer_data = {stage6_x, 1'b0, stage6_no_residual, answer_qp};

  // Answer register at the port, FIFO behind it

  logic [FIFO_DEPTH-1:0][15:0] fifo_data;
  logic [2:0]                  fifo_read;
  logic [2:0]                  fifo_write;
  logic [3:0]                  fifo_count;
  logic                        output_free;
  logic                        fifo_pop;
  logic                        fifo_push;
  logic                        answer_taken;

  assign answer_taken = qp_valid && qp_ready;
  assign output_free  = !qp_valid || qp_ready;
  assign fifo_pop     = output_free && (fifo_count != 4'd0);
  assign fifo_push    = stage_valid[6] && !(output_free && fifo_count == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      qp_valid    <= 1'b0;
      fifo_read   <= '0;
      fifo_write  <= '0;
      fifo_count  <= '0;
      outstanding <= '0;
    end else begin
      if (output_free) begin
        qp_valid <= (fifo_count != 4'd0) || stage_valid[6];
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      fifo_count  <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      outstanding <= outstanding + 4'(issue) - 4'(answer_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (fifo_count != 4'd0) begin
        qp_data <= fifo_data[fifo_read];
      end else if (stage_valid[6]) begin
        qp_data <= answer_data;
      end
    end
    if (fifo_push) begin
      fifo_data[fifo_write] <= answer_data;
    end
  end

  // Per-band residual flags and counters

  logic [NUM_ENGINES-1:0][7:0]  filled;
  logic [NUM_ENGINES-1:0][7:0]  head_index;
  logic [NUM_ENGINES-1:0][7:0]  old_flags;
  logic [NUM_ENGINES-1:0]       head_flag;
  logic [NUM_ENGINES-1:0][15:0] covered;
  logic [NUM_ENGINES-1:0][15:0] retired;
  logic [BW-1:0]                retire_band;
  logic                         retire;
  logic                         frame_end_fire;
  logic                         count_set;

  for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_flags
    band_flags #(
      .DEPTH (255)
    ) u_flags (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (stage_valid[5] && stage_band[5] == BW'(b)),
      .push_flag  (decision_residual),
      .head_index (head_index[b]),
      .head_flag  (head_flag[b])
    );
  end

  // One band is served at a time, and the pointer moves on when it has
  // nothing left to retire
  logic retire_pending;

  assign retire_pending = (covered[retire_band] != retired[retire_band]) && (filled[retire_band] != 8'd0);
  assign retire         = retire_pending && !frame_end_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_band <= '0;
    end else if (!retire_pending) begin
      if (retire_band == BW'(NUM_ENGINES - 1)) begin
        retire_band <= '0;
      end else begin
        retire_band <= retire_band + BW'(1);
      end
    end
  end

  // Retired flag turns into a credit of its reserve one cycle later
  logic retire_valid;
  logic retire_flag;
  logic retire_credit;
  logic retire_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retire_flag   <= head_flag[retire_band];
    retire_credit <= (old_flags[retire_band] == 8'd0) && !decision_switch;
    retire_set    <= decision_set;
  end

  for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_band_counters
    logic       issue_here;
    logic       push_here;
    logic       retire_here;
    logic [7:0] dropped;
    logic [7:0] filled_next;

    assign issue_here  = issue && request_band == BW'(b);
    assign push_here   = stage_valid[5] && stage_band[5] == BW'(b);
    assign retire_here = retire && retire_band == BW'(b);

    // A frame's unretired flags are dropped when it ends
    assign dropped = !frame_end_fire ? 8'd0
                   : (decision_switch || decision_set == count_set) ? filled[b]
                   : old_flags[b];

    assign filled_next = filled[b] + 8'(push_here) - 8'(retire_here) - dropped;

    logic [7:0] reserved_next;

    assign reserved_next = reserved[b] + 8'(issue_here) - 8'(retire_here) - dropped;

    always_ff @(posedge clk) begin
      if (rst) begin
        filled[b]        <= '0;
        head_index[b]    <= 8'hFF;
        reserved[b]      <= '0;
        reserved_full[b] <= 1'b0;
        old_flags[b]     <= '0;
      end else begin
        filled[b]        <= filled_next;
        head_index[b]    <= filled_next - 8'd1;
        reserved[b]      <= reserved_next;
        reserved_full[b] <= (reserved_next == 8'hFF);
        if (frame_end_fire) begin
          old_flags[b] <= '0;
        end else if (decision_switch) begin
          old_flags[b] <= filled[b] - 8'(retire_here);
        end else if (retire_here && old_flags[b] != 8'd0) begin
          old_flags[b] <= old_flags[b] - 8'd1;
        end
      end
    end
  end

  // Engine counts

  // Counted bits and covered macroblocks are taken straight from the report
  logic [NUM_ENGINES-1:0][31:0] counted;
  logic                         count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((cnt_valid != '0) || frame_end_fire),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int b = 0; b < NUM_ENGINES; b++) begin
      if (rst || frame_end_fire) begin
        counted[b] <= '0;
        covered[b] <= '0;
      end else if (cnt_valid[b]) begin
        counted[b] <= cnt_bits[b];
        covered[b] <= cnt_mbs[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_ENGINES; b++) begin
      if (rst || frame_end_fire) begin
        retired[b] <= '0;
      end else if (retire && retire_band == BW'(b)) begin
        retired[b] <= retired[b] + 16'd1;
      end
    end
  end

  // Sum over the bands. Its growth is charged to the headroom on the same
  // edge as the reserves that the count releases, so the check never runs
  // ahead of the bits.
  logic [35:0] count_total;
  logic [35:0] count_total_seen;
  logic [35:0] count_sum;

  always_comb begin
    count_sum = '0;
    for (int b = 0; b < NUM_ENGINES; b++) begin
      count_sum = count_sum + 36'(counted[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_end_fire) begin
      count_total      <= '0;
      count_total_seen <= '0;
    end else begin
      count_total      <= count_sum;
      count_total_seen <= count_total;
    end
  end

  // Band boost once L(counted) + L(E_total) > L(B_cap) + L(E_band), one band
  // a cycle
  logic [BW-1:0] boost_band;
  logic [7:0]    boost_log_next;
  logic          boost_valid;
  logic [BW-1:0] boost_check_band;
  logic [7:0]    boost_log;
  logic          boost_nonzero;

  log2_eighths #(
    .WIDTH     (32),
    .OUT_WIDTH (8)
  ) u_count_log (
    .value     (counted[boost_band]),
    .log_value (boost_log_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      boost_band  <= '0;
      boost_valid <= 1'b0;
    end else begin
      boost_valid <= !frame_end_fire;
      if (boost_band == BW'(NUM_ENGINES - 1)) begin
        boost_band <= '0;
      end else begin
        boost_band <= boost_band + BW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    boost_check_band <= boost_band;
    boost_log        <= boost_log_next;
    boost_nonzero    <= (counted[boost_band] != 32'd0);
  end

  logic [8:0] boost_left;
  logic [9:0] boost_right;
  logic       boost_over;

  assign boost_left  = {1'b0, boost_log} + {1'b0, set_total_log[count_set]};
  assign boost_right = {1'b0, set_cap_log[count_set]} + {2'b00, set_band_log[count_set][boost_check_band]};
  assign boost_over  = boost_valid && boost_nonzero && ({1'b0, boost_left} > boost_right)
                    && count_set == boost_set;

  // Boost flags belong to the frame at stage 3 and clear at its first answer
  always_ff @(posedge clk) begin
    if (rst) begin
      boost_flag <= '0;
      boost_set  <= 1'b0;
    end else if (stage_valid[3] && stage_first[3]) begin
      boost_flag <= '0;
      boost_set  <= stage_set[3];
    end else if (boost_over) begin
      boost_flag[boost_check_band] <= 1'b1;
    end
  end

  // Credits to the headroom, tagged with the frame set they belong to
  logic                 count_credit_ok;
  logic signed [GW-1:0] flag_credit;

  assign count_credit_ok = (count_set == decision_set);
  assign flag_credit     = (retire_valid && retire_credit && retire_set == decision_set)
                         ? $signed({{(GW-16){1'b0}}, retire_flag ? decision_worst_mb : decision_worst_nores})
                         : '0;

  always_ff @(posedge clk) begin
    if (count_credit_ok) begin
      credit <= flag_credit + $signed({4'd0, count_total_seen}) - $signed({4'd0, count_total});
    end else begin
      credit <= flag_credit;
    end
    credit_set <= decision_set;
  end

  // Row completion

  // Two row ends per band may wait
  logic [NUM_ENGINES-1:0][1:0]       row_queue_valid;
  logic [NUM_ENGINES-1:0][1:0][7:0]  row_queue_row;
  logic [NUM_ENGINES-1:0][1:0][31:0] row_queue_bits;
  logic [NUM_ENGINES-1:0][31:0]      row_base;
  logic [BW-1:0]                     row_band;
  logic                              row_take;

  assign row_take = row_queue_valid[row_band][0];

  for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_row_queue
    logic push_row;
    logic pop_row;

    assign push_row = cnt_valid[b] && cnt_row_end[b];
    assign pop_row  = row_take && row_band == BW'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        row_queue_valid[b] <= '0;
      end else begin
        case ({push_row, pop_row})
          2'b10: row_queue_valid[b] <= {row_queue_valid[b][0], 1'b1};
          2'b01: row_queue_valid[b] <= {1'b0, row_queue_valid[b][1]};
          default: row_queue_valid[b] <= row_queue_valid[b];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (pop_row) begin
        row_queue_row[b][0]  <= push_row && !row_queue_valid[b][1] ? cnt_row[b] : row_queue_row[b][1];
        row_queue_bits[b][0] <= push_row && !row_queue_valid[b][1] ? cnt_bits[b] : row_queue_bits[b][1];
      end else if (push_row && !row_queue_valid[b][0]) begin
        row_queue_row[b][0]  <= cnt_row[b];
        row_queue_bits[b][0] <= cnt_bits[b];
      end
      if (push_row && (pop_row ? row_queue_valid[b][1] : row_queue_valid[b][0])) begin
        row_queue_row[b][1]  <= cnt_row[b];
        row_queue_bits[b][1] <= cnt_bits[b];
      end
    end

    a_row_queue : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(push_row && row_queue_valid[b][1] && !pop_row));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_band <= '0;
    end else if (row_band == BW'(NUM_ENGINES - 1)) begin
      row_band <= '0;
    end else begin
      row_band <= row_band + BW'(1);
    end
  end

  // The band's row bits are the growth of its count since its last row end
  logic        complete_valid;
  logic [7:0]  complete_row;
  logic [31:0] complete_bits;
  logic        complete_set;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_ENGINES; b++) begin
      if (rst || frame_end_fire) begin
        row_base[b] <= '0;
      end else if (row_take && row_band == BW'(b)) begin
        row_base[b] <= row_queue_bits[b][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= row_take;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      complete_row  <= row_queue_row[row_band][0];
      complete_bits <= row_queue_bits[row_band][0] - row_base[row_band];
      complete_set  <= count_set;
    end
  end

  // Estimate read and count write go out together, and the estimate is back
  // three cycles on
  logic [3:1]        track_valid;
  logic [3:1]        track_half;
  logic [3:1]        track_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[2:1], complete_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_half[1] <= complete_row[0];
    track_set[1]  <= complete_set;
    for (int i = 2; i <= 3; i++) begin
      track_half[i] <= track_half[i-1];
      track_set[i]  <= track_set[i-1];
    end
  end

  // Row estimate memory, two rows a word, set in the top address bit

  logic        estimate_ce;
  logic        estimate_we;
  logic [7:0]  estimate_addr;
  logic [63:0] estimate_wdata;
  logic [63:0] estimate_rdata;
  logic [31:0] estimate_value;

  logic        held_valid;
  logic [31:0] held_value;
  logic [7:1]  held_row;
  logic        held_set;
  logic        flush_pending;
  logic        lone_flush;
  logic        estimate_take;

  // An even row waits for its odd partner, and is written alone when the
  // next row is even again or its frame is complete
  assign lone_flush    = !complete_valid && held_valid
                      && (flush_pending || (est_wr_valid && !est_wr_row[0]));
  assign est_wr_ready  = !complete_valid && !flush_pending && !(held_valid && !est_wr_row[0]);
  assign estimate_take = est_wr_valid && est_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (lone_flush) begin
        held_valid <= 1'b0;
      end else if (estimate_take) begin
        held_valid <= !est_wr_row[0];
      end
      if (lone_flush) begin
        flush_pending <= 1'b0;
      end else if (frame_ready_valid && held_valid) begin
        flush_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_take && !est_wr_row[0]) begin
      held_value <= est_wr_value;
      held_row   <= est_wr_row[7:1];
      held_set   <= est_wr_set;
    end
  end

  logic        pair_match;

  assign pair_match = held_valid && held_set == est_wr_set && held_row == est_wr_row[7:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_ce <= 1'b0;
      estimate_we <= 1'b0;
    end else begin
      estimate_ce <= complete_valid || lone_flush || (estimate_take && est_wr_row[0]);
      estimate_we <= !complete_valid && (lone_flush || (estimate_take && est_wr_row[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (complete_valid) begin
      estimate_addr <= {complete_set, complete_row[7:1]};
    end else if (lone_flush) begin
      estimate_addr  <= {held_set, held_row};
      estimate_wdata <= {32'd0, held_value};
    end else begin
      estimate_addr  <= {est_wr_set, est_wr_row[7:1]};
      estimate_wdata <= {est_wr_value, pair_match ? held_value : 32'd0};
    end
  end

  sram_256x64 u_estimate_ram (
    .clk   (clk),
    .ce    (estimate_ce),
    .we    (estimate_we),
    .addr  (estimate_addr),
    .wdata (estimate_wdata),
    .rdata (estimate_rdata)
  );

  always_ff @(posedge clk) begin
    if (track_valid[2]) begin
      estimate_value <= track_half[2] ? estimate_rdata[63:32] : estimate_rdata[31:0];
    end
  end

  // Row count memory (ROW_BITS), one row a word, update before read

  logic        count_ce;
  logic        count_we;
  logic [7:0]  count_addr;
  logic [31:0] count_wdata;
  logic [63:0] count_rdata;
  logic [2:1]  row_read_valid;

  assign rb_rd_ready = !complete_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_ce       <= 1'b0;
      count_we       <= 1'b0;
      row_read_valid <= '0;
      rb_rsp_valid   <= 1'b0;
    end else begin
      count_ce       <= complete_valid || rb_rd_valid;
      count_we       <= complete_valid;
      row_read_valid <= {row_read_valid[1], rb_rd_valid && !complete_valid};
      rb_rsp_valid   <= row_read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (complete_valid) begin
      count_addr  <= complete_row;
      count_wdata <= complete_bits;
    end else begin
      count_addr <= rb_rd_row;
    end
  end

  sram_256x64 u_count_ram (
    .clk   (clk),
    .ce    (count_ce),
    .we    (count_we),
    .addr  (count_addr),
    .wdata ({32'd0, count_wdata}),
    .rdata (count_rdata)
  );

  always_ff @(posedge clk) begin
    if (row_read_valid[2]) begin
      rb_rsp_data <= count_rdata[31:0];
    end
  end

  logic unused_inputs;

  assign unused_inputs = &{1'b0, count_rdata[63:32]};

  // Completed rows and the background row quantizer

  // Bits count at once and the estimate when it is read, so the two sums
  // disagree for three cycles at most
  logic [31:0] estimate_done;
  logic [35:0] bits_done;
  logic        completed;
  logic        estimate_here;
  logic        bits_here;

  assign estimate_here = track_valid[3] && track_set[3] == answer_set
                      && set_state[answer_set] == SET_ACTIVE;
  assign bits_here     = complete_valid && complete_set == answer_set
                      && set_state[answer_set] == SET_ACTIVE;

  always_ff @(posedge clk) begin
    if (rst || (issue && frame_first)) begin
      estimate_done <= '0;
      bits_done     <= '0;
      completed     <= 1'b0;
    end else begin
      if (estimate_here) begin
        estimate_done <= estimate_done + estimate_value;
        completed     <= 1'b1;
      end
      if (bits_here) begin
        bits_done <= bits_done + 36'(complete_bits);
      end
    end
  end

  // E_left = max(1, E_total - E_done), B_left = max(1, B_cap - bits_done)
  logic signed [32:0]     estimate_left_wide;
  logic signed [CAPW-1:0] budget_left_wide;
  logic [31:0]            estimate_left;
  logic [35:0]            budget_left;
  logic [3:1]             background_stage_valid;
  logic [3:1]             background_stage_set;
  logic [3:1]             background_stage_completed;

  assign estimate_left_wide = $signed({1'b0, set_total[answer_set]}) - $signed({1'b0, estimate_done});
  assign budget_left_wide   = frame_cap - $signed({1'b0, bits_done});

  always_ff @(posedge clk) begin
    estimate_left <= estimate_left_wide[32] ? 32'd0 : estimate_left_wide[31:0];
    budget_left   <= budget_left_wide[CAPW-1] ? 36'd0 : budget_left_wide[35:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      background_stage_valid <= '0;
      background_valid       <= 1'b0;
    end else begin
      background_stage_valid <= {background_stage_valid[2:1], set_state[answer_set] == SET_ACTIVE};
      background_valid       <= background_stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    background_stage_set       <= {background_stage_set[2:1], answer_set};
    background_stage_completed <= {background_stage_completed[2:1], completed};
    background_set             <= background_stage_set[3];
    background_completed       <= background_stage_completed[3];
  end

  logic [7:0] estimate_left_log;
  logic [8:0] budget_left_log;
  logic [7:0] estimate_log;
  logic [8:0] budget_log;
  logic signed [9:0] background_difference;

  log2_eighths #(
    .WIDTH     (32),
    .OUT_WIDTH (8)
  ) u_estimate_log (
    .value     (estimate_left),
    .log_value (estimate_left_log)
  );

  log2_eighths #(
    .WIDTH     (36),
    .OUT_WIDTH (9)
  ) u_budget_log (
    .value     (budget_left),
    .log_value (budget_left_log)
  );

  always_ff @(posedge clk) begin
    estimate_log          <= estimate_left_log;
    budget_log            <= budget_left_log;
    background_difference <= $signed({2'b00, estimate_log}) - $signed({1'b0, budget_log});
    background_qp         <= row_qp(background_difference, qp_ref);
  end

  // Frame end

  logic [2:0]             count_band_count;
  logic [31:0]            count_frame_bytes;
  logic [NUM_ENGINES-1:0] count_active;
  logic [BW-1:0]          count_last;
  logic                   count_started;

  // The coded frame uses its own snapshot once answered, the live values before
  assign count_started     = (set_state[count_set] == SET_ACTIVE) || (set_state[count_set] == SET_DONE);
  assign count_band_count  = count_started ? set_band_count[count_set] : live_band_count;
  assign count_frame_bytes = count_started ? set_frame_bytes[count_set] : frame_bytes;

  for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_active
    assign count_active[b] = (3'(b) < count_band_count);
  end

  assign count_last = BW'(count_band_count - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      band_count   <= 3'd1;
      band_active  <= '0;
      is_last_band <= '0;
    end else begin
      band_count   <= count_band_count;
      band_active  <= count_active;
      for (int b = 0; b < NUM_ENGINES; b++) begin
        is_last_band[b] <= (count_last == BW'(b));
      end
    end
  end

  // Done reports are summed one band a cycle
  logic [NUM_ENGINES-1:0]       done_seen;
  logic [NUM_ENGINES-1:0]       done_added;
  logic [NUM_ENGINES-1:0][31:0] done_value;
  logic [BW-1:0]                done_band;
  logic [31:0]                  frame_total;
  logic                         done_add;
  logic                         padding;
  logic                         pad_seen;
  logic                         count_idle;

  assign done_add = done_seen[done_band] && !done_added[done_band];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_ENGINES; b++) begin
      if (done_valid[b]) begin
        done_value[b] <= done_bytes[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen  <= '0;
      done_added <= '0;
      done_band  <= '0;
    end else begin
      if (done_band == BW'(NUM_ENGINES - 1)) begin
        done_band <= '0;
      end else begin
        done_band <= done_band + BW'(1);
      end
      if (frame_end_fire) begin
        done_seen  <= '0;
        done_added <= '0;
      end else begin
        done_seen <= done_seen | done_valid;
        if (done_add) begin
          done_added[done_band] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_end_fire) begin
      frame_total <= '0;
    end else if (done_add) begin
      frame_total <= frame_total + done_value[done_band];
    end
  end

  // Pad once every active band is in, then end the frame when the last band
  // has staged its padding and every count of the frame has been taken in
  assign count_idle = (row_queue_valid == '0) && !complete_valid && (track_valid == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      padding  <= 1'b0;
      pad_go   <= 1'b0;
      pad_seen <= 1'b0;
    end else begin
      pad_go <= 1'b0;
      if (frame_end_fire) begin
        padding  <= 1'b0;
        pad_seen <= 1'b0;
      end else if (!padding && ((done_added | ~count_active) == '1) && !done_add) begin
        padding <= 1'b1;
        pad_go  <= 1'b1;
      end else if (padding && pad_done[count_last]) begin
        pad_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!padding && ((done_added | ~count_active) == '1) && !done_add) begin
      pad_total <= frame_total;
    end
  end

  assign frame_end_fire = pad_seen && count_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end        <= 1'b0;
      set_free_valid   <= 1'b0;
      err_overrun      <= 1'b0;
      frames_coded     <= '0;
      last_frame_bytes <= '0;
      count_set        <= 1'b0;
    end else begin
      frame_end      <= frame_end_fire;
      set_free_valid <= frame_end_fire;
      err_overrun    <= frame_end_fire && (frame_total > count_frame_bytes);
      if (frame_end_fire) begin
        frames_coded     <= frames_coded + 16'd1;
        last_frame_bytes <= frame_total;
        count_set        <= !count_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end_fire) begin
      set_free_set <= count_set;
    end
  end

  // Set state

  always_ff @(posedge clk) begin
    if (rst) begin
      set_state <= {SET_FREE, SET_FREE};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (frame_end_fire && count_set == 1'(s)) begin
          set_state[s] <= SET_FREE;
        end else if (issue && answer_set == 1'(s) && frame_last) begin
          set_state[s] <= SET_DONE;
        end else if (issue && answer_set == 1'(s) && frame_first) begin
          set_state[s] <= SET_ACTIVE;
        end else if (ready_delay[2] && ready_delay_set[2] == 1'(s) && set_state[s] == SET_FREE) begin
          set_state[s] <= SET_READY;
        end
      end
    end
  end

  // Checks

  a_fifo_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(fifo_push && fifo_count == 4'(FIFO_DEPTH)));

  a_map_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(stage_valid[4] && !map_rd_data_valid));

endmodule
