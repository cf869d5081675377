// Simulation model of the fakeram7_128x64 macro

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // A read returns the old word, also in a write cycle. After a cycle
  // without ce_in the read data is unknown, as in the kit's other models,
  // so that a reader relying on a held output fails in four-state runs.
  // An unknown address or write enable spoils the whole array, as there.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int i = 0; i < 128; i++) begin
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
