// Four-state reset check: both resets at their minimum length from an unknown start, then idle ports
`timescale 1ns/1fs

module reset_check_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real RING_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 44;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_LEAVE_EDGE = 5;
  localparam int  RING_LEAVE_EDGE = 3;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         pa_ready;
  logic         qreq_ready;
  logic         qp_valid;
  logic [15:0]  qp_data;
  logic         se_ready;
  logic         bs_valid;
  logic [2:0]   bs_band;
  logic [127:0] bs_data;
  logic         bs_last;
  logic [3:0]   bs_bytes;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  anglesite_cabac dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pa_valid       (1'b0),
    .pa_data        (64'd0),
    .pa_ready       (pa_ready),
    .qreq_valid     (1'b0),
    .qreq_data      (16'd0),
    .qreq_ready     (qreq_ready),
    .qp_valid       (qp_valid),
    .qp_data        (qp_data),
    .qp_ready       (1'b1),
    .se_valid       (1'b0),
    .se_band        (3'd0),
    .se_data        (256'd0),
    .se_ready       (se_ready),
    .bs_valid       (bs_valid),
    .bs_band        (bs_band),
    .bs_data        (bs_data),
    .bs_last        (bs_last),
    .bs_bytes       (bs_bytes),
    .bs_ready       (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int  core_cycles;
  int  ring_cycles;
  bit  core_done = 1'b0;
  bit  ring_done = 1'b0;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles)) begin
      $fatal(1, "RESET missing plusargs");
    end
  end

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Core domain
  // Both pins are low from power-up and rise at a falling edge, so each pulse spans exactly its minimum
  // number of rising edges.
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("RESET core pin high at %0.3f ns", $realtime);
    repeat (CORE_LEAVE_EDGE) @(posedge core_clk);
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(negedge core_clk);
      $display("RESET core %0d %b%b%b%b%b%b %b %b",
               cycle, pa_ready, qreq_ready, qp_valid, se_ready, bs_valid, bs_last,
               $isunknown(qp_data), $isunknown({bs_band, bs_data, bs_bytes}));
    end
    core_done = 1'b1;
  end

  // Ring domain
  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("RESET ring pin high at %0.3f ns", $realtime);
    repeat (RING_LEAVE_EDGE) @(posedge ring_clk);
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      @(negedge ring_clk);
      $display("RESET ring %0d %b %b", cycle, ring_out_valid, $isunknown(ring_out_data));
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $display("RESET DONE");
    $finish;
  end

endmodule
