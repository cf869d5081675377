// Scan shift through the stitched netlist: drives every chain from its own clock and prints scan_out
`timescale 1ns/1ps

module scan_shift_tb;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] core_word = '0;
  logic [15:0] ring_word = '0;
  logic [15:0] ring_chains;

  logic        pa_ready;
  logic        qreq_ready;
  logic        qp_valid;
  logic [15:0] qp_data;
  logic        se_ready;
  logic        bs_valid;
  logic [2:0]  bs_band;
  logic [127:0] bs_data;
  logic        bs_last;
  logic [3:0]  bs_bytes;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  assign scan_in = (core_word & ~ring_chains) | (ring_word & ring_chains);

  anglesite_cabac dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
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
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Settings
  int    core_cycles;
  int    ring_cycles;
  real   core_half_ns;
  real   ring_half_ns;
  string core_file;
  string ring_file;
  logic [15:0] core_pattern [];
  logic [15:0] ring_pattern [];
  bit    core_done = 1'b0;
  bit    ring_done = 1'b0;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("ring_cycles=%d", ring_cycles)
        || !$value$plusargs("core_half_ns=%f", core_half_ns)
        || !$value$plusargs("ring_half_ns=%f", ring_half_ns)
        || !$value$plusargs("ring_chains=%h", ring_chains)
        || !$value$plusargs("core_pattern=%s", core_file)
        || !$value$plusargs("ring_pattern=%s", ring_file)) begin
      $fatal(1, "SCAN missing plusargs");
    end
    core_pattern = new[core_cycles];
    ring_pattern = new[ring_cycles];
    $readmemb(core_file, core_pattern);
    $readmemb(ring_file, ring_pattern);
  end

  // Shift in the core domain
  // Each cycle drives one pattern bit per chain, clocks once, and prints the outputs at the falling edge.
  initial begin
    #1;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      core_word = core_pattern[cycle];
      #(core_half_ns) core_clk = 1'b1;
      #(core_half_ns) core_clk = 1'b0;
      $display("SCAN core %0d %b", cycle + 1, scan_out);
    end
    core_done = 1'b1;
  end

  // Shift in the ring domain
  // The ring clock runs at another period and phase, so the two domains never shift in step.
  initial begin
    #(1 + ring_half_ns / 3);
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      ring_word = ring_pattern[cycle];
      #(ring_half_ns) ring_clk = 1'b1;
      #(ring_half_ns) ring_clk = 1'b0;
      $display("SCAN ring %0d %b", cycle + 1, scan_out);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $display("SCAN DONE");
    $finish;
  end

endmodule
