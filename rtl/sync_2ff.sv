// Two-flop synchronizer for a level that crosses from another clock domain

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The stages have no reset. The source is a level that the other side
  // holds stable, and a reset would only delay the first correct value.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
