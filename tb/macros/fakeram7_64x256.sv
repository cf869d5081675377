// Simulation model of the fakeram7_64x256 macro

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // A read returns the old word, also in a write cycle. After a cycle
  // without ce_in the read data is unknown, as in the kit's other models,
  // so that a reader relying on a held output fails in four-state runs.
  // An unknown address or write enable spoils the whole array, as there.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int i = 0; i < 64; i++) begin
          memory[i] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
