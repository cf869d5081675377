// Reset synchronizer from an active-low pin to a synchronous active-low reset

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges of the pin are synchronized, because every register behind
  // this uses a synchronous reset (the kit's scan flops have no
  // asynchronous one). The output follows the pin after two clock edges, and
  // the stages hold no reset of their own.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan must control the reset, so the pin drives it in test mode.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
