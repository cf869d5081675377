// CABAC engine of one slice band: input FIFO, binarizer, bin buffer, coder, packer
//
// Words from the demux wait in an eight-word FIFO, the binarizer turns them
// into bin entries, the bin buffer carries up to 2048 entries to the
// arithmetic coder, and the bit packer stages the band's NAL unit for the
// arbiter. The engine also owns the context table: the coder's reads at
// slice start go first, and a register access from the ring waits in a
// register until the coder leaves the table free.

module cabac_engine #(
  parameter int NUM_ENGINES  = 4,
  parameter int ENGINE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,

  input  logic [7:0]   frame_width,
  input  logic [7:0]   frame_height,
  input  logic [7:0]   band_rows,
  input  logic [31:0]  frame_bytes,
  input  logic         is_last_band,
  // An engine without a band simply receives no words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         band_active,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         ctx_req_valid,
  input  logic         ctx_req_write,
  input  logic [6:0]   ctx_req_addr,
  input  logic [63:0]  ctx_req_wdata,
  output logic         ctx_req_ready,
  output logic         ctx_rsp_valid,
  output logic [63:0]  ctx_rsp_data,

  output logic         cnt_valid,
  output logic [15:0]  cnt_mbs,
  output logic [31:0]  cnt_bits,
  output logic         cnt_row_end,
  output logic [7:0]   cnt_row,

  output logic         done_valid,
  output logic [31:0]  done_bytes,
  input  logic         pad_go,
  input  logic [31:0]  pad_total,
  output logic         pad_done,
  input  logic         frame_end,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [3:0]   out_bytes,
  input  logic         out_ready,

  output logic         busy,
  output logic         err_se_kind
);

  // Band rows: first row and last row (inclusive)
  logic [9:0] band_start;
  logic [9:0] band_limit;
  logic [7:0] first_row;
  logic [7:0] last_row;

  assign band_start = 10'(ENGINE_INDEX) * {2'd0, band_rows};
  assign band_limit = band_start + {2'd0, band_rows};

  always_ff @(posedge clk) begin
    first_row <= band_start[7:0];
    last_row  <= (band_limit > {2'd0, frame_height}) ? frame_height - 8'd1 : band_limit[7:0] - 8'd1;
  end

  // Input FIFO
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_ready;
  logic         fifo_busy;

  engine_input_fifo u_input_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (word_valid),
    .out_data  (word_data),
    .out_ready (word_ready),
    .busy      (fifo_busy)
  );

  // Binarizer
  logic        bin_valid;
  logic [15:0] bin_data;
  logic        bin_ready;
  logic        binarizer_busy;

  binarizer u_binarizer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .frame_width (frame_width),
    .first_row   (first_row),
    .last_row    (last_row),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .bin_ready   (bin_ready),
    .frame_end   (frame_end),
    .busy        (binarizer_busy),
    .err_se_kind (err_se_kind)
  );

  // Bin buffer
  logic        coder_bin_valid;
  logic [15:0] coder_bin_data;
  logic        coder_bin_ready;
  logic        buffer_busy;

  bin_buffer u_bin_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (bin_valid),
    .in_data   (bin_data),
    .in_ready  (bin_ready),
    .out_valid (coder_bin_valid),
    .out_data  (coder_bin_data),
    .out_ready (coder_bin_ready),
    .busy      (buffer_busy)
  );

  // Arithmetic coder
  logic        table_read_request;
  logic [6:0]  table_read_addr;
  logic [63:0] table_rdata;
  logic        pack_valid;
  logic [31:0] pack_data;
  logic        pack_ready;
  logic        coder_busy;

  arith_coder u_arith_coder (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bin_valid   (coder_bin_valid),
    .bin_data    (coder_bin_data),
    .bin_ready   (coder_bin_ready),
    .tbl_rd_req  (table_read_request),
    .tbl_rd_addr (table_read_addr),
    .tbl_rd_gnt  (table_read_request),
    .tbl_rd_data (table_rdata),
    .pk_valid    (pack_valid),
    .pk_data     (pack_data),
    .pk_ready    (pack_ready),
    .busy        (coder_busy)
  );

  // Bit packer
  logic packer_busy;

  bit_packer u_bit_packer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pk_valid     (pack_valid),
    .pk_data      (pack_data),
    .pk_ready     (pack_ready),
    .frame_width  (frame_width),
    .first_row    (first_row),
    .frame_bytes  (frame_bytes),
    .is_last_band (is_last_band),
    .cnt_valid    (cnt_valid),
    .cnt_mbs      (cnt_mbs),
    .cnt_bits     (cnt_bits),
    .cnt_row_end  (cnt_row_end),
    .cnt_row      (cnt_row),
    .done_valid   (done_valid),
    .done_bytes   (done_bytes),
    .pad_go       (pad_go),
    .pad_total    (pad_total),
    .pad_done     (pad_done),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_bytes    (out_bytes),
    .out_ready    (out_ready),
    .busy         (packer_busy)
  );

  // Context table. The coder's read is granted in the cycle it is asked
  // for and its data come straight from the macro in the next cycle, so
  // the table's address is a select between the coder's address register
  // and the ring register here.
  logic        ring_pending;
  logic        ring_write;
  logic [6:0]  ring_addr;
  logic [63:0] ring_wdata;
  logic        ring_serve;
  logic        ring_read_done;
  logic        ring_accept;

  assign ring_accept = ctx_req_valid && !ring_pending;
  assign ring_serve  = ring_pending && !table_read_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_pending   <= 1'b0;
      ring_read_done <= 1'b0;
      ctx_rsp_valid  <= 1'b0;
    end else begin
      if (ring_accept) begin
        ring_pending <= 1'b1;
      end else if (ring_serve) begin
        ring_pending <= 1'b0;
      end
      ring_read_done <= ring_serve && !ring_write;
      ctx_rsp_valid  <= ring_read_done;
    end
  end

  logic ring_request_clk;
  logic ring_response_clk;

  clock_gate u_gate_ring_request (
    .clk         (clk),
    .enable      (ring_accept),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (ring_request_clk)
  );

  always_ff @(posedge ring_request_clk) begin
    ring_write <= ctx_req_write;
    ring_addr  <= ctx_req_addr;
    ring_wdata <= ctx_req_wdata;
  end

  clock_gate u_gate_ring_response (
    .clk         (clk),
    .enable      (ring_read_done),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (ring_response_clk)
  );

  always_ff @(posedge ring_response_clk) begin
    ctx_rsp_data <= table_rdata;
  end

  sram_128x64 u_context_table (
    .clk   (clk),
    .ce    (table_read_request || ring_pending),
    .we    (ring_serve && ring_write),
    .addr  (table_read_request ? table_read_addr : ring_addr),
    .wdata (ring_wdata),
    .rdata (table_rdata)
  );

  assign ctx_req_ready = !ring_pending;

  assign busy = fifo_busy || binarizer_busy || buffer_busy || coder_busy || packer_busy;

  // Parameter sanity
  assert property (@(posedge clk) ENGINE_INDEX < NUM_ENGINES);

endmodule
