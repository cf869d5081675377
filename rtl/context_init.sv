// Initial context states from one context table word, ITU-T H.264, clause 9.3.1.1
//
// Each table word holds four (m, n) pairs. The word lands in a register as it
// leaves the SRAM, the four products m * Clip3(0, 51, SliceQPY) are formed in
// the next stage, and the last stage adds n, clips preCtxState to 1..126 and
// splits it into pStateIdx and valMPS. Three cycles from table data to states.

module context_init (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            start,
  input  logic [5:0]      slice_qp,
  input  logic            word_valid,
  input  logic [6:0]      word_index,
  input  logic [63:0]     word_data,
  output logic            state_valid,
  output logic [6:0]      state_index,
  output logic [3:0][6:0] states
);

  logic            table_valid;
  logic [6:0]      table_index;
  logic [63:0]     table_word;
  logic            product_valid;
  logic [6:0]      product_index;
  logic [3:0][13:0] products;
  logic [3:0][7:0] offsets;
  logic [5:0]      qp_clipped;
  logic [3:0][13:0] next_products;
  logic [3:0][6:0] next_states;
  logic            gated_clk;

  // Pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      product_valid <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      table_valid <= word_valid;
      product_valid <= table_valid;
      state_valid <= product_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (word_valid | table_valid | product_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (gated_clk)
  );

  // Clip3(0, 51, SliceQPY), held for the whole initialisation
  always_ff @(posedge clk) begin
    if (start) begin
      qp_clipped <= (slice_qp > 6'd51) ? 6'd51 : slice_qp;
    end
  end

  // Products
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      next_products[j] = $signed(table_word[16*j+7 -: 8]) * $signed({1'b0, qp_clipped});
    end
  end

  // preCtxState, clipped, then split
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [10:0] pre_state;
      pre_state = 11'($signed(products[j]) >>> 4) + 11'($signed(offsets[j]));
      if (pre_state < 11'sd1) begin
        pre_state = 11'sd1;
      end else if (pre_state > 11'sd126) begin
        pre_state = 11'sd126;
      end
      if (pre_state <= 11'sd63) begin
        next_states[j] = {1'b0, 6'(11'sd63 - pre_state)};
      end else begin
        next_states[j] = {1'b1, 6'(pre_state - 11'sd64)};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      table_word <= word_data;
      table_index <= word_index;
    end
    if (table_valid) begin
      products <= next_products;
      product_index <= table_index;
      for (int j = 0; j < 4; j++) begin
        offsets[j] <= table_word[16*j+15 -: 8];
      end
    end
    if (product_valid) begin
      states <= next_states;
      state_index <= product_index;
    end
  end

endmodule
