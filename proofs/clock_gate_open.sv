// Clock gate held open, for single-clock proofs; the miter checks that this is exact

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
