// Base-2 logarithm in eighths, L(x) = 8k + the three bits below the leading one

module log2_eighths #(
  parameter int WIDTH     = 32,
  parameter int OUT_WIDTH = 8
) (
  input  logic [WIDTH-1:0]     value,
  output logic [OUT_WIDTH-1:0] log_value
);

  localparam int INDEX_WIDTH = $clog2(WIDTH);

  // One-hot leading one from an OR of all higher bits, so that the position
  // and the fraction are AND-OR trees rather than a priority chain
  logic [WIDTH-1:0] higher;
  logic [WIDTH-1:0] leading_one;

  always_comb begin
    higher[WIDTH-1] = 1'b0;
    for (int i = WIDTH - 2; i >= 0; i--) begin
      higher[i] = higher[i+1] | value[i+1];
    end
  end

  assign leading_one = value & ~higher;

  // Zero gives 0, the same as one, so callers need no max(1, x) of their own
  logic [INDEX_WIDTH-1:0] leading;
  logic [2:0]             fraction;
  logic [WIDTH+2:0]       padded;

  // Three zero bits below bit 0 cover the fraction of values under 8
  assign padded = {value, 3'b000};

  always_comb begin
    leading  = '0;
    fraction = '0;
    for (int i = 0; i < WIDTH; i++) begin
      leading  = leading | ({INDEX_WIDTH{leading_one[i]}} & INDEX_WIDTH'(i));
      fraction = fraction | ({3{leading_one[i]}} & padded[i +: 3]);
    end
  end

  assign log_value = OUT_WIDTH'({leading, fraction});

endmodule
