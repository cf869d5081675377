// Flip-flop context cache: {valMPS, pStateIdx} of ctxIdx 0 to 10 and 60 to 459
//
// The cache is addressed by ctxIdx, and the unused indices 11 to 59 hold no
// registers. One clock gate serves each group of 16 contexts. A group opens
// for the bin write of one of its contexts or for the slice-start
// initialisation, which writes the four contexts of one table word a cycle.

module context_cache (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [8:0]      read_index,
  output logic [6:0]      read_state,
  input  logic            write_enable,
  input  logic [8:0]      write_index,
  input  logic [6:0]      write_state,
  input  logic            init_enable,
  input  logic [6:0]      init_word,
  input  logic [3:0][6:0] init_states
);

  localparam int CONTEXTS = 460;
  localparam int GROUPS = 29;

  logic [6:0] states [CONTEXTS];
  logic [3:0][6:0] write_data;

  // A header entry carries other fields in the index bits and may point past
  // the last context. It reads 0 there, so that no undefined value is staged.
  assign read_state = (read_index < 9'(CONTEXTS)) ? states[read_index] : 7'd0;

  // Context 4w + j takes slot j of the initial states
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_data[j] = init_enable ? init_states[j] : write_state;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    if (group == 0 || group >= 3) begin : g_used
      logic group_enable;
      logic gated_clk;

      assign group_enable = (write_enable && write_index[8:4] == 5'(group)) || (init_enable && init_word[6:2] == 5'(group));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (gated_clk)
      );

      for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        localparam int INDEX = 16 * group + slot;

        if (INDEX <= 10 || (INDEX >= 60 && INDEX < CONTEXTS)) begin : g_context
          logic [6:0] state;

          always_ff @(posedge gated_clk) begin
            if ((init_enable && init_word == 7'(INDEX / 4)) || (write_enable && write_index == 9'(INDEX))) begin
              state <= write_data[INDEX % 4];
            end
          end

          assign states[INDEX] = state;
        end else if (INDEX < CONTEXTS) begin : g_unused
          assign states[INDEX] = 7'd0;
        end
      end
    end else begin : g_unused_group
      for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        assign states[16 * group + slot] = 7'd0;
      end
    end
  end

endmodule
