// Bit packer of one engine: bits from the arithmetic coder to 128-bit output beats
//
// The first stage appends each message of the coder to a partial byte, adds
// its carry there, and passes whole bytes on with any carry that ran out of
// the partial byte. It also writes the cabac_alignment_one_bit run at
// SLICE_START and the rbsp_alignment_zero_bit run at SLICE_END. Behind a
// small byte queue, carry_resolver settles carries on whole bytes and emits
// start codes, emulation_prevention inserts 0x03, and staging_buffer packs
// the bytes into SRAM words, pads the last band and sends the beats. The
// count reports and the slice-end report are taken as the markers leave
// emulation prevention, when every byte before them has been counted.

module bit_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pk_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [14:0] of every message are zero
  input  logic [31:0]  pk_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pk_ready,
  input  logic [7:0]   frame_width,
  input  logic [7:0]   first_row,
  input  logic [31:0]  frame_bytes,
  input  logic         is_last_band,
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
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [3:0]   out_bytes,
  input  logic         out_ready,
  output logic         busy
);

  // Message types from arith_coder
  localparam logic [1:0] MESSAGE_BITS = 2'd0;
  localparam logic [1:0] MESSAGE_HEADER = 2'd1;
  localparam logic [1:0] MESSAGE_SLICE_START = 2'd2;

  // Byte queue tags
  localparam logic [1:0] TAG_BYTE = 2'd0;
  localparam logic [1:0] TAG_NAL_START = 2'd1;
  localparam logic [1:0] TAG_MB_END = 2'd2;
  localparam logic [1:0] TAG_SLICE_END = 2'd3;

  // Emulation prevention output kinds
  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_MB_END = 2'd1;

  logic [1:0]       message_valid;
  logic [1:0][31:15] message_data;
  logic             message_push;
  logic             message_pop;
  logic [31:15]     message;
  logic [1:0]       message_type;
  logic             message_carry;
  logic [3:0]       message_count;
  logic [9:0]       message_bits;

  logic [23:0] partial;
  logic [4:0]  partial_bits;
  logic        partial_carry;
  logic        nal_start_sent;
  logic [8:0]  carried_byte;
  logic        carry_out;
  logic [23:0] merged;
  logic [4:0]  merged_bits;
  logic [23:0] next_partial;
  logic [4:0]  next_partial_bits;
  logic        next_partial_carry;
  logic        next_nal_start_sent;

  logic        push;
  logic [10:0] push_entry;
  logic [3:0][10:0] queue_entry;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic        resolver_take;

  logic        resolved_valid;
  logic [1:0]  resolved_kind;
  logic        resolved_flag;
  logic [7:0]  resolved_byte;
  logic [23:0] resolved_held;
  logic        resolved_ready;
  logic        resolver_busy;

  logic        escaped_valid;
  logic [1:0]  escaped_kind;
  logic        escaped_flag;
  logic [7:0]  escaped_byte;
  logic [23:0] escaped_held;
  logic [31:0] escaped_nal_bytes;
  logic        escaped_ready;
  logic        staging_ready;
  logic        staging_busy;
  logic        escaped_fire;

  logic [15:0] macroblocks;
  logic [15:0] next_macroblocks;
  logic [7:0]  row_offset;
  logic [7:0]  column;

  // Message queue, entry 0 is the head
  assign pk_ready = !message_valid[1];
  assign message_push = pk_valid && pk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 2'b00;
    end else begin
      if (message_pop) begin
        message_valid[0] <= message_valid[1] || message_push;
        message_valid[1] <= message_valid[1] && message_push;
      end else if (message_push) begin
        message_valid[0] <= 1'b1;
        message_valid[1] <= message_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (message_pop) begin
      if (message_valid[1]) begin
        message_data[0] <= message_data[1];
      end else begin
        message_data[0] <= pk_data[31:15];
      end
      message_data[1] <= pk_data[31:15];
    end else if (message_push) begin
      if (message_valid[0]) begin
        message_data[1] <= pk_data[31:15];
      end else begin
        message_data[0] <= pk_data[31:15];
      end
    end
  end

  assign message = message_data[0];
  assign message_type = message[31:30];
  assign message_carry = message_type == MESSAGE_BITS && message[29];
  assign message_count = message[28:25];
  assign message_bits = message[24:15];

  // Carry into the partial byte, whose valid bits sit at the top of partial
  assign carried_byte = {1'b0, partial[23:16]} + (9'(message_carry) << (4'd8 - partial_bits[3:0]));
  assign carry_out = partial_carry || carried_byte[8];
  assign merged = {carried_byte[7:0], 16'd0} | ({message_bits, 14'd0} >> partial_bits);
  assign merged_bits = partial_bits + {1'b0, message_count};

  always_comb begin
    push = 1'b0;
    push_entry = {TAG_BYTE, partial_carry, partial[23:16]};
    message_pop = 1'b0;
    next_partial = partial;
    next_partial_bits = partial_bits;
    next_partial_carry = partial_carry;
    next_nal_start_sent = nal_start_sent;
    if (queue_count != 3'd4) begin
      if (partial_bits >= 5'd8) begin
        push = 1'b1;
        next_partial = {partial[15:0], 8'd0};
        next_partial_bits = partial_bits - 5'd8;
        next_partial_carry = 1'b0;
      end else if (message_valid[0]) begin
        case (message_type)
          MESSAGE_BITS, MESSAGE_HEADER: begin
            if (message_type == MESSAGE_HEADER && message[29] && !nal_start_sent) begin
              push = 1'b1;
              push_entry = {TAG_NAL_START, 9'd0};
              next_nal_start_sent = 1'b1;
            end else begin
              message_pop = 1'b1;
              next_nal_start_sent = 1'b0;
              if (merged_bits >= 5'd8) begin
                push = 1'b1;
                push_entry = {TAG_BYTE, carry_out, merged[23:16]};
                next_partial = {merged[15:0], 8'd0};
                next_partial_bits = merged_bits - 5'd8;
                next_partial_carry = 1'b0;
              end else begin
                next_partial = merged;
                next_partial_bits = merged_bits;
                next_partial_carry = carry_out;
              end
            end
          end
          MESSAGE_SLICE_START: begin
            message_pop = 1'b1;
            if (partial_bits != 5'd0) begin
              push = 1'b1;
              push_entry = {TAG_BYTE, partial_carry, partial[23:16] | (8'hff >> partial_bits[2:0])};
              next_partial = 24'd0;
              next_partial_bits = 5'd0;
              next_partial_carry = 1'b0;
            end
          end
          default: begin
            push = 1'b1;
            if (message[29]) begin
              message_pop = 1'b1;
              push_entry = {TAG_MB_END, message[28], 4'd0, partial_bits[3:0]};
            end else if (partial_bits != 5'd0) begin
              next_partial = 24'd0;
              next_partial_bits = 5'd0;
              next_partial_carry = 1'b0;
            end else begin
              message_pop = 1'b1;
              push_entry = {TAG_SLICE_END, 9'd0};
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= 24'd0;
      partial_bits <= 5'd0;
      partial_carry <= 1'b0;
      nal_start_sent <= 1'b0;
    end else begin
      partial <= next_partial;
      partial_bits <= next_partial_bits;
      partial_carry <= next_partial_carry;
      nal_start_sent <= next_nal_start_sent;
    end
  end

  // Byte queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (resolver_take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(resolver_take);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_write] <= push_entry;
    end
  end

  carry_resolver u_carry (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (queue_count != 3'd0),
    .in_tag    (queue_entry[queue_read][10:9]),
    .in_flag   (queue_entry[queue_read][8]),
    .in_data   (queue_entry[queue_read][7:0]),
    .in_ready  (resolver_take),
    .out_valid (resolved_valid),
    .out_kind  (resolved_kind),
    .out_flag  (resolved_flag),
    .out_byte  (resolved_byte),
    .out_held  (resolved_held),
    .out_ready (resolved_ready),
    .busy      (resolver_busy)
  );

  emulation_prevention u_escape (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (resolved_valid),
    .in_kind       (resolved_kind),
    .in_flag       (resolved_flag),
    .in_byte       (resolved_byte),
    .in_held       (resolved_held),
    .in_ready      (resolved_ready),
    .out_valid     (escaped_valid),
    .out_kind      (escaped_kind),
    .out_flag      (escaped_flag),
    .out_byte      (escaped_byte),
    .out_held      (escaped_held),
    .out_nal_bytes (escaped_nal_bytes),
    .out_ready     (escaped_ready)
  );

  // MB_END markers end here; bytes and SLICE_END go on to staging
  assign escaped_ready = escaped_kind == KIND_MB_END || staging_ready;
  assign escaped_fire = escaped_valid && escaped_ready;

  staging_buffer u_staging (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (escaped_valid && escaped_kind != KIND_MB_END),
    .in_last      (escaped_kind != KIND_BYTE),
    .in_byte      (escaped_byte),
    .in_ready     (staging_ready),
    .frame_bytes  (frame_bytes),
    .is_last_band (is_last_band),
    .pad_go       (pad_go),
    .pad_total    (pad_total),
    .pad_done     (pad_done),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_bytes    (out_bytes),
    .out_ready    (out_ready),
    .busy         (staging_busy)
  );

  // Count and slice-end reports
  assign next_macroblocks = macroblocks + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_valid <= 1'b0;
      done_valid <= 1'b0;
      macroblocks <= 16'd0;
      row_offset <= 8'd0;
      column <= 8'd0;
    end else begin
      cnt_valid <= 1'b0;
      done_valid <= 1'b0;
      if (escaped_fire && escaped_kind == KIND_MB_END) begin
        cnt_valid <= next_macroblocks[3:0] == 4'd0 || escaped_flag;
        macroblocks <= next_macroblocks;
        if (escaped_flag) begin
          row_offset <= row_offset + 8'd1;
          column <= 8'd0;
        end else begin
          column <= column + 8'd1;
        end
      end else if (escaped_fire && escaped_kind != KIND_BYTE) begin
        done_valid <= 1'b1;
        macroblocks <= 16'd0;
        row_offset <= 8'd0;
        column <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (escaped_fire && escaped_kind == KIND_MB_END) begin
      cnt_mbs <= next_macroblocks;
      cnt_bits <= {escaped_nal_bytes[28:0], 3'd0} + {8'd0, escaped_held};
      cnt_row_end <= escaped_flag;
      cnt_row <= first_row + row_offset;
    end
    if (escaped_fire && escaped_kind != KIND_BYTE && escaped_kind != KIND_MB_END) begin
      done_bytes <= escaped_nal_bytes;
    end
  end

  // A row ends after its last column
  always_ff @(posedge clk) begin
    if (!rst && escaped_fire && escaped_kind == KIND_MB_END) begin
      assert (escaped_flag == (column == frame_width - 8'd1));
    end
  end

  assign busy = message_valid[0] || partial_bits != 5'd0 || queue_count != 3'd0 || resolver_busy || escaped_valid || staging_busy;

endmodule
