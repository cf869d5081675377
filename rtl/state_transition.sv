// Context state update after one bin, ITU-T H.264, Table 9-45 and clause 9.3.4.2

module state_transition (
  input  logic [6:0] state,
  input  logic       lps,
  output logic [6:0] next_state
);

  // state is {valMPS, pStateIdx}
  logic [5:0] index;
  logic       mps;
  logic [5:0] after_lps;
  logic [5:0] after_mps;

  assign index = state[5:0];
  assign mps = state[6];

  always_comb begin
    case (index)
      6'd0:  after_lps = 6'd0;
      6'd1:  after_lps = 6'd0;
      6'd2:  after_lps = 6'd1;
      6'd3:  after_lps = 6'd2;
      6'd4:  after_lps = 6'd2;
      6'd5:  after_lps = 6'd4;
      6'd6:  after_lps = 6'd4;
      6'd7:  after_lps = 6'd5;
      6'd8:  after_lps = 6'd6;
      6'd9:  after_lps = 6'd7;
      6'd10: after_lps = 6'd8;
      6'd11: after_lps = 6'd9;
      6'd12: after_lps = 6'd9;
      6'd13: after_lps = 6'd11;
      6'd14: after_lps = 6'd11;
      6'd15: after_lps = 6'd12;
      6'd16: after_lps = 6'd13;
      6'd17: after_lps = 6'd13;
      6'd18: after_lps = 6'd15;
      6'd19: after_lps = 6'd15;
      6'd20: after_lps = 6'd16;
      6'd21: after_lps = 6'd16;
      6'd22: after_lps = 6'd18;
      6'd23: after_lps = 6'd18;
      6'd24: after_lps = 6'd19;
      6'd25: after_lps = 6'd19;
      6'd26: after_lps = 6'd21;
      6'd27: after_lps = 6'd21;
      6'd28: after_lps = 6'd22;
      6'd29: after_lps = 6'd22;
      6'd30: after_lps = 6'd23;
      6'd31: after_lps = 6'd24;
      6'd32: after_lps = 6'd24;
      6'd33: after_lps = 6'd25;
      6'd34: after_lps = 6'd26;
      6'd35: after_lps = 6'd26;
      6'd36: after_lps = 6'd27;
      6'd37: after_lps = 6'd27;
      6'd38: after_lps = 6'd28;
      6'd39: after_lps = 6'd29;
      6'd40: after_lps = 6'd29;
      6'd41: after_lps = 6'd30;
      6'd42: after_lps = 6'd30;
      6'd43: after_lps = 6'd30;
      6'd44: after_lps = 6'd31;
      6'd45: after_lps = 6'd32;
      6'd46: after_lps = 6'd32;
      6'd47: after_lps = 6'd33;
      6'd48: after_lps = 6'd33;
      6'd49: after_lps = 6'd33;
      6'd50: after_lps = 6'd34;
      6'd51: after_lps = 6'd34;
      6'd52: after_lps = 6'd35;
      6'd53: after_lps = 6'd35;
      6'd54: after_lps = 6'd35;
      6'd55: after_lps = 6'd36;
      6'd56: after_lps = 6'd36;
      6'd57: after_lps = 6'd36;
      6'd58: after_lps = 6'd37;
      6'd59: after_lps = 6'd37;
      6'd60: after_lps = 6'd37;
      6'd61: after_lps = 6'd38;
      6'd62: after_lps = 6'd38;
      default: after_lps = 6'd63;
    endcase
  end

  // transIdxMPS saturates at 62; 63 only belongs to the terminating bin
  always_comb begin
    if (index >= 6'd62) begin
      after_mps = index;
    end else begin
      after_mps = index + 6'd1;
    end
  end

  always_comb begin
    if (lps) begin
      next_state = {mps ^ (index == 6'd0), after_lps};
    end else begin
      next_state = {mps, after_mps};
    end
  end

endmodule
