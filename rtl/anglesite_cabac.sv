// Anglesite-CABAC top, with the reset distribution and the wiring of every unit.
// Each reset pin is synchronized in its own domain. The core reset then
// passes one shared stage and one register per unit, so that its tree fans
// out by region. The ring reset drives the ring node directly.

module anglesite_cabac #(
  parameter int NUM_ENGINES = 3,
  parameter int NODE_ID = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         pa_valid,
  input  logic [63:0]  pa_data,
  output logic         pa_ready,

  input  logic         qreq_valid,
  input  logic [15:0]  qreq_data,
  output logic         qreq_ready,
  output logic         qp_valid,
  output logic [15:0]  qp_data,
  input  logic         qp_ready,

  input  logic         se_valid,
  input  logic [2:0]   se_band,
  input  logic [255:0] se_data,
  output logic         se_ready,

  output logic         bs_valid,
  output logic [2:0]   bs_band,
  output logic [127:0] bs_data,
  output logic         bs_last,
  output logic [3:0]   bs_bytes,
  input  logic         bs_ready,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  // The chains are stitched into the netlist after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Core reset
  logic core_rst_n_synced;
  logic core_reset_trunk;
  logic core_rst_state;
  logic rst_se_demux;
  logic rst_cplx_pass;
  logic rst_act_map;
  logic rst_rate_ctrl;
  logic rst_reg_file;
  logic rst_bs_arbiter;
  logic [NUM_ENGINES-1:0] rst_engine;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_synced)
  );

  always_ff @(posedge core_clk) begin
    core_reset_trunk <= ~core_rst_n_synced;
  end

  // One register per unit. With the synchronizer and the trunk, the units
  // enter and leave reset at the fifth core_clk edge after the pin changes.
  always_ff @(posedge core_clk) begin
    rst_se_demux <= core_reset_trunk;
    rst_cplx_pass <= core_reset_trunk;
    rst_act_map <= core_reset_trunk;
    rst_rate_ctrl <= core_reset_trunk;
    rst_reg_file <= core_reset_trunk;
    rst_bs_arbiter <= core_reset_trunk;
    rst_engine <= {NUM_ENGINES{core_reset_trunk}};
    core_rst_state <= core_reset_trunk;
  end

  // Ring reset
  logic ring_rst_n_synced;
  logic ring_rst;

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_synced)
  );

  assign ring_rst = ~ring_rst_n_synced;

  // Configuration
  logic [7:0]  frame_width;
  logic [7:0]  frame_height;
  logic [7:0]  band_rows;
  logic [31:0] frame_bytes;
  logic [5:0]  qp_ref;
  logic [5:0]  qp_min;
  logic [5:0]  qp_max;
  logic [3:0]  boost;
  logic [31:0] rc_overhead;
  logic [15:0] worst_mb;
  logic [15:0] worst_nores;
  logic [3:0]  act_shift;
  logic [63:0] offsets;

  // Frame control
  logic [2:0]             band_count;
  logic [NUM_ENGINES-1:0] is_last_band;
  logic [NUM_ENGINES-1:0] band_active;
  logic                   frame_end;
  logic                   pad_go;
  logic [31:0]            pad_total;

  // Syntax element words to the engines
  logic [NUM_ENGINES-1:0] eng_in_valid;
  logic [255:0]           eng_in_data;
  logic [NUM_ENGINES-1:0] eng_in_ready;

  // Activity map and row estimates
  logic                   map_wr_valid;
  logic [11:0]            map_wr_addr;
  logic [127:0]           map_wr_data;
  logic                   map_rd_valid;
  logic [11:0]            map_rd_addr;
  logic                   map_rd_data_valid;
  logic [127:0]           map_rd_data;
  logic                   est_wr_valid;
  logic                   est_wr_set;
  logic [7:0]             est_wr_row;
  logic [31:0]            est_wr_value;
  logic                   est_wr_ready;
  logic                   frame_ready_valid;
  logic                   frame_ready_set;
  logic [31:0]            e_total;
  logic [NUM_ENGINES-1:0][31:0] e_band;
  logic                   set_free_valid;
  logic                   set_free_set;

  // Engine reports
  logic [NUM_ENGINES-1:0]       cnt_valid;
  logic [NUM_ENGINES-1:0][15:0] cnt_mbs;
  logic [NUM_ENGINES-1:0][31:0] cnt_bits;
  logic [NUM_ENGINES-1:0]       cnt_row_end;
  logic [NUM_ENGINES-1:0][7:0]  cnt_row;
  logic [NUM_ENGINES-1:0]       done_valid;
  logic [NUM_ENGINES-1:0][31:0] done_bytes;
  logic [NUM_ENGINES-1:0]       pad_done;
  logic [NUM_ENGINES-1:0]       busy;
  logic [NUM_ENGINES-1:0]       err_se_kind;

  // Engine output beats
  logic [NUM_ENGINES-1:0]        out_valid;
  logic [NUM_ENGINES-1:0][127:0] out_data;
  logic [NUM_ENGINES-1:0]        out_last;
  logic [NUM_ENGINES-1:0][3:0]   out_bytes;
  logic [NUM_ENGINES-1:0]        out_ready;

  // Context table access. Reads go to engine 0 alone, so the other
  // engines' responses stay unused.
  logic [NUM_ENGINES-1:0]        ctx_req_valid;
  logic                          ctx_req_write;
  logic [6:0]                    ctx_req_addr;
  logic [63:0]                   ctx_req_wdata;
  logic [NUM_ENGINES-1:0]        ctx_req_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0]        ctx_rsp_valid;
  logic [NUM_ENGINES-1:0][63:0]  ctx_rsp_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Status and ROW_BITS
  logic        err_se_order;
  logic        err_se_run;
  logic        err_pa_order;
  logic        err_overrun;
  logic [15:0] frames_coded;
  logic [15:0] frames_analysed;
  logic [31:0] last_frame_bytes;
  logic        rb_rd_valid;
  logic [7:0]  rb_rd_row;
  logic        rb_rd_ready;
  logic        rb_rsp_valid;
  logic [31:0] rb_rsp_data;

  // Ring access crossing
  logic        acc_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [1:0]  acc_status;
  logic [31:0] acc_rdata;

  se_demux #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_se_demux (
    .clk          (core_clk),
    .rst          (rst_se_demux),
    .scan_en      (scan_en),
    .se_valid     (se_valid),
    .se_band      (se_band),
    .se_data      (se_data),
    .se_ready     (se_ready),
    .eng_in_valid (eng_in_valid),
    .eng_in_data  (eng_in_data),
    .eng_in_ready (eng_in_ready),
    .band_count   (band_count),
    .frame_end    (frame_end),
    .err_se_order (err_se_order),
    .err_se_run   (err_se_run)
  );

  cplx_pass #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_cplx_pass (
    .clk               (core_clk),
    .rst               (rst_cplx_pass),
    .scan_en           (scan_en),
    .pa_valid          (pa_valid),
    .pa_data           (pa_data),
    .pa_ready          (pa_ready),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .band_rows         (band_rows),
    .act_shift         (act_shift),
    .map_wr_valid      (map_wr_valid),
    .map_wr_addr       (map_wr_addr),
    .map_wr_data       (map_wr_data),
    .est_wr_valid      (est_wr_valid),
    .est_wr_set        (est_wr_set),
    .est_wr_row        (est_wr_row),
    .est_wr_value      (est_wr_value),
    .est_wr_ready      (est_wr_ready),
    .frame_ready_valid (frame_ready_valid),
    .frame_ready_set   (frame_ready_set),
    .e_total           (e_total),
    .e_band            (e_band),
    .set_free_valid    (set_free_valid),
    .set_free_set      (set_free_set),
    .frames_analysed   (frames_analysed),
    .err_pa_order      (err_pa_order)
  );

  act_map u_act_map (
    .clk           (core_clk),
    .rst           (rst_act_map),
    .scan_en       (scan_en),
    .wr_valid      (map_wr_valid),
    .wr_addr       (map_wr_addr),
    .wr_data       (map_wr_data),
    .rd_valid      (map_rd_valid),
    .rd_addr       (map_rd_addr),
    .rd_data_valid (map_rd_data_valid),
    .rd_data       (map_rd_data)
  );

  rate_ctrl #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_rate_ctrl (
    .clk               (core_clk),
    .rst               (rst_rate_ctrl),
    .scan_en           (scan_en),
    .qreq_valid        (qreq_valid),
    .qreq_data         (qreq_data),
    .qreq_ready        (qreq_ready),
    .qp_valid          (qp_valid),
    .qp_data           (qp_data),
    .qp_ready          (qp_ready),
    .map_rd_valid      (map_rd_valid),
    .map_rd_addr       (map_rd_addr),
    .map_rd_data_valid (map_rd_data_valid),
    .map_rd_data       (map_rd_data),
    .est_wr_valid      (est_wr_valid),
    .est_wr_set        (est_wr_set),
    .est_wr_row        (est_wr_row),
    .est_wr_value      (est_wr_value),
    .est_wr_ready      (est_wr_ready),
    .frame_ready_valid (frame_ready_valid),
    .frame_ready_set   (frame_ready_set),
    .e_total           (e_total),
    .e_band            (e_band),
    .set_free_valid    (set_free_valid),
    .set_free_set      (set_free_set),
    .cnt_valid         (cnt_valid),
    .cnt_mbs           (cnt_mbs),
    .cnt_bits          (cnt_bits),
    .cnt_row_end       (cnt_row_end),
    .cnt_row           (cnt_row),
    .done_valid        (done_valid),
    .done_bytes        (done_bytes),
    .pad_go            (pad_go),
    .pad_total         (pad_total),
    .pad_done          (pad_done),
    .frame_end         (frame_end),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .band_rows         (band_rows),
    .frame_bytes       (frame_bytes),
    .qp_ref            (qp_ref),
    .qp_min            (qp_min),
    .qp_max            (qp_max),
    .boost             (boost),
    .rc_overhead       (rc_overhead),
    .worst_mb          (worst_mb),
    .worst_nores       (worst_nores),
    .offsets           (offsets),
    .band_count        (band_count),
    .is_last_band      (is_last_band),
    .band_active       (band_active),
    .frames_coded      (frames_coded),
    .last_frame_bytes  (last_frame_bytes),
    .err_overrun       (err_overrun),
    .rb_rd_valid       (rb_rd_valid),
    .rb_rd_row         (rb_rd_row),
    .rb_rd_ready       (rb_rd_ready),
    .rb_rsp_valid      (rb_rsp_valid),
    .rb_rsp_data       (rb_rsp_data)
  );

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_engine
    cabac_engine #(
      .NUM_ENGINES  (NUM_ENGINES),
      .ENGINE_INDEX (i)
    ) u_engine (
      .clk           (core_clk),
      .rst           (rst_engine[i]),
      .scan_en       (scan_en),
      .in_valid      (eng_in_valid[i]),
      .in_data       (eng_in_data),
      .in_ready      (eng_in_ready[i]),
      .frame_width   (frame_width),
      .frame_height  (frame_height),
      .band_rows     (band_rows),
      .frame_bytes   (frame_bytes),
      .is_last_band  (is_last_band[i]),
      .band_active   (band_active[i]),
      .ctx_req_valid (ctx_req_valid[i]),
      .ctx_req_write (ctx_req_write),
      .ctx_req_addr  (ctx_req_addr),
      .ctx_req_wdata (ctx_req_wdata),
      .ctx_req_ready (ctx_req_ready[i]),
      .ctx_rsp_valid (ctx_rsp_valid[i]),
      .ctx_rsp_data  (ctx_rsp_data[i]),
      .cnt_valid     (cnt_valid[i]),
      .cnt_mbs       (cnt_mbs[i]),
      .cnt_bits      (cnt_bits[i]),
      .cnt_row_end   (cnt_row_end[i]),
      .cnt_row       (cnt_row[i]),
      .done_valid    (done_valid[i]),
      .done_bytes    (done_bytes[i]),
      .pad_go        (pad_go),
      .pad_total     (pad_total),
      .pad_done      (pad_done[i]),
      .frame_end     (frame_end),
      .out_valid     (out_valid[i]),
      .out_data      (out_data[i]),
      .out_last      (out_last[i]),
      .out_bytes     (out_bytes[i]),
      .out_ready     (out_ready[i]),
      .busy          (busy[i]),
      .err_se_kind   (err_se_kind[i])
    );
  end

  bs_arbiter #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_bs_arbiter (
    .clk       (core_clk),
    .rst       (rst_bs_arbiter),
    .scan_en   (scan_en),
    .eng_valid (out_valid),
    .eng_data  (out_data),
    .eng_last  (out_last),
    .eng_bytes (out_bytes),
    .eng_ready (out_ready),
    .bs_valid  (bs_valid),
    .bs_band   (bs_band),
    .bs_data   (bs_data),
    .bs_last   (bs_last),
    .bs_bytes  (bs_bytes),
    .bs_ready  (bs_ready)
  );

  reg_file #(
    .NUM_ENGINES (NUM_ENGINES),
    .NODE_ID     (NODE_ID)
  ) u_reg_file (
    .clk              (core_clk),
    .rst              (rst_reg_file),
    .scan_en          (scan_en),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_ack          (acc_ack),
    .acc_status       (acc_status),
    .acc_rdata        (acc_rdata),
    .ring_rst_state   (ring_rst),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .band_rows        (band_rows),
    .frame_bytes      (frame_bytes),
    .qp_ref           (qp_ref),
    .qp_min           (qp_min),
    .qp_max           (qp_max),
    .boost            (boost),
    .rc_overhead      (rc_overhead),
    .worst_mb         (worst_mb),
    .worst_nores      (worst_nores),
    .act_shift        (act_shift),
    .offsets          (offsets),
    .err_overrun      (err_overrun),
    .err_se_order     (err_se_order),
    .err_se_run       (err_se_run),
    .err_se_kind      (err_se_kind),
    .err_pa_order     (err_pa_order),
    .busy             (busy),
    .frames_coded     (frames_coded),
    .frames_analysed  (frames_analysed),
    .last_frame_bytes (last_frame_bytes),
    .ctx_req_valid    (ctx_req_valid),
    .ctx_req_write    (ctx_req_write),
    .ctx_req_addr     (ctx_req_addr),
    .ctx_req_wdata    (ctx_req_wdata),
    .ctx_req_ready    (ctx_req_ready),
    .ctx_rsp_valid    (ctx_rsp_valid[0]),
    .ctx_rsp_data     (ctx_rsp_data[0]),
    .rb_rd_valid      (rb_rd_valid),
    .rb_rd_row        (rb_rd_row),
    .rb_rd_ready      (rb_rd_ready),
    .rb_rsp_valid     (rb_rsp_valid),
    .rb_rsp_data      (rb_rsp_data)
  );

  ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_status     (acc_status),
    .acc_rdata      (acc_rdata),
    .core_rst_state (core_rst_state)
  );

  assign scan_out = '0;

endmodule
