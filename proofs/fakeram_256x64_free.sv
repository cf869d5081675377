// 256 x 64 SRAM macro whose read data is free in every cycle

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  (* anyseq *) logic [63:0] any_data;

  assign rd_out = any_data;

endmodule
