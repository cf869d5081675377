// Output staging of one engine: 256-bit words in a 64-word SRAM, read out as 128-bit beats
//
// Bytes are gathered into a word register that is also the SRAM write data.
// A full word is written only when the next byte arrives, so that the band's
// last word of the frame is always written with its byte count and marked.
// The last band pads after its slice: once pad_go has come it appends
// P = frame_bytes - pad_total bytes, P div 3 cabac_zero_words (00 00 03)
// and then P mod 3 zero bytes, up to a whole word a cycle. A read for the
// beats takes the single SRAM port before a write.

module staging_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [7:0]   in_byte,
  output logic         in_ready,
  input  logic [31:0]  frame_bytes,
  input  logic         is_last_band,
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

  typedef enum logic [1:0] {
    COLLECT,
    PAD_WAIT,
    PAD,
    FINAL
  } phase_t;

  phase_t       phase;
  logic [255:0] word;
  logic [5:0]   fill;
  logic         write_pending;
  logic         final_padded;
  logic         pad_seen;
  logic [31:0]  pad_total_held;
  logic [32:0]  pad_remaining;
  logic [1:0]   lane_phase;

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_rdata;
  logic [6:0]   write_count;
  logic [6:0]   read_count;
  logic         last_valid;
  logic [5:0]   last_addr;
  logic [5:0]   last_bytes;

  logic         read_stage1;
  logic         read_stage2;
  logic         read_last1;
  logic         read_last2;
  logic [5:0]   read_bytes1;
  logic [5:0]   read_bytes2;
  logic [255:0] out_word;
  logic         out_word_valid;
  logic         out_half;
  logic         out_word_last;
  logic [5:0]   out_word_bytes;

  logic [5:0]   current_fill;
  logic         accept_byte;
  logic         accept_end;
  logic         pad_step;
  logic [6:0]   pad_end;
  logic [5:0]   pad_room;
  logic         want_write;
  logic         write_issue;
  logic         read_issue;
  logic         space;
  logic [255:0] next_word;
  logic         pad_left;
  logic         word_enable;
  logic         word_clk;
  logic         out_word_clk;
  logic         beat_last;
  logic         beat_fire;

  // A word being written this cycle counts as empty
  assign current_fill = write_pending ? 6'd0 : fill;
  assign space = (write_count - read_count) != 7'd64;
  assign read_issue = write_count != read_count && !out_word_valid && !read_stage1 && !read_stage2;

  assign accept_byte = phase == COLLECT && in_valid && !in_last && current_fill != 6'd32;
  assign accept_end = phase == COLLECT && in_valid && in_last && !write_pending;
  assign in_ready = accept_byte || accept_end;

  assign pad_room = 6'd32 - current_fill;
  // A negative pad size leaves nothing to append
  assign pad_left = !pad_remaining[32] && pad_remaining[31:0] != 32'd0;
  assign pad_step = phase == PAD && current_fill != 6'd32 && pad_left;
  assign pad_end = (pad_remaining[31:0] >= {26'd0, pad_room}) ? 7'd32 : {1'b0, current_fill} + {1'b0, pad_remaining[5:0]};

  always_comb begin
    case (phase)
      COLLECT: want_write = fill == 6'd32 && !write_pending && in_valid && !in_last;
      PAD: want_write = fill == 6'd32 && !write_pending && pad_left;
      FINAL: want_write = !write_pending && !last_valid;
      default: want_write = 1'b0;
    endcase
  end

  assign write_issue = want_write && !read_issue && space;

  // Word assembly, first byte in [255:248]. In padding, lane k holds 0x03
  // where (k + lane_phase) mod 3 is 2, and lane_phase moves on by 32 mod 3
  // with every full word.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic [7:0] lane_byte;
      lane_byte = (current_fill == 6'd0) ? 8'd0 : word[255 - 8*lane -: 8];
      if (accept_byte && current_fill == 6'(lane)) begin
        lane_byte = in_byte;
      end
      if (pad_step && 7'(lane) >= {1'b0, current_fill} && 7'(lane) < pad_end && 3'(lane % 3) + {1'b0, lane_phase} == 3'd2) begin
        lane_byte = 8'h03;
      end
      next_word[255 - 8*lane -: 8] = lane_byte;
    end
  end

  assign word_enable = accept_byte || pad_step;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_enable) begin
      word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= COLLECT;
      fill <= 6'd0;
      write_pending <= 1'b0;
      final_padded <= 1'b0;
      pad_seen <= 1'b0;
      pad_remaining <= 33'd0;
      lane_phase <= 2'd0;
      pad_done <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_pending <= write_issue;
      pad_done <= 1'b0;
      // pad_go may reach every band; only the last one pads
      if (pad_go && is_last_band) begin
        pad_seen <= 1'b1;
      end

      if (accept_byte) begin
        fill <= current_fill + 6'd1;
      end else if (pad_step) begin
        fill <= pad_end[5:0];
      end else if (write_pending) begin
        fill <= 6'd0;
      end

      if (write_issue) begin
        lane_phase <= (lane_phase == 2'd0) ? 2'd2 : lane_phase - 2'd1;
      end

      case (phase)
        COLLECT: begin
          if (accept_end) begin
            if (is_last_band) begin
              phase <= PAD_WAIT;
              final_padded <= 1'b1;
            end else begin
              phase <= FINAL;
              final_padded <= 1'b0;
            end
          end
        end
        PAD_WAIT: begin
          if (pad_seen) begin
            pad_seen <= pad_go && is_last_band;
            phase <= PAD;
            pad_remaining <= {1'b0, frame_bytes} - {1'b0, pad_total_held};
            case (fill % 6'd3)
              6'd1: lane_phase <= 2'd2;
              6'd2: lane_phase <= 2'd1;
              default: lane_phase <= 2'd0;
            endcase
          end
        end
        PAD: begin
          if (pad_step) begin
            pad_remaining <= pad_remaining - 33'(pad_end - {1'b0, current_fill});
          end else if (!pad_left) begin
            phase <= FINAL;
          end
        end
        default: begin
          if (write_issue) begin
            phase <= COLLECT;
            pad_done <= final_padded;
          end
        end
      endcase

      if (phase == FINAL && write_issue) begin
        last_valid <= 1'b1;
      end else if (read_issue && last_valid && last_addr == read_count[5:0]) begin
        last_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pad_go) begin
      pad_total_held <= pad_total;
    end
    if (phase == FINAL && write_issue) begin
      last_addr <= write_count[5:0];
      last_bytes <= fill;
    end
  end

  // Single SRAM port, read first
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      write_count <= 7'd0;
      read_count <= 7'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      ram_ce <= read_issue || write_issue;
      ram_we <= write_issue;
      if (write_issue) begin
        write_count <= write_count + 7'd1;
      end
      if (read_issue) begin
        read_count <= read_count + 7'd1;
      end
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      ram_addr <= read_count[5:0];
    end else if (write_issue) begin
      ram_addr <= write_count[5:0];
    end
    if (read_issue) begin
      read_last1 <= last_valid && last_addr == read_count[5:0];
      read_bytes1 <= last_bytes;
    end
    read_last2 <= read_last1;
    read_bytes2 <= read_bytes1;
  end

  sram_64x256 u_staging (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (word),
    .rdata (ram_rdata)
  );

  // Beats
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (out_word_clk)
  );

  always_ff @(posedge out_word_clk) begin
    if (read_stage2) begin
      out_word <= ram_rdata;
    end
  end

  assign beat_last = out_word_last && (out_half || out_word_bytes <= 6'd16);
  assign beat_fire = out_word_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_word_valid <= 1'b0;
      out_half <= 1'b0;
    end else if (read_stage2) begin
      out_word_valid <= 1'b1;
      out_half <= 1'b0;
    end else if (beat_fire) begin
      if (beat_last || out_half) begin
        out_word_valid <= 1'b0;
      end else begin
        out_half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage2) begin
      out_word_last <= read_last2;
      out_word_bytes <= read_last2 ? read_bytes2 : 6'd32;
    end
  end

  assign out_valid = out_word_valid;
  assign out_data = out_half ? out_word[127:0] : out_word[255:128];
  assign out_last = beat_last;
  assign out_bytes = beat_last ? out_word_bytes[3:0] : 4'd0;

  assign busy = phase != COLLECT || fill != 6'd0 || write_count != read_count || read_stage1 || read_stage2 || out_word_valid || last_valid || pad_seen;

endmodule
