// Integrated clock gate, opened by the local reset as well as the enable

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // The reset opens the gate so that a synchronous reset reaches every
  // register behind it, even in a group that is idle.
  logic open_request;

  assign open_request = enable | reset;

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
