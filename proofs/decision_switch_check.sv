// Mutant 101: decision_switch without stage_valid[5], against the expression it replaced

module decision_switch_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       head_valid,
  input  logic [6:1] stage_valid,
  input  logic [5:1] stage_first,
  input  logic       decision_switch
);

  // Three reset edges, then functional mode. The block's reset lasts far longer.
  logic [1:0] reset_history = 2'd0;
  logic       reset_done = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (reset_history == 2'b11 && rst) begin
      reset_done <= 1'b1;
    end
  end

  always @(*) begin
    if (!reset_done) begin
      assume (rst);
    end else begin
      assume (!rst && !scan_en);
    end
  end

  // The design carries the mutant. The original expression is typed here, and the mutation step
  // fails unless the RTL still holds it, so the two cannot drift apart.
  always @(*) begin
    if (reset_done) begin
      assert (decision_switch == (stage_valid[5] && stage_first[5]));
    end
  end

  // Strengthening invariants
  always @(*) begin
    if (reset_done) begin
      assert ((stage_first & ~stage_valid[5:1]) == 5'd0);
    end
    if (reset_history[0]) begin
      assert (!head_valid && stage_valid == 6'd0);
    end
    if (reset_history == 2'b11) begin
      assert (stage_first == 5'd0);
    end
  end

endmodule

bind rate_ctrl decision_switch_check u_decision_switch_check (.*);
