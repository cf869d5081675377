// Carry resolution on whole bytes, and start codes, for the bit packer
//
// A byte that a later carry can still change is held back: the last byte
// that is not 0xFF, followed by a count of 0xFF bytes. A byte that arrives
// with a carry adds one to the held byte and turns the 0xFF run into zeros;
// a byte without carry that is not 0xFF releases the held byte and its run
// unchanged. One byte leaves a cycle, so a long run takes one cycle a byte.
//
// Input tags: 0 byte (flag: carry into the bytes before), 1 NAL start,
// 2 MB_END (flag: row_end, byte [3:0]: bits in the partial byte),
// 3 SLICE_END. Output kinds: 0 byte, 1 start code byte (flag: its first),
// 2 MB_END (flag: row_end, held: bits still held back, plus 26 for the
// 10 bits of low and the margin of 16), 3 SLICE_END.

module carry_resolver (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_tag,
  input  logic        in_flag,
  input  logic [7:0]  in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic        out_flag,
  output logic [7:0]  out_byte,
  output logic [23:0] out_held,
  input  logic        out_ready,
  output logic        busy
);

  localparam logic [1:0] TAG_BYTE = 2'd0;
  localparam logic [1:0] TAG_NAL_START = 2'd1;
  localparam logic [1:0] TAG_MB_END = 2'd2;
  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_MB_END = 2'd2;
  localparam logic [1:0] KIND_SLICE_END = 2'd3;

  // The 10 bits of low and the margin of 16 go with every count
  localparam logic [23:0] COUNT_MARGIN = 24'd26;

  logic        held_valid;
  logic [7:0]  held_byte;
  logic [19:0] run_count;
  logic [19:0] release_count;
  logic [7:0]  release_byte;
  logic        start_active;
  logic [1:0]  start_index;
  logic        output_free;

  logic        emit;
  logic [1:0]  emit_kind;
  logic        emit_flag;
  logic [7:0]  emit_byte;
  logic [23:0] emit_held;
  logic        take;

  assign output_free = !out_valid || out_ready;

  // One action a cycle: run release, start code, or the next input
  always_comb begin
    emit = 1'b0;
    emit_kind = KIND_BYTE;
    emit_flag = 1'b0;
    emit_byte = release_byte;
    emit_held = 24'd0;
    take = 1'b0;
    if (release_count != 20'd0) begin
      emit = 1'b1;
    end else if (start_active) begin
      emit = 1'b1;
      emit_kind = KIND_START;
      emit_flag = start_index == 2'd0;
      emit_byte = {7'd0, start_index == 2'd3};
    end else if (in_valid) begin
      case (in_tag)
        TAG_BYTE: begin
          take = 1'b1;
          emit = held_valid && (in_flag || in_data != 8'hff);
          emit_byte = held_byte + {7'd0, in_flag};
        end
        TAG_NAL_START: begin
          take = 1'b1;
        end
        TAG_MB_END: begin
          take = 1'b1;
          emit = 1'b1;
          emit_kind = KIND_MB_END;
          emit_flag = in_flag;
          emit_held = {run_count + {19'd0, held_valid}, 3'd0} + {20'd0, in_data[3:0]} + COUNT_MARGIN;
        end
        default: begin
          emit = 1'b1;
          if (held_valid) begin
            emit_byte = held_byte;
          end else begin
            take = 1'b1;
            emit_kind = KIND_SLICE_END;
          end
        end
      endcase
    end
  end

  assign in_ready = output_free && release_count == 20'd0 && !start_active && take;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      run_count <= 20'd0;
      release_count <= 20'd0;
      start_active <= 1'b0;
      start_index <= 2'd0;
    end else if (output_free) begin
      if (release_count != 20'd0) begin
        release_count <= release_count - 20'd1;
      end else if (start_active) begin
        start_index <= start_index + 2'd1;
        start_active <= start_index != 2'd3;
      end else if (in_valid) begin
        case (in_tag)
          TAG_BYTE: begin
            if (in_flag || in_data != 8'hff || !held_valid) begin
              held_valid <= 1'b1;
              run_count <= 20'd0;
              release_count <= held_valid ? run_count : 20'd0;
            end else begin
              run_count <= run_count + 20'd1;
            end
          end
          TAG_NAL_START: begin
            start_active <= 1'b1;
            start_index <= 2'd0;
          end
          TAG_MB_END: begin
          end
          default: begin
            if (held_valid) begin
              held_valid <= 1'b0;
              run_count <= 20'd0;
              release_count <= run_count;
            end
          end
        endcase
      end
    end
  end

  // The released run is 0xFF, or zeros after a carry
  always_ff @(posedge clk) begin
    if (output_free && release_count == 20'd0 && !start_active && in_valid) begin
      if (in_tag == TAG_BYTE && (in_flag || in_data != 8'hff || !held_valid)) begin
        held_byte <= in_data;
        release_byte <= in_flag ? 8'h00 : 8'hff;
      end else if (in_tag != TAG_BYTE && in_tag != TAG_NAL_START && in_tag != TAG_MB_END) begin
        release_byte <= 8'hff;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && emit) begin
      out_kind <= emit_kind;
      out_flag <= emit_flag;
      out_byte <= emit_byte;
      out_held <= emit_held;
    end
  end

  // A carry needs a held byte, and a carried byte never reaches 0x100
  always_ff @(posedge clk) begin
    if (!rst && in_ready && in_tag == TAG_BYTE && in_flag) begin
      assert (held_valid && held_byte != 8'hff);
    end
    if (!rst && in_ready && in_tag == TAG_BYTE && !in_flag && in_data == 8'hff && held_valid) begin
      assert (run_count != 20'hfffff);
    end
  end

  assign busy = held_valid || release_count != 20'd0 || start_active || out_valid;

endmodule
