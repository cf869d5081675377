// Binarizer: syntax element words in, bin entries out, one entry a cycle
//
// A sequencer walks through the syntax elements of the word in hand and
// emits one bin entry per cycle, with the context index that ITU-T H.264,
// clause 9.3.3.1, gives for I slices. Whatever the first bin of a word needs
// is prepared while the word still waits at the head of the input FIFO, so
// words follow each other without a gap. The neighbour data of the
// macroblock on the left stay in registers and those of the row above in the
// row-above memory, one word per column.

module binarizer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  output logic         word_ready,
  input  logic [7:0]   frame_width,
  input  logic [7:0]   first_row,
  input  logic [7:0]   last_row,
  output logic         bin_valid,
  output logic [15:0]  bin_data,
  input  logic         bin_ready,
  input  logic         frame_end,
  output logic         busy,
  output logic         err_se_kind
);

  // Word kinds
  localparam logic [3:0] KIND_HEADER      = 4'd1;
  localparam logic [3:0] KIND_SLICE_START = 4'd2;
  localparam logic [3:0] KIND_MB          = 4'd3;
  localparam logic [3:0] KIND_RESIDUAL    = 4'd4;
  localparam logic [3:0] KIND_LEVELS      = 4'd5;
  localparam logic [3:0] KIND_SLICE_END   = 4'd6;

  // Entry kinds and control operations
  localparam logic [1:0] ENTRY_CONTEXT   = 2'd0;
  localparam logic [1:0] ENTRY_BYPASS    = 2'd1;
  localparam logic [1:0] ENTRY_TERMINATE = 2'd2;
  localparam logic [1:0] ENTRY_CONTROL   = 2'd3;

  localparam logic [1:0] OP_SLICE_START = 2'd0;
  localparam logic [1:0] OP_HEADER      = 2'd1;
  localparam logic [1:0] OP_SLICE_END   = 2'd2;
  localparam logic [1:0] OP_MB_END      = 2'd3;

  // ctxIdxInc of significant_coeff_flag and last_significant_coeff_flag in
  // 8x8 blocks (ITU-T H.264, Table 9-43), padded to 64 entries
  localparam logic [3:0] SIG_FRAME_8X8 [64] = '{
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd5, 4'd4, 4'd4, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd5, 4'd5,
    4'd4, 4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd9, 4'd10, 4'd9, 4'd8, 4'd7,
    4'd7, 4'd6, 4'd11, 4'd12, 4'd13, 4'd11, 4'd6, 4'd7, 4'd8, 4'd9, 4'd14, 4'd10, 4'd9, 4'd8, 4'd6, 4'd11,
    4'd12, 4'd13, 4'd11, 4'd6, 4'd9, 4'd14, 4'd10, 4'd9, 4'd11, 4'd12, 4'd13, 4'd11, 4'd14, 4'd10, 4'd12, 4'd0
  };

  localparam logic [3:0] SIG_FIELD_8X8 [64] = '{
    4'd0, 4'd1, 4'd1, 4'd2, 4'd2, 4'd3, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd7, 4'd7, 4'd8, 4'd4, 4'd5,
    4'd6, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11, 4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11,
    4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd11, 4'd12, 4'd11, 4'd9, 4'd9, 4'd10, 4'd10, 4'd8, 4'd13, 4'd13, 4'd9,
    4'd9, 4'd10, 4'd10, 4'd8, 4'd13, 4'd13, 4'd9, 4'd9, 4'd10, 4'd10, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14, 4'd0
  };

  localparam logic [3:0] LAST_8X8 [64] = '{
    4'd0, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1,
    4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2,
    4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4,
    4'd5, 4'd5, 4'd5, 4'd5, 4'd6, 4'd6, 4'd6, 4'd6, 4'd7, 4'd7, 4'd7, 4'd7, 4'd8, 4'd8, 4'd8, 4'd0
  };

  // Neighbour record of one macroblock edge, as kept for the left neighbour
  // and as stored in the row-above memory (bits [17:0] of the column's word,
  // [31:18] zero). For the row above the edge is the bottom of the
  // macroblock, for the left neighbour its right side; the two-bit and
  // four-bit fields list the edge blocks from left to right or top to bottom.
  //   [0]     mb_type is I_16x16 (not I_NxN)
  //   [1]     transform_size_8x8_flag
  //   [2]     intra_chroma_pred_mode is not 0
  //   [4:3]   CodedBlockPatternLuma bits of the two edge 8x8 blocks
  //           (bottom: 2 and 3, right: 1 and 3)
  //   [6:5]   CodedBlockPatternChroma
  //   [10:7]  coded_block_flag of the four edge 4x4 luma blocks
  //           (bottom: 10, 11, 14, 15, right: 5, 7, 13, 15)
  //   [12:11] coded_block_flag of the Cb and Cr DC blocks
  //   [14:13] coded_block_flag of the two edge Cb AC blocks
  //           (bottom: 2 and 3, right: 1 and 3)
  //   [16:15] the same for Cr
  //   [17]    coded_block_flag of the Intra16x16 luma DC block
  // A flag is stored as 0 when its block was not sent, which is the value
  // that the neighbour rules need for a block that the pattern leaves out.
  typedef struct packed {
    logic       luma_dc;
    logic [1:0] cr_ac;
    logic [1:0] cb_ac;
    logic [1:0] chroma_dc;
    logic [3:0] luma;
    logic [1:0] cbp_chroma;
    logic [1:0] cbp_luma;
    logic       chroma_mode;
    logic       transform;
    logic       intra_16x16;
  } edge_t;

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_WAIT,
    ST_HEADER,
    ST_SLICE_START,
    ST_END_FLAG,
    ST_MB_END,
    ST_SLICE_END,
    ST_MB_TYPE,
    ST_TRANSFORM,
    ST_PRED_MODE,
    ST_CHROMA_MODE,
    ST_CBP,
    ST_QP_DELTA,
    ST_CBF,
    ST_SIG,
    ST_LAST,
    ST_PREFIX,
    ST_SUFFIX_UNARY,
    ST_SUFFIX_BITS,
    ST_SIGN
  } state_t;

  // Registers
  state_t        state;
  logic [255:0]  word;
  logic [5:0]    step;
  logic [5:0]    position;
  logic [3:0]    level_count;
  logic [7:0]    header_left;
  logic          header_first;
  logic          end_flag;
  logic          pending_row_end;

  logic          slice_open;
  logic          slice_has_mb;
  logic          slice_field;
  logic          slice_transform;
  logic [7:0]    mb_x;
  logic [7:0]    mb_y;
  logic          mb_row_end;
  logic          left_available;
  logic          above_available;
  logic          prev_qp_nonzero;

  logic          cur_intra_16x16;
  logic          cur_transform;
  logic          cur_chroma_mode;
  logic          cur_qp_nonzero;
  logic [3:0]    cur_cbp_luma;
  logic [1:0]    cur_cbp_chroma;
  logic [15:0]   cur_luma;
  logic [3:0]    cur_cb_ac;
  logic [3:0]    cur_cr_ac;
  logic [1:0]    cur_chroma_dc;
  logic          cur_luma_dc;
  logic [5:0]    qp_delta_code;
  edge_t         left;
  edge_t         above;

  logic [2:0]    block_cat;
  logic [5:0]    map_end;
  logic [8:0]    sig_base;
  logic [8:0]    last_base;
  logic [8:0]    level_base;
  logic [8:0]    sig_context;
  logic [8:0]    last_context;
  logic [8:0]    cbf_context;
  logic [8:0]    first_bin_context;
  logic [8:0]    other_bin_context;
  logic [2:0]    level_node;
  logic [15:0]   magnitude;
  logic [15:0]   suffix_value;
  logic [3:0]    suffix_length;

  logic          row_above_ce;
  logic          row_above_we;
  logic [7:0]    row_above_addr;
  logic [17:0]   row_above_wdata;
  logic          row_above_write_pending;
  logic [7:0]    row_above_write_addr;
  logic          row_above_read;
  logic          row_above_land;
  logic [31:0]   row_above_rdata;
  logic [13:0]   row_above_unused;

  logic          out_valid;
  logic [15:0]   out_data;
  logic          kind_error;

  // Head of the input FIFO
  logic [3:0]    head_kind;
  logic [4:0]    head_mb_type;
  logic [2:0]    head_cat;
  logic [3:0]    head_block;
  logic          head_cbf;
  logic          head_mb_bad;
  logic          head_cat_bad;

  assign head_kind    = word_data[255:252];
  assign head_mb_type = word_data[249:245];
  assign head_cat     = word_data[251:249];
  assign head_block   = word_data[247:244];
  assign head_cbf     = word_data[243] | (head_cat == 3'd5);
  assign head_mb_bad  = head_mb_type > 5'd24;
  assign head_cat_bad = head_cat > 3'd5;

  // Fields of the word in hand
  logic          word_nal_start;
  logic [7:0]    word_header_bits;
  logic [1:0]    word_chroma_mode;
  logic [1:0]    word_pred_16x16;
  logic          word_sig;
  logic          word_sig_rest_zero;
  logic [15:0]   word_level;
  logic [2:0]    word_rem_mode;
  logic [10:0]   word_unused;

  assign word_nal_start     = word[251];
  assign word_header_bits   = word[231:224];
  assign word_chroma_mode   = word[244:243];
  assign word_pred_16x16    = word[246:245] - 2'd1;
  assign word_sig           = word[176];
  assign word_sig_rest_zero = ~|word[239:177];
  assign word_level         = word[15:0];
  assign word_rem_mode      = word[2:0];
  assign word_unused        = {word[255:252], word[250:247], word[242:240]};

  // Handshake
  logic advance;
  logic emitting;
  logic word_last;
  logic take;

  assign advance  = !out_valid || bin_ready;
  assign emitting = advance && (state != ST_IDLE) && (state != ST_WAIT);
  assign take     = word_valid && ((state == ST_IDLE) || (emitting && word_last && (state != ST_SLICE_END)));

  assign word_ready = (state == ST_IDLE) || (emitting && word_last && (state != ST_SLICE_END));

  // Neighbour condition terms
  logic [1:0] mb_type_increment;
  logic [1:0] transform_increment;
  logic [1:0] chroma_mode_increment;
  logic [1:0] chroma_cbp_increment;
  logic [1:0] chroma_two_increment;
  logic       cbp_term_a;
  logic       cbp_term_b;

  assign mb_type_increment     = {1'b0, left_available && left.intra_16x16}
                               + {1'b0, above_available && above.intra_16x16};
  assign transform_increment   = {1'b0, left_available && left.transform}
                               + {1'b0, above_available && above.transform};
  assign chroma_mode_increment = {1'b0, left_available && left.chroma_mode}
                               + {1'b0, above_available && above.chroma_mode};
  assign chroma_cbp_increment  = {above_available && (above.cbp_chroma != 2'd0),
                                  left_available && (left.cbp_chroma != 2'd0)};
  assign chroma_two_increment  = {above_available && above.cbp_chroma[1],
                                  left_available && left.cbp_chroma[1]};

  always_comb begin
    case (step[1:0])
      2'd0: begin
        cbp_term_a = left_available && !left.cbp_luma[0];
        cbp_term_b = above_available && !above.cbp_luma[0];
      end
      2'd1: begin
        cbp_term_a = !cur_cbp_luma[0];
        cbp_term_b = above_available && !above.cbp_luma[1];
      end
      2'd2: begin
        cbp_term_a = left_available && !left.cbp_luma[1];
        cbp_term_b = !cur_cbp_luma[0];
      end
      default: begin
        cbp_term_a = !cur_cbp_luma[2];
        cbp_term_b = !cur_cbp_luma[1];
      end
    endcase
  end

  // coded_block_flag context of the word at the head
  logic [1:0] head_luma_x;
  logic [1:0] head_luma_y;
  logic       head_chroma_x;
  logic       head_chroma_y;
  logic       head_component;
  logic [3:0] head_cb_or_cr;
  logic [1:0] head_edge_a;
  logic [1:0] head_edge_b;
  logic       cbf_term_a;
  logic       cbf_term_b;

  assign head_luma_x    = {head_block[2], head_block[0]};
  assign head_luma_y    = {head_block[3], head_block[1]};
  assign head_chroma_x  = head_block[0];
  assign head_chroma_y  = head_block[1];
  assign head_component = (head_cat == 3'd3) ? head_block[0] : head_block[2];
  assign head_cb_or_cr  = head_component ? cur_cr_ac : cur_cb_ac;
  assign head_edge_a    = head_component ? left.cr_ac : left.cb_ac;
  assign head_edge_b    = head_component ? above.cr_ac : above.cb_ac;

  // An unavailable neighbour of an intra macroblock counts as coded
  always_comb begin
    case (head_cat)
      3'd0: begin
        cbf_term_a = !left_available || left.luma_dc;
        cbf_term_b = !above_available || above.luma_dc;
      end
      3'd3: begin
        cbf_term_a = !left_available || left.chroma_dc[head_component];
        cbf_term_b = !above_available || above.chroma_dc[head_component];
      end
      3'd4: begin
        if (head_chroma_x) begin
          cbf_term_a = head_cb_or_cr[{head_chroma_y, 1'b0}];
        end else begin
          cbf_term_a = !left_available || head_edge_a[head_chroma_y];
        end
        if (head_chroma_y) begin
          cbf_term_b = head_cb_or_cr[{1'b0, head_chroma_x}];
        end else begin
          cbf_term_b = !above_available || head_edge_b[head_chroma_x];
        end
      end
      default: begin
        if (head_luma_x != 2'd0) begin
          cbf_term_a = cur_luma[{head_luma_y, head_luma_x - 2'd1}];
        end else begin
          cbf_term_a = !left_available || left.luma[head_luma_y];
        end
        if (head_luma_y != 2'd0) begin
          cbf_term_b = cur_luma[{head_luma_y - 2'd1, head_luma_x}];
        end else begin
          cbf_term_b = !above_available || above.luma[head_luma_x];
        end
      end
    endcase
  end

  // Context bases of the residual block at the head
  logic [8:0] head_cat_offset;
  logic [8:0] head_sig_context;
  logic [8:0] head_last_context;
  logic [8:0] head_level_base;
  logic [5:0] head_map_end;

  always_comb begin
    case (head_cat)
      3'd0: begin
        head_cat_offset = 9'd0;
        head_level_base = 9'd227;
        head_map_end    = 6'd14;
      end
      3'd1: begin
        head_cat_offset = 9'd15;
        head_level_base = 9'd237;
        head_map_end    = 6'd13;
      end
      3'd2: begin
        head_cat_offset = 9'd29;
        head_level_base = 9'd247;
        head_map_end    = 6'd14;
      end
      3'd3: begin
        head_cat_offset = 9'd44;
        head_level_base = 9'd257;
        head_map_end    = 6'd2;
      end
      3'd4: begin
        head_cat_offset = 9'd47;
        head_level_base = 9'd266;
        head_map_end    = 6'd13;
      end
      default: begin
        head_cat_offset = 9'd0;
        head_level_base = 9'd426;
        head_map_end    = 6'd62;
      end
    endcase
  end

  // Frame and field ranges of the significance map contexts
  always_comb begin
    if (head_cat == 3'd5) begin
      head_sig_context  = slice_field ? 9'd436 : 9'd402;
      head_last_context = slice_field ? 9'd451 : 9'd417;
    end else begin
      head_sig_context  = (slice_field ? 9'd277 : 9'd105) + head_cat_offset;
      head_last_context = (slice_field ? 9'd338 : 9'd166) + head_cat_offset;
    end
  end

  // Context increments of the next scan position
  logic [5:0] next_position;
  logic [3:0] next_sig_increment;
  logic [3:0] next_last_increment;

  assign next_position = position + 6'd1;

  always_comb begin
    case (block_cat)
      3'd3: begin
        next_sig_increment  = (next_position > 6'd2) ? 4'd2 : next_position[3:0];
        next_last_increment = next_sig_increment;
      end
      3'd5: begin
        next_sig_increment  = slice_field ? SIG_FIELD_8X8[next_position] : SIG_FRAME_8X8[next_position];
        next_last_increment = LAST_8X8[next_position];
      end
      default: begin
        next_sig_increment  = next_position[3:0];
        next_last_increment = next_position[3:0];
      end
    endcase
  end

  // Level contexts from the node of ITU-T H.264, clause 9.3.3.1.3: nodes 0
  // to 3 count levels equal to one, nodes 4 to 7 levels above one
  logic [2:0] next_node;
  logic [3:0] first_bin_increment;
  logic [3:0] other_bin_increment;
  logic       level_is_one;

  assign level_is_one = magnitude == 16'd1;

  always_comb begin
    if (level_is_one) begin
      next_node = (level_node < 3'd3) ? level_node + 3'd1 : level_node;
    end else if (level_node < 3'd4) begin
      next_node = 3'd4;
    end else begin
      next_node = (level_node == 3'd7) ? 3'd7 : level_node + 3'd1;
    end
  end

  always_comb begin
    first_bin_increment = next_node[2] ? 4'd0 : {2'd0, next_node[1:0]} + 4'd1;
    other_bin_increment = next_node[2] ? 4'd5 + {2'd0, next_node[1:0]} + 4'd1 : 4'd5;
    if ((block_cat == 3'd3) && (next_node == 3'd7)) begin
      other_bin_increment = 4'd8;
    end
  end

  // Level magnitude and the Exp-Golomb suffix
  logic [15:0] level_magnitude;
  logic        level_above_one;
  logic        prefix_bin;
  logic [3:0]  suffix_msb;

  assign level_magnitude = word_level[15] ? 16'd0 - word_level : word_level;
  assign level_above_one = !((word_level == 16'd0) || (word_level == 16'd1) || (word_level == 16'hffff));
  assign prefix_bin      = (step == 6'd0) ? level_above_one : (magnitude > {10'd0, step} + 16'd1);

  always_comb begin
    suffix_msb = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (suffix_value[i]) begin
        suffix_msb = i[3:0];
      end
    end
  end

  // Sequencer: entry of this cycle and the next state
  logic [1:0]  entry_kind;
  logic        entry_value;
  logic [8:0]  entry_context;
  logic [1:0]  entry_op;
  logic [11:0] entry_payload;
  state_t      next_state;
  logic [5:0]  next_step;
  logic        step_position;
  logic        shift_header;
  logic        shift_pred;
  logic        shift_sig;
  logic        shift_level;
  logic        level_done;
  logic [2:0]  header_size;

  assign header_size = (header_left >= 8'd8) ? 3'd7 : header_left[2:0] - 3'd1;

  always_comb begin
    entry_kind    = ENTRY_CONTEXT;
    entry_value   = 1'b0;
    entry_context = 9'd0;
    entry_op      = OP_SLICE_START;
    entry_payload = 12'd0;
    next_state    = state;
    next_step     = step + 6'd1;
    word_last     = 1'b0;
    step_position = 1'b0;
    shift_header  = 1'b0;
    shift_pred    = 1'b0;
    shift_sig     = 1'b0;
    shift_level   = 1'b0;
    level_done    = 1'b0;

    case (state)
      ST_HEADER: begin
        entry_kind    = ENTRY_CONTROL;
        entry_op      = OP_HEADER;
        entry_payload = {header_first && word_nal_start, header_size, word_header_bits};
        shift_header  = 1'b1;
        word_last     = header_left <= 8'd8;
      end

      ST_SLICE_START: begin
        entry_kind    = ENTRY_CONTROL;
        entry_op      = OP_SLICE_START;
        entry_payload = {4'd0, word[7:0]};
        word_last     = 1'b1;
      end

      ST_END_FLAG: begin
        entry_kind  = ENTRY_TERMINATE;
        entry_value = end_flag;
        next_state  = slice_has_mb ? ST_MB_END : ST_SLICE_END;
      end

      ST_MB_END: begin
        entry_kind    = ENTRY_CONTROL;
        entry_op      = OP_MB_END;
        entry_payload = {11'd0, pending_row_end};
        next_state    = end_flag ? ST_SLICE_END : ST_MB_TYPE;
        next_step     = 6'd0;
      end

      ST_SLICE_END: begin
        entry_kind = ENTRY_CONTROL;
        entry_op   = OP_SLICE_END;
        next_state = ST_WAIT;
        word_last  = 1'b1;
      end

      // mb_type, I slice binarization (Table 9-36)
      ST_MB_TYPE: begin
        case (step[2:0])
          3'd0: begin
            entry_value   = cur_intra_16x16;
            entry_context = 9'd3 + {7'd0, mb_type_increment};
            if (!cur_intra_16x16) begin
              next_state = slice_transform ? ST_TRANSFORM : ST_PRED_MODE;
              next_step  = 6'd0;
            end
          end
          3'd1: begin
            entry_kind = ENTRY_TERMINATE;
          end
          3'd2: begin
            entry_value   = cur_cbp_luma[0];
            entry_context = 9'd6;
          end
          3'd3: begin
            entry_value   = cur_cbp_chroma != 2'd0;
            entry_context = 9'd7;
            next_step     = (cur_cbp_chroma != 2'd0) ? 6'd4 : 6'd5;
          end
          3'd4: begin
            entry_value   = cur_cbp_chroma[1];
            entry_context = 9'd8;
          end
          3'd5: begin
            entry_value   = word_pred_16x16[1];
            entry_context = 9'd9;
          end
          default: begin
            entry_value   = word_pred_16x16[0];
            entry_context = 9'd10;
            next_state    = ST_CHROMA_MODE;
            next_step     = 6'd0;
          end
        endcase
      end

      ST_TRANSFORM: begin
        entry_value   = cur_transform;
        entry_context = 9'd399 + {7'd0, transform_increment};
        next_state    = ST_PRED_MODE;
        next_step     = 6'd0;
      end

      // prev_intra_pred_mode_flag, then rem_intra_pred_mode least
      // significant bit first
      ST_PRED_MODE: begin
        if (step == 6'd0) begin
          entry_value   = word[3];
          entry_context = 9'd68;
        end else begin
          entry_value   = word_rem_mode[step[1:0] - 2'd1];
          entry_context = 9'd69;
        end
        if (((step == 6'd0) && word[3]) || (step == 6'd3)) begin
          shift_pred    = 1'b1;
          step_position = 1'b1;
          next_step     = 6'd0;
          if (position[3:0] == (cur_transform ? 4'd3 : 4'd15)) begin
            next_state = ST_CHROMA_MODE;
          end
        end
      end

      ST_CHROMA_MODE: begin
        entry_value   = word_chroma_mode > step[1:0];
        entry_context = (step == 6'd0) ? 9'd64 + {7'd0, chroma_mode_increment} : 9'd67;
        if (!entry_value || (step == 6'd2)) begin
          next_state = cur_intra_16x16 ? ST_QP_DELTA : ST_CBP;
          next_step  = 6'd0;
        end
      end

      ST_CBP: begin
        if (step[2]) begin
          entry_value   = step[0] ? cur_cbp_chroma[1] : (cur_cbp_chroma != 2'd0);
          entry_context = step[0] ? 9'd81 + {7'd0, chroma_two_increment} : 9'd77 + {7'd0, chroma_cbp_increment};
          if (step[0] || (cur_cbp_chroma == 2'd0)) begin
            next_state = ST_QP_DELTA;
            next_step  = 6'd0;
            word_last  = (cur_cbp_luma == 4'd0) && (cur_cbp_chroma == 2'd0);
          end
        end else begin
          entry_value   = cur_cbp_luma[step[1:0]];
          entry_context = 9'd73 + {7'd0, cbp_term_b, cbp_term_a};
        end
      end

      // mb_qp_delta, mapped to unsigned and unary
      ST_QP_DELTA: begin
        entry_value = step != qp_delta_code;
        if (step == 6'd0) begin
          entry_context = 9'd60 + {8'd0, prev_qp_nonzero};
        end else begin
          entry_context = (step == 6'd1) ? 9'd62 : 9'd63;
        end
        word_last = !entry_value;
      end

      ST_CBF: begin
        entry_value   = word[243];
        entry_context = cbf_context;
        next_state    = ST_SIG;
        word_last     = !word[243];
      end

      // Significance map in scan order; the coefficient after map_end is
      // significant when no last flag came before
      ST_SIG: begin
        entry_value   = word_sig;
        entry_context = sig_context;
        if (word_sig) begin
          next_state = ST_LAST;
        end else if (position == map_end) begin
          next_state = ST_PREFIX;
          next_step  = 6'd0;
          word_last  = level_count == 4'd0;
        end else begin
          shift_sig     = 1'b1;
          step_position = 1'b1;
        end
      end

      ST_LAST: begin
        entry_value   = word_sig_rest_zero;
        entry_context = last_context;
        if (word_sig_rest_zero || (position == map_end)) begin
          next_state = ST_PREFIX;
          next_step  = 6'd0;
          word_last  = level_count == 4'd0;
        end else begin
          next_state    = ST_SIG;
          shift_sig     = 1'b1;
          step_position = 1'b1;
        end
      end

      // coeff_abs_level_minus1: TU prefix of up to 14 bins, then an
      // Exp-Golomb suffix of order 0 in bypass bins
      ST_PREFIX: begin
        entry_value   = prefix_bin;
        entry_context = (step == 6'd0) ? first_bin_context : other_bin_context;
        if (!prefix_bin) begin
          next_state = ST_SIGN;
        end else if (step == 6'd13) begin
          next_state = ST_SUFFIX_UNARY;
          next_step  = 6'd0;
        end
      end

      ST_SUFFIX_UNARY: begin
        entry_kind  = ENTRY_BYPASS;
        entry_value = step[3:0] != suffix_length;
        if (!entry_value) begin
          next_state = (suffix_length == 4'd0) ? ST_SIGN : ST_SUFFIX_BITS;
          next_step  = {2'd0, suffix_length - 4'd1};
        end
      end

      ST_SUFFIX_BITS: begin
        entry_kind  = ENTRY_BYPASS;
        entry_value = suffix_value[step[3:0]];
        next_step   = step - 6'd1;
        if (step == 6'd0) begin
          next_state = ST_SIGN;
        end
      end

      ST_SIGN: begin
        entry_kind  = ENTRY_BYPASS;
        entry_value = word_level[15];
        level_done  = 1'b1;
        shift_level = 1'b1;
        next_state  = ST_PREFIX;
        next_step   = 6'd0;
        word_last   = level_count == 4'd1;
      end

      default: begin
        next_state = state;
      end
    endcase
  end

  // First state of the word at the head
  state_t head_state;

  always_comb begin
    case (head_kind)
      KIND_HEADER:      head_state = (word_data[247:240] != 8'd0) ? ST_HEADER : ST_IDLE;
      KIND_SLICE_START: head_state = ST_SLICE_START;
      KIND_MB:          head_state = head_mb_bad ? ST_IDLE : (slice_has_mb ? ST_END_FLAG : ST_MB_TYPE);
      KIND_RESIDUAL:    head_state = head_cat_bad ? ST_IDLE : ((head_cat == 3'd5) ? ST_SIG : ST_CBF);
      KIND_LEVELS:      head_state = (word_data[251:248] != 4'd0) ? ST_PREFIX : ST_IDLE;
      KIND_SLICE_END:   head_state = ST_END_FLAG;
      default:          head_state = ST_IDLE;
    endcase
  end

  logic take_header;
  logic take_slice_start;
  logic take_mb;
  logic take_residual;
  logic take_levels;
  logic take_slice_end;
  logic take_bad;

  assign take_header      = take && (head_kind == KIND_HEADER);
  assign take_slice_start = take && (head_kind == KIND_SLICE_START);
  assign take_mb          = take && (head_kind == KIND_MB) && !head_mb_bad;
  assign take_residual    = take && (head_kind == KIND_RESIDUAL) && !head_cat_bad;
  assign take_levels      = take && (head_kind == KIND_LEVELS);
  assign take_slice_end   = take && (head_kind == KIND_SLICE_END);
  assign take_bad         = take && !(take_header || take_slice_start || take_mb || take_residual || take_levels || take_slice_end);

  // Macroblock fields at the head
  logic       head_intra_16x16;
  logic [4:0] head_type_index;
  logic [1:0] head_cbp_chroma;
  logic [3:0] head_cbp_luma;
  logic       head_transform;
  logic       head_qp_coded;
  logic [6:0] head_qp_delta;
  logic [5:0] head_qp_code;

  assign head_intra_16x16 = head_mb_type != 5'd0;
  assign head_type_index  = head_mb_type - 5'd1;
  assign head_transform   = word_data[250] && slice_transform && !head_intra_16x16;
  assign head_qp_delta    = word_data[236:230];

  always_comb begin
    if (head_intra_16x16) begin
      head_cbp_luma = {4{head_type_index >= 5'd12}};
      case (head_type_index[4:2])
        3'd0, 3'd3: head_cbp_chroma = 2'd0;
        3'd1, 3'd4: head_cbp_chroma = 2'd1;
        default:    head_cbp_chroma = 2'd2;
      endcase
    end else begin
      head_cbp_luma   = word_data[240:237];
      head_cbp_chroma = word_data[242:241];
    end
  end

  assign head_qp_coded = head_intra_16x16 || (head_cbp_luma != 4'd0) || (head_cbp_chroma != 2'd0);
  assign head_qp_code  = head_qp_delta[6] ? 6'd0 - {head_qp_delta[4:0], 1'b0} : {head_qp_delta[4:0], 1'b0} - {5'd0, head_qp_delta != 7'd0};

  // Position of the macroblock at the head
  logic [7:0] head_mb_x;
  logic [7:0] head_mb_y;

  always_comb begin
    if (!slice_has_mb) begin
      head_mb_x = 8'd0;
      head_mb_y = first_row;
    end else if (mb_row_end) begin
      head_mb_x = 8'd0;
      head_mb_y = mb_y + 8'd1;
    end else begin
      head_mb_x = mb_x + 8'd1;
      head_mb_y = mb_y;
    end
  end

  // Edges of the macroblock in hand
  edge_t bottom_edge;
  edge_t right_edge;

  assign bottom_edge = '{
    luma_dc:     cur_luma_dc,
    cr_ac:       cur_cr_ac[3:2],
    cb_ac:       cur_cb_ac[3:2],
    chroma_dc:   cur_chroma_dc,
    luma:        cur_luma[15:12],
    cbp_chroma:  cur_cbp_chroma,
    cbp_luma:    cur_cbp_luma[3:2],
    chroma_mode: cur_chroma_mode,
    transform:   cur_transform,
    intra_16x16: cur_intra_16x16
  };

  assign right_edge = '{
    luma_dc:     cur_luma_dc,
    cr_ac:       {cur_cr_ac[3], cur_cr_ac[1]},
    cb_ac:       {cur_cb_ac[3], cur_cb_ac[1]},
    chroma_dc:   cur_chroma_dc,
    luma:        {cur_luma[15], cur_luma[11], cur_luma[7], cur_luma[3]},
    cbp_chroma:  cur_cbp_chroma,
    cbp_luma:    {cur_cbp_luma[3], cur_cbp_luma[1]},
    chroma_mode: cur_chroma_mode,
    transform:   cur_transform,
    intra_16x16: cur_intra_16x16
  };

  // Word register
  logic word_enable;
  logic word_clk;

  // The gate opens in every state that may shift, which keeps its enable
  // shallow; the shift conditions themselves select below.
  logic shifting_state;

  assign shifting_state = (state == ST_HEADER) || (state == ST_PRED_MODE) || (state == ST_SIG)
                        || (state == ST_LAST) || (state == ST_SIGN);
  assign word_enable    = take || (advance && shifting_state);

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (take) begin
      word <= word_data;
    end else if (shift_header) begin
      word[231:0] <= {word[223:0], 8'd0};
    end else if (shift_pred) begin
      word[63:0] <= {4'd0, word[63:4]};
    end else if (shift_sig) begin
      word[239:176] <= {1'b0, word[239:177]};
    end else if (shift_level) begin
      word[239:0] <= {16'd0, word[239:16]};
    end
  end

  // Sequencer registers
  logic sequencer_enable;
  logic sequencer_clk;

  assign sequencer_enable = advance || take || frame_end;

  clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      state     <= ST_IDLE;
      out_valid <= 1'b0;
    end else begin
      if (take) begin
        state <= head_state;
      end else if (emitting && word_last) begin
        state <= (state == ST_SLICE_END) ? ST_WAIT : ST_IDLE;
      end else if (emitting) begin
        state <= next_state;
      end else if ((state == ST_WAIT) && frame_end) begin
        state <= ST_IDLE;
      end
      if (advance) begin
        out_valid <= emitting;
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (emitting) begin
      if (entry_kind == ENTRY_CONTROL) begin
        out_data <= {entry_kind, entry_op, entry_payload};
      end else if (entry_kind == ENTRY_CONTEXT) begin
        out_data <= {entry_kind, entry_value, entry_context, 4'd0};
      end else begin
        out_data <= {entry_kind, entry_value, 13'd0};
      end
    end
  end

  // The error pulse lives outside the gated group, so that it lasts one
  // cycle even when the output stalls.
  always_ff @(posedge clk) begin
    if (rst) begin
      kind_error <= 1'b0;
    end else begin
      kind_error <= take_bad;
    end
  end

  // Counters of the element in hand
  always_ff @(posedge sequencer_clk) begin
    if (take) begin
      step     <= 6'd0;
      position <= 6'd0;
    end else if (emitting) begin
      step <= next_step;
      if (step_position) begin
        position <= next_position;
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (take_header) begin
      header_left  <= word_data[247:240];
      header_first <= 1'b1;
    end else if (emitting && shift_header) begin
      header_left  <= header_left - 8'd8;
      header_first <= 1'b0;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (take_residual) begin
      level_count <= word_data[175:172];
    end else if (take_levels) begin
      level_count <= word_data[251:248];
    end else if (emitting && level_done) begin
      level_count <= level_count - 4'd1;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (take_mb) begin
      end_flag        <= 1'b0;
      pending_row_end <= mb_row_end;
    end else if (take_slice_end) begin
      end_flag        <= 1'b1;
      pending_row_end <= mb_row_end;
    end
  end

  // Residual block contexts
  always_ff @(posedge sequencer_clk) begin
    if (take_residual) begin
      block_cat    <= head_cat;
      map_end      <= head_map_end;
      sig_base     <= head_sig_context;
      last_base    <= head_last_context;
      level_base   <= head_level_base;
      sig_context  <= head_sig_context;
      last_context <= head_last_context;
      cbf_context  <= 9'd85 + {4'd0, head_cat, cbf_term_b, cbf_term_a};
    end else if (emitting && step_position && ((state == ST_SIG) || (state == ST_LAST))) begin
      sig_context  <= sig_base + {5'd0, next_sig_increment};
      last_context <= last_base + {5'd0, next_last_increment};
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (take_residual) begin
      level_node        <= 3'd0;
      first_bin_context <= head_level_base + 9'd1;
      other_bin_context <= head_level_base + 9'd5;
    end else if (emitting && level_done) begin
      level_node        <= next_node;
      first_bin_context <= level_base + {5'd0, first_bin_increment};
      other_bin_context <= level_base + {5'd0, other_bin_increment};
    end
  end

  // The magnitude is taken with the first prefix bin; the suffix value and
  // its length settle two bins later, long before the 14th prefix bin.
  always_ff @(posedge sequencer_clk) begin
    if (emitting && (state == ST_PREFIX)) begin
      if (step == 6'd0) begin
        magnitude <= level_magnitude;
      end
      suffix_value  <= magnitude - 16'd14;
      suffix_length <= suffix_msb;
    end
  end

  // Slice and macroblock position
  logic neighbour_enable;
  logic neighbour_clk;

  assign neighbour_enable = take || row_above_ce || row_above_land || row_above_write_pending || (emitting && (state == ST_SLICE_END));

  clock_gate u_gate_neighbour (
    .clk         (clk),
    .enable      (neighbour_enable),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    if (rst) begin
      slice_open      <= 1'b0;
      slice_has_mb    <= 1'b0;
      slice_field     <= 1'b0;
      slice_transform <= 1'b0;
      prev_qp_nonzero <= 1'b0;
    end else if (take_slice_start) begin
      slice_open      <= 1'b1;
      slice_has_mb    <= 1'b0;
      slice_field     <= word_data[6];
      slice_transform <= word_data[7];
      prev_qp_nonzero <= 1'b0;
    end else if (take_mb) begin
      slice_has_mb    <= 1'b1;
      prev_qp_nonzero <= slice_has_mb && cur_qp_nonzero;
    end else if (emitting && (state == ST_SLICE_END)) begin
      slice_open <= 1'b0;
    end
  end

  always_ff @(posedge neighbour_clk) begin
    if (take_mb) begin
      mb_x            <= head_mb_x;
      mb_y            <= head_mb_y;
      mb_row_end      <= head_mb_x == frame_width - 8'd1;
      left_available  <= head_mb_x != 8'd0;
      above_available <= head_mb_y != first_row;
      left            <= right_edge;
    end
  end

  // Macroblock in hand
  always_ff @(posedge neighbour_clk) begin
    if (take_mb) begin
      cur_intra_16x16 <= head_intra_16x16;
      cur_transform   <= head_transform;
      cur_chroma_mode <= word_data[244:243] != 2'd0;
      cur_qp_nonzero  <= head_qp_coded && (head_qp_delta != 7'd0);
      cur_cbp_luma    <= head_cbp_luma;
      cur_cbp_chroma  <= head_cbp_chroma;
      qp_delta_code   <= head_qp_code;
      cur_luma        <= 16'd0;
      cur_cb_ac       <= 4'd0;
      cur_cr_ac       <= 4'd0;
      cur_chroma_dc   <= 2'd0;
      cur_luma_dc     <= 1'b0;
    end else if (take_residual) begin
      case (head_cat)
        3'd0: cur_luma_dc <= head_cbf;
        3'd3: cur_chroma_dc[head_block[0]] <= head_cbf;
        3'd4: begin
          if (head_block[2]) begin
            cur_cr_ac[head_block[1:0]] <= head_cbf;
          end else begin
            cur_cb_ac[head_block[1:0]] <= head_cbf;
          end
        end
        3'd5: begin
          cur_luma[{head_block[1], 1'b0, head_block[0], 1'b0}] <= 1'b1;
          cur_luma[{head_block[1], 1'b0, head_block[0], 1'b1}] <= 1'b1;
          cur_luma[{head_block[1], 1'b1, head_block[0], 1'b0}] <= 1'b1;
          cur_luma[{head_block[1], 1'b1, head_block[0], 1'b1}] <= 1'b1;
        end
        default: cur_luma[{head_luma_y, head_luma_x}] <= head_cbf;
      endcase
    end
  end

  // Row-above memory. The macroblock at the head is read as it is taken,
  // the one just finished is written a cycle later, and the read data land
  // in the cycle after that, before the first bin that needs them. With a
  // frame one macroblock wide the row above is the macroblock just
  // finished, whose word is still in the write register.
  always_ff @(posedge neighbour_clk) begin
    if (rst) begin
      row_above_ce            <= 1'b0;
      row_above_we            <= 1'b0;
      row_above_read          <= 1'b0;
      row_above_land          <= 1'b0;
      row_above_write_pending <= 1'b0;
    end else begin
      row_above_read <= take_mb;
      row_above_land <= row_above_read;
      if (take_mb) begin
        row_above_ce            <= 1'b1;
        row_above_we            <= 1'b0;
        row_above_write_pending <= slice_has_mb;
      end else if (row_above_write_pending) begin
        row_above_ce            <= 1'b1;
        row_above_we            <= 1'b1;
        row_above_write_pending <= 1'b0;
      end else begin
        row_above_ce <= 1'b0;
        row_above_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge neighbour_clk) begin
    if (take_mb) begin
      row_above_addr       <= head_mb_x;
      row_above_write_addr <= mb_x;
      row_above_wdata      <= bottom_edge;
    end else if (row_above_write_pending) begin
      row_above_addr <= row_above_write_addr;
    end
  end

  always_ff @(posedge neighbour_clk) begin
    if (row_above_land) begin
      above <= (frame_width == 8'd1) ? row_above_wdata : row_above_rdata[17:0];
    end
  end

  assign row_above_unused = row_above_rdata[31:18];

  sram_256x32 u_row_above (
    .clk   (clk),
    .ce    (row_above_ce),
    .we    (row_above_we),
    .addr  (row_above_addr),
    .wdata ({14'd0, row_above_wdata}),
    .rdata (row_above_rdata)
  );

  // Outputs
  assign bin_valid   = out_valid;
  assign bin_data    = out_data;
  assign busy        = slice_open || out_valid || ((state != ST_IDLE) && (state != ST_WAIT));
  assign err_se_kind = kind_error;

  // A macroblock beyond the band's last row means the encoder sent too many
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !take_mb || (head_mb_y <= last_row))
    else $error("macroblock row %0d is past the band's last row %0d", head_mb_y, last_row);

endmodule
