// Activity map of 16 banks of 128-bit class words, with one write and one read port
//
// Banks 0 to 7 hold one frame set and 8 to 15 the other. A write reaches its
// bank through one register stage, with the address and enables registered
// beside each bank and the data once per set of eight banks. A read goes
// through a request register and the bank registers, and the word comes back
// through a bank select into one data register, so every bank has the same
// read latency whatever its distance.

module act_map (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [11:0]  wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic [11:0]  rd_addr,
  output logic         rd_data_valid,
  output logic [127:0] rd_data
);

  // Request register, bank register, SRAM, data register
  localparam int ACT_READ_LATENCY = 4;

  localparam int BANKS = 16;

  // Read valid through the request register, bank register, SRAM and data
  // register
  logic [ACT_READ_LATENCY-1:0] read_track;
  logic                        read_valid;
  logic                        sram_stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_track <= '0;
    end else begin
      read_track <= {read_track[ACT_READ_LATENCY-2:0], rd_valid};
    end
  end

  assign read_valid       = read_track[0];
  assign sram_stage_valid = read_track[ACT_READ_LATENCY-2];
  assign rd_data_valid    = read_track[ACT_READ_LATENCY-1];

  // Read request register
  logic [3:0] read_bank;
  logic [7:0] read_word;

  always_ff @(posedge clk) begin
    read_bank <= rd_addr[11:8];
    read_word <= rd_addr[7:0];
  end

  // Per-bank address and enables
  logic [BANKS-1:0]      bank_ce;
  logic [BANKS-1:0]      bank_we;
  logic [BANKS-1:0][7:0] bank_addr;
  logic [BANKS-1:0]      bank_read;
  logic [BANKS-1:0]      bank_write;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank_select
    assign bank_read[i]  = read_valid && (read_bank == 4'(i));
    assign bank_write[i] = wr_valid && (wr_addr[11:8] == 4'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_read | bank_write;
      bank_we <= bank_write;
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_bank_address
    always_ff @(posedge clk) begin
      if (bank_write[i]) begin
        bank_addr[i] <= wr_addr[7:0];
      end else begin
        bank_addr[i] <= read_word;
      end
    end
  end

  // Write data, one register per frame set
  logic [1:0]        set_write;
  logic [1:0]        set_data_clk;
  logic [1:0][127:0] set_data;

  assign set_write[0] = wr_valid && !wr_addr[11];
  assign set_write[1] = wr_valid && wr_addr[11];

  for (genvar s = 0; s < 2; s++) begin : g_set_data
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (set_write[s]),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (set_data_clk[s])
    );

    always_ff @(posedge set_data_clk[s]) begin
      set_data[s] <= wr_data;
    end
  end

  // Banks
  logic [BANKS-1:0][127:0] bank_rdata;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[i]),
      .we    (bank_we[i]),
      .addr  (bank_addr[i]),
      .wdata (set_data[i / 8]),
      .rdata (bank_rdata[i])
    );
  end

  // Bank select follows the read through the bank register and the SRAM
  logic [3:0] bank_stage_bank;
  logic [3:0] sram_stage_bank;

  always_ff @(posedge clk) begin
    bank_stage_bank <= read_bank;
    sram_stage_bank <= bank_stage_bank;
  end

  // Data register after the bank select
  logic         data_clk;
  logic [127:0] selected;

  assign selected = bank_rdata[sram_stage_bank];

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sram_stage_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= selected;
  end

  // A write and a read never meet on one bank, since they use different sets
  a_no_bank_collision : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (bank_read & bank_write) == '0);

endmodule
