// Complexity pass turning pre-analysis records into activity classes and row estimates
//
// Records arrive in raster order. Each record's class goes into a 16-slot word
// that is written to the activity map when the word or the row is complete,
// and its estimate is summed into the row, band and frame totals. Frame f is
// stored in set f mod 2, and a frame may start only once its set has been
// freed by the rate controller. A record at an unexpected position is flagged
// and stored at the expected one.

module cplx_pass #(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pa_valid,
  input  logic [63:0]  pa_data,
  output logic         pa_ready,

  input  logic [7:0]   frame_width,
  input  logic [7:0]   frame_height,
  input  logic [7:0]   band_rows,
  input  logic [3:0]   act_shift,

  output logic         map_wr_valid,
  output logic [11:0]  map_wr_addr,
  output logic [127:0] map_wr_data,

  output logic         est_wr_valid,
  output logic         est_wr_set,
  output logic [7:0]   est_wr_row,
  output logic [31:0]  est_wr_value,
  input  logic         est_wr_ready,

  output logic                        frame_ready_valid,
  output logic                        frame_ready_set,
  output logic [31:0]                 e_total,
  output logic [NUM_ENGINES-1:0][31:0] e_band,

  input  logic         set_free_valid,
  input  logic         set_free_set,

  output logic [15:0]  frames_analysed,
  output logic         err_pa_order
);

  localparam int BAND_WIDTH = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  // Input register and skid entry, without the reserved bits
  logic        head_valid;
  logic [47:0] head_data;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        take_input;
  logic        pop;

  assign take_input = pa_valid && pa_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      head_valid <= 1'b1;
      skid_valid <= !pop;
    end else if (take_input) begin
      head_valid <= 1'b1;
      skid_valid <= head_valid && !pop;
    end else begin
      head_valid <= head_valid && !pop;
    end
  end

  // Plain enables here, because a clock gate on registers fed straight from
  // the port lets some simulators see the port's next value at the edge
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (pop) begin
        head_data <= skid_data;
      end
    end else if (take_input) begin
      if (head_valid && !pop) begin
        skid_data <= pa_data[47:0];
      end else begin
        head_data <= pa_data[47:0];
      end
    end
  end

  logic [15:0] record_activity;
  logic [15:0] record_estimate;
  logic [7:0]  record_x;
  logic [7:0]  record_y;

  assign record_activity = head_data[15:0];
  assign record_estimate = head_data[31:16];
  assign record_x        = head_data[39:32];
  assign record_y        = head_data[47:40];

  logic unused_reserved;

  assign unused_reserved = &{1'b0, pa_data[63:48]};

  // Frame state. Idle waits for a frame's first record, and closing waits
  // for the last row's sums before frame_ready.
  logic       frame_active;
  logic       closing;
  logic       current_set;
  logic [1:0] occupied;
  logic [7:0] width;
  logic [7:0] height;
  logic [7:0] rows_per_band;
  logic [7:0] position_x;
  logic [7:0] position_y;
  logic [7:0] row_in_band;
  logic [BAND_WIDTH-1:0] band;

  logic [7:0] use_width;
  logic [7:0] use_height;
  logic [7:0] column;
  logic [7:0] row;
  logic       row_end;
  logic       frame_last;
  logic       word_end;
  logic       start_blocked;
  logic       estimate_free;
  logic       can_take;

  assign use_width  = frame_active ? width : frame_width;
  assign use_height = frame_active ? height : frame_height;
  assign column     = frame_active ? position_x : 8'd0;
  assign row        = frame_active ? position_y : 8'd0;
  assign row_end    = (column == use_width - 8'd1);
  assign frame_last = row_end && (row == use_height - 8'd1);
  assign word_end   = row_end || (column[3:0] == 4'hF);

  assign start_blocked = !frame_active && (closing || occupied[current_set]);

  // A row end waits until the previous estimate has been taken. The rate
  // controller's ready is left out of this path to keep its logic short.
  assign estimate_free = !est_wr_valid;
  assign can_take      = !start_blocked && (!row_end || estimate_free);
  assign pop           = head_valid && can_take;

  // Frame position of the records as they are taken in, so that ready is
  // already low when the next record would start a frame in an occupied set
  logic       accept_started;
  logic       accept_set;
  logic [7:0] accept_width;
  logic [7:0] accept_height;
  logic [7:0] accept_x;
  logic [7:0] accept_y;
  logic [7:0] accept_use_width;
  logic [7:0] accept_use_height;
  logic [7:0] accept_column;
  logic [7:0] accept_row;
  logic       accept_row_end;
  logic       accept_last;

  assign accept_use_width  = accept_started ? accept_width : frame_width;
  assign accept_use_height = accept_started ? accept_height : frame_height;
  assign accept_column     = accept_started ? accept_x : 8'd0;
  assign accept_row        = accept_started ? accept_y : 8'd0;
  assign accept_row_end    = (accept_column == accept_use_width - 8'd1);
  assign accept_last       = accept_row_end && (accept_row == accept_use_height - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_started <= 1'b0;
      accept_set     <= 1'b0;
      accept_x       <= '0;
      accept_y       <= '0;
    end else if (take_input) begin
      accept_started <= !accept_last;
      if (accept_last) begin
        accept_set <= !accept_set;
      end
      if (accept_row_end) begin
        accept_x <= '0;
        accept_y <= accept_row + 8'd1;
      end else begin
        accept_x <= accept_column + 8'd1;
        accept_y <= accept_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_input && !accept_started) begin
      accept_width  <= frame_width;
      accept_height <= frame_height;
    end
  end

  logic [1:0] occupied_next;
  logic       skid_next;
  logic       blocked_after_take;
  logic       blocked_without_take;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (pop && !frame_active && current_set == 1'(s)) begin
        occupied_next[s] = 1'b1;
      end else if (set_free_valid && set_free_set == 1'(s)) begin
        occupied_next[s] = 1'b0;
      end else begin
        occupied_next[s] = occupied[s];
      end
    end
  end

  assign skid_next            = skid_valid ? !pop : (take_input && head_valid && !pop);
  assign blocked_after_take   = accept_last && occupied_next[!accept_set];
  assign blocked_without_take = !accept_started && occupied_next[accept_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      pa_ready <= 1'b0;
    end else begin
      pa_ready <= !skid_next && !(take_input ? blocked_after_take : blocked_without_take);
    end
  end

  // Position and band tracking
  logic [7:0]            use_rows;
  logic [7:0]            row_in_band_now;
  logic [BAND_WIDTH-1:0] band_now;
  logic                  band_end;

  assign use_rows        = frame_active ? rows_per_band : band_rows;
  assign row_in_band_now = frame_active ? row_in_band : 8'd0;
  assign band_now        = frame_active ? band : '0;
  assign band_end        = (row_in_band_now == use_rows - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      position_x   <= '0;
      position_y   <= '0;
      row_in_band  <= '0;
      band         <= '0;
    end else if (pop) begin
      frame_active <= !frame_last;
      if (row_end) begin
        position_x <= '0;
        position_y <= row + 8'd1;
      end else begin
        position_x <= column + 8'd1;
        position_y <= row;
      end
      if (!row_end) begin
        row_in_band <= row_in_band_now;
        band        <= band_now;
      end else if (!band_end) begin
        row_in_band <= row_in_band_now + 8'd1;
        band        <= band_now;
      end else begin
        row_in_band <= '0;
        if (band_now != BAND_WIDTH'(NUM_ENGINES - 1)) begin
          band <= band_now + BAND_WIDTH'(1);
        end else begin
          band <= band_now;
        end
      end
    end
  end

  // The first record of a frame samples the frame size
  always_ff @(posedge clk) begin
    if (rst) begin
      width         <= '0;
      height        <= '0;
      rows_per_band <= '0;
    end else if (pop && !frame_active) begin
      width         <= frame_width;
      height        <= frame_height;
      rows_per_band <= band_rows;
    end
  end

  // Order check against the expected position
  always_ff @(posedge clk) begin
    if (rst) begin
      err_pa_order <= 1'b0;
    end else begin
      err_pa_order <= pop && (record_x != column || record_y != row);
    end
  end

  // Activity class
  logic [15:0] shifted_activity;
  logic [7:0]  activity_class;

  assign shifted_activity = record_activity >> act_shift;
  assign activity_class   = (shifted_activity[15:8] != 8'd0) ? 8'hFF : shifted_activity[7:0];

  // Class word, written when the word or the row is complete
  logic       word_clk;
  logic [7:0] word_base;
  logic [7:0] word_index;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (word_clk)
  );

  // Slots past the row end of a partial word are written as zero
  for (genvar i = 0; i < 16; i++) begin : g_slot
    always_ff @(posedge word_clk) begin
      if (column[3:0] == 4'(i)) begin
        map_wr_data[8*i +: 8] <= activity_class;
      end else if (column[3:0] == 4'd0) begin
        map_wr_data[8*i +: 8] <= 8'd0;
      end
    end
  end

  // Word (row div 8) x 15 + column div 16
  assign word_base  = {row[6:3], 4'b0000} - {3'b000, row[7:3]};
  assign word_index = word_base + {4'b0000, column[7:4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      map_wr_valid <= 1'b0;
    end else begin
      map_wr_valid <= pop && word_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && word_end) begin
      map_wr_addr <= {current_set, row[2:0], word_index};
    end
  end

  // Row sum and its write to the row estimate memory
  logic [31:0] row_sum;
  logic [31:0] row_sum_next;

  assign row_sum_next = ((column == 8'd0) ? 32'd0 : row_sum) + 32'(record_estimate);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_sum <= '0;
    end else if (pop) begin
      row_sum <= row_sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_wr_valid <= 1'b0;
    end else if (pop && row_end) begin
      est_wr_valid <= 1'b1;
    end else if (est_wr_ready) begin
      est_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && row_end) begin
      est_wr_set   <= current_set;
      est_wr_row   <= row;
      est_wr_value <= row_sum_next;
    end
  end

  // Band and frame sums, one row behind
  logic                  sum_valid;
  logic                  sum_frame_first;
  logic                  sum_band_first;
  logic                  sum_last;
  logic [BAND_WIDTH-1:0] sum_band;
  logic                  sum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= pop && row_end;
      sum_last  <= pop && frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && row_end) begin
      sum_frame_first <= (row == 8'd0);
      sum_band_first  <= (row_in_band_now == 8'd0);
      sum_band        <= band_now;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      e_total <= '0;
    end else if (sum_frame_first) begin
      e_total <= est_wr_value;
    end else begin
      e_total <= e_total + est_wr_value;
    end
  end

  logic [31:0] band_sum_next;

  assign band_sum_next = (sum_band_first ? 32'd0 : e_band[sum_band]) + est_wr_value;

  for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_band_sum
    always_ff @(posedge sum_clk) begin
      if (rst) begin
        e_band[b] <= '0;
      end else if (sum_band == BAND_WIDTH'(b)) begin
        e_band[b] <= band_sum_next;
      end else if (sum_frame_first) begin
        e_band[b] <= '0;
      end
    end
  end

  // Frame completion once the last row's estimate has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      closing           <= 1'b0;
      frame_ready_valid <= 1'b0;
      current_set       <= 1'b0;
      frames_analysed   <= '0;
    end else begin
      frame_ready_valid <= 1'b0;
      if (pop && frame_last) begin
        closing <= 1'b1;
      end else if (closing && !sum_valid && !sum_last && !est_wr_valid) begin
        closing           <= 1'b0;
        frame_ready_valid <= 1'b1;
        current_set       <= !current_set;
        frames_analysed   <= frames_analysed + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closing && !sum_valid && !sum_last && !est_wr_valid) begin
      frame_ready_set <= current_set;
    end
  end

  // Set occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  a_start_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(pop && !frame_active && occupied[current_set]));

  a_taken_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(take_input && !accept_started && occupied[accept_set]));

endmodule
