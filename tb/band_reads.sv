// Checks that a read past the end of a band array is never used

// Band sums
module band_reads_cplx_pass #(
  parameter int NUM_ENGINES = 4,
  parameter int BAND_WIDTH  = 2
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  sum_valid,
  input logic [BAND_WIDTH-1:0] sum_band
);

  a_e_band : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(sum_band) >= NUM_ENGINES |-> !sum_valid)
    else $error("read past the end used: e_band[sum_band] in cplx_pass");

endmodule

// Answer pipeline, flag retirement, boost, row completion and frame end
module band_reads_rate_ctrl #(
  parameter int NUM_ENGINES = 4,
  parameter int BW          = 2
) (
  input logic                        clk,
  input logic                        rst,

  input logic                        stage3_valid,
  input logic                        stage3_row_start,
  input logic                        stage3_first,
  input logic [BW-1:0]               stage3_band,

  input logic [BW-1:0]               retire_band,
  input logic                        retire_valid,
  input logic                        flag_credited,
  input logic [NUM_ENGINES-1:0][7:0] head_index,

  input logic [BW-1:0]               boost_band,
  input logic [BW-1:0]               boost_check_band,
  input logic                        boost_over,

  input logic [BW-1:0]               row_band,
  input logic                        row_take,
  input logic                        complete_valid,

  input logic [BW-1:0]               done_band,
  input logic                        done_add,
  input logic [BW-1:0]               count_last,
  input logic                        padding
);

  // Stage 3
  a_band_row_qp : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(stage3_band) >= NUM_ENGINES |-> !(stage3_valid && !stage3_row_start))
    else $error("read past the end used: band_row_qp[stage_band[3]] in rate_ctrl");

  a_boost_flag : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(stage3_band) >= NUM_ENGINES |-> !(stage3_valid && !stage3_first))
    else $error("read past the end used: boost_flag[stage_band[3]] in rate_ctrl");

  // Flag retirement. The pending test steers the pointer itself, so that
  // pointer must stay inside the array.
  a_retire_pending : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(retire_band) < NUM_ENGINES)
    else $error("read past the end used: covered, retired, filled[retire_band] in rate_ctrl");

  a_head_flag : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(retire_band) >= NUM_ENGINES |=> !flag_credited)
    else $error("read past the end used: head_flag[retire_band] in rate_ctrl");

  a_old_flags : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(retire_band) >= NUM_ENGINES |=> !retire_valid)
    else $error("read past the end used: old_flags[retire_band] in rate_ctrl");

  // An empty band has head_index 255, one past the last flag
  for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_band
    a_flags : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      head_index[b] == 8'hFF && retire_band == BW'(b) |=> !flag_credited)
      else $error("read past the end used: flags[head_index] in band_flags of band %0d", b);
  end

  // Boost
  a_counted : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(boost_band) >= NUM_ENGINES |=> !boost_over)
    else $error("read past the end used: counted[boost_band] in rate_ctrl");

  a_set_band_log : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(boost_check_band) >= NUM_ENGINES |-> !boost_over)
    else $error("read past the end used: set_band_log[count_set][boost_check_band] in rate_ctrl");

  // Row completion. The queue's valid bit is the value read, so the pointer
  // must stay inside the array.
  a_row_queue_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(row_band) < NUM_ENGINES)
    else $error("read past the end used: row_queue_valid[row_band] in rate_ctrl");

  a_row_queue_row : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(row_band) >= NUM_ENGINES |-> !row_take)
    else $error("read past the end used: row_queue_row[row_band] in rate_ctrl");

  a_row_queue_bits : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(row_band) >= NUM_ENGINES |=> !complete_valid)
    else $error("read past the end used: row_queue_bits, row_base[row_band] in rate_ctrl");

  // Frame end. The done test steers the sum and the padding start.
  a_done_seen : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(done_band) < NUM_ENGINES)
    else $error("read past the end used: done_seen, done_added[done_band] in rate_ctrl");

  a_done_value : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(done_band) >= NUM_ENGINES |-> !done_add)
    else $error("read past the end used: done_value[done_band] in rate_ctrl");

  a_pad_done : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(count_last) >= NUM_ENGINES |-> !padding)
    else $error("read past the end used: pad_done[count_last] in rate_ctrl");

endmodule

// Input FIFO head load
module band_reads_input_fifo #(
  parameter int SLOTS = 7
) (
  input logic       clk,
  input logic       rst,
  input logic [2:0] read_index,
  input logic       slot_to_head
);

  a_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(read_index) >= SLOTS |-> !slot_to_head)
    else $error("read past the end used: slot[read_index] in engine_input_fifo");

endmodule

// rem_intra_pred_mode bins
module band_reads_binarizer (
  input logic       clk,
  input logic       rst,
  input logic       rem_mode_bin,
  input logic [1:0] rem_mode_index,
  input logic       emitting
);

  a_word_rem_mode : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    rem_mode_bin && rem_mode_index == 2'd3 |-> !emitting)
    else $error("read past the end used: word_rem_mode[step - 1] in binarizer");

endmodule

// Context cache read of the bin that enters the bin stage
module band_reads_arith_coder #(
  parameter int CONTEXTS = 460
) (
  input logic       clk,
  input logic       rst,
  input logic [8:0] head_context,
  input logic       context_load
);

  a_states : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(head_context) >= CONTEXTS |-> !context_load)
    else $error("read past the end used: states[read_index] in context_cache");

endmodule

bind cplx_pass band_reads_cplx_pass #(
  .NUM_ENGINES (NUM_ENGINES),
  .BAND_WIDTH  (BAND_WIDTH)
) u_band_reads (
  .clk       (clk),
  .rst       (rst),
  .sum_valid (sum_valid),
  .sum_band  (sum_band)
);

bind rate_ctrl band_reads_rate_ctrl #(
  .NUM_ENGINES (NUM_ENGINES),
  .BW          (BW)
) u_band_reads (
  .clk              (clk),
  .rst              (rst),
  .stage3_valid     (stage_valid[3]),
  .stage3_row_start (stage_row_start[3]),
  .stage3_first     (stage_first[3]),
  .stage3_band      (stage_band[3]),
  .retire_band      (retire_band),
  .retire_valid     (retire_valid),
  .flag_credited    (retire_valid && retire_credit && retire_set == decision_set),
  .head_index       (head_index),
  .boost_band       (boost_band),
  .boost_check_band (boost_check_band),
  .boost_over       (boost_over),
  .row_band         (row_band),
  .row_take         (row_take),
  .complete_valid   (complete_valid),
  .done_band        (done_band),
  .done_add         (done_add),
  .count_last       (count_last),
  .padding          (padding)
);

bind engine_input_fifo band_reads_input_fifo #(
  .SLOTS (SLOTS)
) u_band_reads (
  .clk          (clk),
  .rst          (rst),
  .read_index   (read_index),
  .slot_to_head (head_enable && from_slot)
);

bind binarizer band_reads_binarizer u_band_reads (
  .clk            (clk),
  .rst            (rst),
  .rem_mode_bin   (state == ST_PRED_MODE && step != 6'd0),
  .rem_mode_index (step[1:0] - 2'd1),
  .emitting       (emitting)
);

bind arith_coder band_reads_arith_coder u_band_reads (
  .clk          (clk),
  .rst          (rst),
  .head_context (head_context),
  .context_load (bin_load && queue_valid[0] && head_kind == KIND_CONTEXT)
);
