// Register file on the core side of the ring access.
// An access arrives from the ring node as a four-phase handshake. Once the
// synchronized request is seen, the address and data are captured, decoded
// and executed, and the acknowledge is held until the request falls. Context
// table accesses go to the engines (writes to all of them, reads from engine
// 0) and ROW_BITS reads go to the rate controller.

module reg_file #(
  parameter int NUM_ENGINES = 3,
  parameter int NODE_ID = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   acc_req,
  input  logic                   acc_write,
  input  logic [15:0]            acc_addr,
  input  logic [31:0]            acc_wdata,
  output logic                   acc_ack,
  output logic [1:0]             acc_status,
  output logic [31:0]            acc_rdata,
  // The ring side's reset state needs no action on this side. An access in
  // flight during a ring reset is completed as usual, and the ring side
  // lowers its request before it starts another.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   ring_rst_state,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]             frame_width,
  output logic [7:0]             frame_height,
  output logic [7:0]             band_rows,
  output logic [31:0]            frame_bytes,
  output logic [5:0]             qp_ref,
  output logic [5:0]             qp_min,
  output logic [5:0]             qp_max,
  output logic [3:0]             boost,
  output logic [31:0]            rc_overhead,
  output logic [15:0]            worst_mb,
  output logic [15:0]            worst_nores,
  output logic [3:0]             act_shift,
  output logic [63:0]            offsets,

  input  logic                   err_overrun,
  input  logic                   err_se_order,
  input  logic                   err_se_run,
  input  logic [NUM_ENGINES-1:0] err_se_kind,
  input  logic                   err_pa_order,
  input  logic [NUM_ENGINES-1:0] busy,
  input  logic [15:0]            frames_coded,
  input  logic [15:0]            frames_analysed,
  input  logic [31:0]            last_frame_bytes,

  output logic [NUM_ENGINES-1:0] ctx_req_valid,
  output logic                   ctx_req_write,
  output logic [6:0]             ctx_req_addr,
  output logic [63:0]            ctx_req_wdata,
  input  logic [NUM_ENGINES-1:0] ctx_req_ready,
  input  logic                   ctx_rsp_valid,
  input  logic [63:0]            ctx_rsp_data,

  output logic                   rb_rd_valid,
  output logic [7:0]             rb_rd_row,
  input  logic                   rb_rd_ready,
  input  logic                   rb_rsp_valid,
  input  logic [31:0]            rb_rsp_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4341_4243;
  localparam logic [1:0]  STATUS_DONE = 2'd0;
  localparam logic [1:0]  STATUS_NO_REGISTER = 2'd2;
  localparam int          TABLE_ENTRIES = 230;
  localparam int          ROW_ENTRIES = 135;

  // Register select bits
  localparam int SELECT_BLOCK_ID = 0;
  localparam int SELECT_ENGINES = 1;
  localparam int SELECT_FRAME_SIZE = 2;
  localparam int SELECT_FRAME_BYTES = 3;
  localparam int SELECT_RC_QP = 4;
  localparam int SELECT_RC_OVERHEAD = 5;
  localparam int SELECT_RC_WORST = 6;
  localparam int SELECT_ACT_SHIFT = 7;
  localparam int SELECT_OFFSET_LO = 8;
  localparam int SELECT_OFFSET_HI = 9;
  localparam int SELECT_STATUS = 10;
  localparam int SELECT_FRAMES = 11;
  localparam int SELECT_LAST_FRAME_BYTES = 12;
  localparam int SELECT_TABLE = 13;
  localparam int SELECT_ROW_BITS = 14;
  localparam int SELECTS = 15;

  typedef enum logic [2:0] {
    HOST_RELEASE,
    HOST_IDLE,
    HOST_DECODE,
    HOST_EXECUTE,
    HOST_TABLE_WRITE,
    HOST_TABLE_READ,
    HOST_ROW_READ,
    HOST_ACK
  } host_state_t;

  // Crossing input
  logic request_seen;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (acc_req),
    .q   (request_seen)
  );

  host_state_t host_state;

  // Access capture, only after the synchronized request is seen
  logic        capture;
  logic        capture_clk;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  assign capture = (host_state == HOST_IDLE) & request_seen;

  // Gates of registers without a reset value keep their reset input low
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= acc_write;
    access_addr <= acc_addr;
    access_wdata <= acc_wdata;
  end

  // Address decode
  logic [SELECTS-1:0] select_next;
  logic [SELECTS-1:0] select;
  logic               table_odd;
  logic [6:0]         table_word;

  always_comb begin
    select_next = '0;
    case (access_addr)
      16'h0000: select_next[SELECT_BLOCK_ID] = 1'b1;
      16'h0001: select_next[SELECT_ENGINES] = 1'b1;
      16'h0004: select_next[SELECT_FRAME_SIZE] = 1'b1;
      16'h0005: select_next[SELECT_FRAME_BYTES] = 1'b1;
      16'h0006: select_next[SELECT_RC_QP] = 1'b1;
      16'h0007: select_next[SELECT_RC_OVERHEAD] = 1'b1;
      16'h0008: select_next[SELECT_RC_WORST] = 1'b1;
      16'h0009: select_next[SELECT_ACT_SHIFT] = 1'b1;
      16'h000A: select_next[SELECT_OFFSET_LO] = 1'b1;
      16'h000B: select_next[SELECT_OFFSET_HI] = 1'b1;
      16'h0010: select_next[SELECT_STATUS] = 1'b1;
      16'h0011: select_next[SELECT_FRAMES] = 1'b1;
      16'h0012: select_next[SELECT_LAST_FRAME_BYTES] = 1'b1;
      default: begin
        select_next[SELECT_TABLE] = (access_addr[15:8] == 8'h10) && (access_addr[7:0] < 8'(TABLE_ENTRIES));
        select_next[SELECT_ROW_BITS] = (access_addr[15:8] == 8'h20) && (access_addr[7:0] < 8'(ROW_ENTRIES));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (host_state == HOST_DECODE) begin
      select <= select_next;
    end
  end

  assign table_odd = access_addr[0];
  assign table_word = access_addr[7:1];

  // Status inputs, registered where they arrive
  logic [4:0]             events;
  logic [NUM_ENGINES-1:0] busy_seen;
  logic [15:0]            frames_coded_seen;
  logic [15:0]            frames_analysed_seen;
  logic [31:0]            last_frame_bytes_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= {err_pa_order, |err_se_kind, err_se_run, err_se_order, err_overrun};
    end
  end

  always_ff @(posedge clk) begin
    busy_seen <= busy;
    frames_coded_seen <= frames_coded;
    frames_analysed_seen <= frames_analysed;
    last_frame_bytes_seen <= last_frame_bytes;
  end

  // Register writes
  logic execute;
  logic register_write;
  logic config_write;
  logic config_clk;

  assign execute = host_state == HOST_EXECUTE;
  assign register_write = execute & access_write;
  assign config_write = register_write & (|select[SELECT_OFFSET_HI:SELECT_FRAME_SIZE]);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      frame_width <= 8'd240;
      frame_height <= 8'd135;
      band_rows <= 8'd45;
      frame_bytes <= 32'd500000;
      qp_ref <= 6'd26;
      qp_min <= 6'd10;
      qp_max <= 6'd51;
      boost <= 4'd2;
      rc_overhead <= 32'd8192;
      worst_mb <= 16'd4816;
      worst_nores <= 16'd80;
      act_shift <= 4'd4;
      offsets <= '0;
    end else begin
      if (select[SELECT_FRAME_SIZE]) begin
        frame_width <= access_wdata[7:0];
        frame_height <= access_wdata[15:8];
        band_rows <= access_wdata[23:16];
      end
      if (select[SELECT_FRAME_BYTES]) begin
        frame_bytes <= access_wdata;
      end
      if (select[SELECT_RC_QP]) begin
        qp_ref <= access_wdata[5:0];
        qp_min <= access_wdata[13:8];
        qp_max <= access_wdata[21:16];
        boost <= access_wdata[27:24];
      end
      if (select[SELECT_RC_OVERHEAD]) begin
        rc_overhead <= access_wdata;
      end
      if (select[SELECT_RC_WORST]) begin
        worst_mb <= access_wdata[15:0];
        worst_nores <= access_wdata[31:16];
      end
      if (select[SELECT_ACT_SHIFT]) begin
        act_shift <= access_wdata[3:0];
      end
      if (select[SELECT_OFFSET_LO]) begin
        offsets[31:0] <= access_wdata;
      end
      if (select[SELECT_OFFSET_HI]) begin
        offsets[63:32] <= access_wdata;
      end
    end
  end

  // Sticky STATUS flags, cleared by a written one unless an event sets them in the same cycle
  logic [4:0] status_flags;
  logic [4:0] status_clear;

  assign status_clear = (register_write & select[SELECT_STATUS]) ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | events;
    end
  end

  // Read multiplexer
  logic [31:0] status_word;
  logic [31:0] register_data;

  always_comb begin
    status_word = {27'd0, status_flags};
    status_word[16 +: NUM_ENGINES] = busy_seen;
  end

  always_comb begin
    register_data = '0;
    register_data |= {32{select[SELECT_BLOCK_ID]}} & BLOCK_ID;
    register_data |= {32{select[SELECT_ENGINES]}} & {24'd0, 4'(NODE_ID), 4'(NUM_ENGINES)};
    register_data |= {32{select[SELECT_FRAME_SIZE]}} & {8'd0, band_rows, frame_height, frame_width};
    register_data |= {32{select[SELECT_FRAME_BYTES]}} & frame_bytes;
    register_data |= {32{select[SELECT_RC_QP]}} & {4'd0, boost, 2'd0, qp_max, 2'd0, qp_min, 2'd0, qp_ref};
    register_data |= {32{select[SELECT_RC_OVERHEAD]}} & rc_overhead;
    register_data |= {32{select[SELECT_RC_WORST]}} & {worst_nores, worst_mb};
    register_data |= {32{select[SELECT_ACT_SHIFT]}} & {28'd0, act_shift};
    register_data |= {32{select[SELECT_OFFSET_LO]}} & offsets[31:0];
    register_data |= {32{select[SELECT_OFFSET_HI]}} & offsets[63:32];
    register_data |= {32{select[SELECT_STATUS]}} & status_word;
    register_data |= {32{select[SELECT_FRAMES]}} & {frames_analysed_seen, frames_coded_seen};
    register_data |= {32{select[SELECT_LAST_FRAME_BYTES]}} & last_frame_bytes_seen;
  end

  // Context table. An even half waits for the odd write of the same word. An
  // odd write without it merges with the word read back from engine 0, so a
  // lone write changes only its own two contexts.
  logic                   table_access;
  logic                   table_paired;
  logic                   table_merge;
  logic                   table_load;
  logic                   table_clk;
  logic                   held_valid;
  logic [6:0]             held_word;
  logic [31:0]            held_half;
  logic [NUM_ENGINES-1:0] table_pending;
  logic [NUM_ENGINES-1:0] table_pending_next;
  logic                   table_response;

  assign table_access = execute & select[SELECT_TABLE];
  assign table_paired = held_valid & (held_word == table_word);
  assign table_response = (host_state == HOST_TABLE_READ) & ctx_rsp_valid;
  assign table_load = table_access | (table_response & table_merge);
  assign table_pending_next = table_pending & ~ctx_req_ready;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (table_access) begin
      ctx_req_addr <= table_word;
      table_merge <= access_write & table_odd & ~table_paired;
      if (access_write & ~table_odd) begin
        held_valid <= 1'b1;
        held_word <= table_word;
        held_half <= access_wdata;
      end
      if (access_write & table_odd & table_paired) begin
        held_valid <= 1'b0;
        ctx_req_write <= 1'b1;
        ctx_req_wdata <= {access_wdata, held_half};
      end else begin
        ctx_req_write <= 1'b0;
      end
    end else begin
      ctx_req_write <= 1'b1;
      ctx_req_wdata <= {access_wdata, ctx_rsp_data[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= '0;
    end else if (table_access & ~(access_write & ~table_odd)) begin
      table_pending <= (access_write & table_paired) ? '1 : NUM_ENGINES'(1);
    end else if (table_response & table_merge) begin
      table_pending <= '1;
    end else begin
      table_pending <= table_pending_next;
    end
  end

  assign ctx_req_valid = table_pending;

  // ROW_BITS request to the rate controller
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_rd_valid <= 1'b0;
    end else if (execute & select[SELECT_ROW_BITS] & ~access_write) begin
      rb_rd_valid <= 1'b1;
    end else if (rb_rd_ready) begin
      rb_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      rb_rd_row <= access_addr[7:0];
    end
  end

  // Handshake and response
  logic        respond;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        response_clk;

  always_comb begin
    respond = 1'b0;
    response_status = STATUS_DONE;
    response_data = '0;
    case (host_state)
      HOST_EXECUTE: begin
        if (!(|select)) begin
          respond = 1'b1;
          response_status = STATUS_NO_REGISTER;
        end else if (select[SELECT_ROW_BITS]) begin
          respond = access_write;
        end else if (select[SELECT_TABLE]) begin
          respond = access_write & ~table_odd;
        end else begin
          respond = 1'b1;
          response_data = access_write ? 32'd0 : register_data;
        end
      end
      HOST_TABLE_WRITE: begin
        respond = table_pending_next == '0;
      end
      HOST_TABLE_READ: begin
        respond = ctx_rsp_valid & ~table_merge;
        response_data = table_odd ? ctx_rsp_data[63:32] : ctx_rsp_data[31:0];
      end
      HOST_ROW_READ: begin
        respond = rb_rsp_valid;
        response_data = rb_rsp_data;
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    acc_status <= response_status;
    acc_rdata <= response_data;
  end

  // A core reset leaves the handshake waiting for the request to fall, so a
  // request that was voided by the reset is never served afterwards.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_state <= HOST_RELEASE;
      acc_ack <= 1'b0;
    end else begin
      case (host_state)
        HOST_RELEASE: begin
          if (!request_seen) begin
            host_state <= HOST_IDLE;
          end
        end
        HOST_IDLE: begin
          if (request_seen) begin
            host_state <= HOST_DECODE;
          end
        end
        HOST_DECODE: begin
          host_state <= HOST_EXECUTE;
        end
        HOST_EXECUTE: begin
          if (respond) begin
            host_state <= HOST_ACK;
            acc_ack <= 1'b1;
          end else if (select[SELECT_ROW_BITS]) begin
            host_state <= HOST_ROW_READ;
          end else if (access_write & table_paired) begin
            host_state <= HOST_TABLE_WRITE;
          end else begin
            host_state <= HOST_TABLE_READ;
          end
        end
        HOST_TABLE_WRITE: begin
          if (respond) begin
            host_state <= HOST_ACK;
            acc_ack <= 1'b1;
          end
        end
        HOST_TABLE_READ: begin
          if (respond) begin
            host_state <= HOST_ACK;
            acc_ack <= 1'b1;
          end else if (table_response) begin
            host_state <= HOST_TABLE_WRITE;
          end
        end
        HOST_ROW_READ: begin
          if (respond) begin
            host_state <= HOST_ACK;
            acc_ack <= 1'b1;
          end
        end
        HOST_ACK: begin
          if (!request_seen) begin
            host_state <= HOST_IDLE;
            acc_ack <= 1'b0;
          end
        end
        default: begin
          host_state <= HOST_RELEASE;
          acc_ack <= 1'b0;
        end
      endcase
    end
  end

endmodule
