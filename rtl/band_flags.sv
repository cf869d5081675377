// Residual flags of one band's answers not yet retired, newest in bit 0

module band_flags #(
  parameter int DEPTH = 255
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic                     push_flag,

  input  logic [$clog2(DEPTH)-1:0] head_index,
  output logic                     head_flag
);

  // Every push shifts the whole register, so it sits behind one gate and the
  // oldest flag is read at the fill level minus one
  logic             shift_clk;
  logic [DEPTH-1:0] flags;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (shift_clk)
  );

  // Odd stages hold the flag inverted, so that each stage takes the inverted
  // output of the one before and the chain needs no inverters
  always_ff @(posedge shift_clk) begin
    flags <= {~flags[DEPTH-2:0], push_flag};
  end

  // An empty band points one past the last flag. It reads 0 there, so that
  // no undefined value is loaded into the retire register.
  assign head_flag = (head_index < DEPTH) ? flags[head_index] ^ head_index[0] : 1'b0;

endmodule
