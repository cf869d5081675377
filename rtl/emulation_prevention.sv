// Emulation prevention and NAL unit byte count, ITU-T H.264, clause 7.4.1
//
// A 0x03 goes out before any byte of 0x00 to 0x03 that follows two zero
// bytes, and after a NAL unit whose last byte is 0x00. Start code bytes pass
// unchanged and restart both the zero count and the NAL byte count. Markers
// leave with the number of NAL bytes before them.
//
// Input kinds: 0 byte, 1 start code byte (flag: its first), 2 MB_END,
// 3 SLICE_END. Output kinds: 0 byte, 1 MB_END, 2 SLICE_END.

module emulation_prevention (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic        in_flag,
  input  logic [7:0]  in_byte,
  input  logic [23:0] in_held,
  output logic        in_ready,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic        out_flag,
  output logic [7:0]  out_byte,
  output logic [23:0] out_held,
  output logic [31:0] out_nal_bytes,
  input  logic        out_ready
);

  localparam logic [1:0] IN_BYTE = 2'd0;
  localparam logic [1:0] IN_START = 2'd1;
  localparam logic [1:0] IN_MB_END = 2'd2;
  localparam logic [1:0] OUT_BYTE = 2'd0;
  localparam logic [1:0] OUT_MB_END = 2'd1;
  localparam logic [1:0] OUT_SLICE_END = 2'd2;

  logic [1:0]  zero_run;
  logic [31:0] nal_bytes;
  logic        output_free;
  logic        insert;
  logic        is_byte;
  logic        is_start;

  assign output_free = !out_valid || out_ready;
  assign is_byte = in_kind == IN_BYTE;
  assign is_start = in_kind == IN_START;

  // Insert 0x03 ahead of a byte, or after a NAL unit ending in zero
  always_comb begin
    insert = 1'b0;
    if (is_byte) begin
      insert = zero_run == 2'd2 && in_byte <= 8'h03;
    end else if (!is_start && in_kind != IN_MB_END) begin
      insert = zero_run != 2'd0;
    end
  end

  assign in_ready = output_free && !insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_run <= 2'd0;
      nal_bytes <= 32'd0;
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= in_valid;
      if (in_valid) begin
        if (insert) begin
          zero_run <= 2'd0;
          nal_bytes <= nal_bytes + 32'd1;
        end else if (is_byte) begin
          if (in_byte != 8'h00) begin
            zero_run <= 2'd0;
          end else if (zero_run != 2'd2) begin
            zero_run <= zero_run + 2'd1;
          end
          nal_bytes <= nal_bytes + 32'd1;
        end else if (is_start) begin
          zero_run <= 2'd0;
          nal_bytes <= in_flag ? 32'd1 : nal_bytes + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && in_valid) begin
      out_flag <= in_flag;
      out_held <= in_held;
      out_nal_bytes <= nal_bytes;
      if (insert) begin
        out_kind <= OUT_BYTE;
        out_byte <= 8'h03;
      end else begin
        out_byte <= in_byte;
        case (in_kind)
          IN_MB_END: out_kind <= OUT_MB_END;
          2'd3: out_kind <= OUT_SLICE_END;
          default: out_kind <= OUT_BYTE;
        endcase
      end
    end
  end

endmodule
