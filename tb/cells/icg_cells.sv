// Clock gate cells of the kit for local Verilator runs, whose reading of the
// kit's own models leaves the timing-check delayed nets undriven.
// Sign-off brings its own kit models and does not read this file.

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
