// Binary arithmetic coder of one engine, ITU-T H.264, clause 9.3.4
//
// One bin a cycle in three stages. The head of a two-entry input queue reads
// its context from the flip-flop cache and looks up the four LPS ranges of
// that state. The bin stage holds the range and the state of the bin in
// flight, computes the new range and state, and writes the state back at the
// end of its cycle. When the next bin has the same context it takes the new
// state and its LPS ranges in place of the cache read. The low stage, one
// cycle behind, adds to the 10-bit low and shifts out the renormalization
// bits with their carry. Carries and outstanding bits are left to the bit
// packer. Control entries pass through in order, and SLICE_START holds the
// bin stage while the context table is read and every context initialised,
// four a cycle (103 table words: words 3 to 14 hold no I-slice context).
//
// pk_data (to bit_packer), by [31:30]:
//   0 coded bits: [29] carry into the bits sent before, [28:25] count 0 to 10,
//     [24:15] bits, first in [24], zero past the count
//   1 header bits: [29] nal_start, [28:25] count 1 to 8, [24:17] bits, first in [24]
//   2 SLICE_START
//   3 marker: [29] 0 SLICE_END, 1 MB_END; [28] row_end of MB_END

module arith_coder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic [15:0] bin_data,
  output logic        bin_ready,
  output logic        tbl_rd_req,
  output logic [6:0]  tbl_rd_addr,
  input  logic        tbl_rd_gnt,
  input  logic [63:0] tbl_rd_data,
  output logic        pk_valid,
  output logic [31:0] pk_data,
  input  logic        pk_ready,
  output logic        busy
);

  // Bin entry kinds and control operations
  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_BYPASS = 2'd1;
  localparam logic [1:0] KIND_TERMINATE = 2'd2;
  localparam logic [1:0] KIND_CONTROL = 2'd3;
  localparam logic [1:0] CONTROL_SLICE_START = 2'd0;
  localparam logic [1:0] CONTROL_HEADER = 2'd1;
  localparam logic [1:0] CONTROL_SLICE_END = 2'd2;

  // Low stage operations
  localparam logic [2:0] LOW_ARITH = 3'd0;
  localparam logic [2:0] LOW_BYPASS = 3'd1;
  localparam logic [2:0] LOW_FLUSH = 3'd2;
  localparam logic [2:0] LOW_HEADER = 3'd3;
  localparam logic [2:0] LOW_SLICE_START = 3'd4;
  localparam logic [2:0] LOW_SLICE_END = 3'd5;
  localparam logic [2:0] LOW_MB_END = 3'd6;

  // Context table words that hold contexts 0 to 10 and 60 to 459
  localparam logic [6:0] FIRST_SKIPPED_WORD = 7'd3;
  localparam logic [6:0] RESUME_WORD = 7'd15;
  localparam logic [6:0] LAST_WORD = 7'd114;

  typedef enum logic [1:0] {
    INIT_IDLE,
    INIT_READ,
    INIT_WAIT,
    INIT_DONE
  } init_phase_t;

  logic [1:0]       queue_valid;
  logic [1:0][15:0] queue_data;
  logic             queue_push;
  logic             queue_pop;
  logic [15:0]      head;
  logic [1:0]       head_kind;
  logic [8:0]       head_context;

  logic        bin_stage_valid;
  logic [15:0] bin_stage_entry;
  logic [6:0]  bin_stage_state;
  logic [3:0][7:0] bin_stage_lps;
  logic [8:0]  range;
  logic [1:0]  bin_kind;
  logic        bin_value;
  logic [8:0]  bin_context;
  logic [1:0]  bin_control;
  logic        bin_is_slice_start;
  logic        bin_hold;
  logic        bin_fire;
  logic        bin_load;
  logic        advance;

  logic [6:0]       cache_state;
  logic             forward;
  logic [3:0][7:0]  cache_lps;
  logic [3:0][7:0]  updated_lps;
  logic [3:0][8:0]  quadrant_lps_renormed;
  logic [3:0][2:0]  quadrant_lps_shift;
  logic [7:0]       range_lps;
  logic [8:0]       range_lps_renormed;
  logic [2:0]       lps_shift;
  logic [8:0]       range_mps;
  logic [8:0]       range_terminate;
  logic             is_lps;
  logic [6:0]       updated_state;
  logic [8:0]       next_range;
  logic             cache_write;

  logic        low_stage_valid;
  logic [2:0]  low_operation;
  logic [8:0]  low_add;
  logic [2:0]  low_shift;
  logic [11:0] low_payload;
  logic [2:0]  next_low_operation;
  logic [8:0]  next_low_add;
  logic [2:0]  next_low_shift;

  logic [9:0]  low;
  logic        first_bit_pending;
  logic [9:0]  low_base;
  logic [10:0] low_sum;
  logic [9:0]  next_low;
  logic        message_carry;
  logic [3:0]  message_count;
  logic [9:0]  message_bits;
  logic [3:0]  sent_count;
  logic [9:0]  sent_bits;
  logic        drop_first;
  logic        message_valid;
  logic [31:0] message;
  logic [7:0]  header_mask;

  init_phase_t init_phase;
  logic [6:0]  request_word;
  logic        response_valid;
  logic [6:0]  response_word;
  logic        init_state_valid;
  logic [6:0]  init_state_word;
  logic [3:0][6:0] init_states;

  // The whole pipeline moves when the output register is free
  assign advance = !pk_valid || pk_ready;

  // Input queue, entry 0 is the head
  assign bin_ready = !queue_valid[1];
  assign queue_push = bin_valid && bin_ready;
  assign queue_pop = bin_load && queue_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else begin
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] || queue_push;
        queue_valid[1] <= queue_valid[1] && queue_push;
      end else if (queue_push) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_valid[1]) begin
        queue_data[0] <= queue_data[1];
      end else begin
        queue_data[0] <= bin_data;
      end
      queue_data[1] <= bin_data;
    end else if (queue_push) begin
      if (queue_valid[0]) begin
        queue_data[1] <= bin_data;
      end else begin
        queue_data[0] <= bin_data;
      end
    end
  end

  assign head = queue_data[0];
  assign head_kind = head[15:14];
  assign head_context = head[12:4];

  // Bin stage fields
  assign bin_kind = bin_stage_entry[15:14];
  assign bin_value = bin_stage_entry[13];
  assign bin_context = bin_stage_entry[12:4];
  assign bin_control = bin_stage_entry[13:12];
  assign bin_is_slice_start = bin_stage_valid && bin_kind == KIND_CONTROL && bin_control == CONTROL_SLICE_START;
  assign bin_hold = bin_is_slice_start && init_phase != INIT_DONE;
  assign bin_load = advance && !bin_hold;
  assign bin_fire = bin_load && bin_stage_valid;

  // Context read a cycle ahead; a repeat of the bin in flight takes its new state
  context_cache u_cache (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_index   (head_context),
    .read_state   (cache_state),
    .write_enable (cache_write),
    .write_index  (bin_context),
    .write_state  (updated_state),
    .init_enable  (init_state_valid),
    .init_word    (init_state_word),
    .init_states  (init_states)
  );

  assign forward = bin_stage_valid && bin_kind == KIND_CONTEXT && head_kind == KIND_CONTEXT && head_context == bin_context;
  assign cache_write = bin_fire && bin_kind == KIND_CONTEXT;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_stage_valid <= 1'b0;
    end else if (bin_load) begin
      bin_stage_valid <= queue_valid[0];
    end
  end

  // The LPS ranges of a state are looked up as it enters the bin stage
  lps_range_table u_cache_lps (
    .state     (cache_state[5:0]),
    .range_lps (cache_lps)
  );

  lps_range_table u_updated_lps (
    .state     (updated_state[5:0]),
    .range_lps (updated_lps)
  );

  always_ff @(posedge clk) begin
    if (bin_load && queue_valid[0]) begin
      bin_stage_entry <= head;
      if (forward) begin
        bin_stage_state <= updated_state;
        bin_stage_lps <= updated_lps;
      end else begin
        bin_stage_state <= cache_state;
        bin_stage_lps <= cache_lps;
      end
    end
  end

  // LPS range of every quadrant, renormalized in parallel
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (bin_stage_lps[q][7]) begin
        quadrant_lps_shift[q] = 3'd1;
      end else if (bin_stage_lps[q][6]) begin
        quadrant_lps_shift[q] = 3'd2;
      end else if (bin_stage_lps[q][5]) begin
        quadrant_lps_shift[q] = 3'd3;
      end else if (bin_stage_lps[q][4]) begin
        quadrant_lps_shift[q] = 3'd4;
      end else if (bin_stage_lps[q][3]) begin
        quadrant_lps_shift[q] = 3'd5;
      end else begin
        quadrant_lps_shift[q] = 3'd6;
      end
      quadrant_lps_renormed[q] = 9'({1'b0, bin_stage_lps[q]} << quadrant_lps_shift[q]);
    end
  end

  assign range_lps = bin_stage_lps[range[7:6]];
  assign range_lps_renormed = quadrant_lps_renormed[range[7:6]];
  assign lps_shift = quadrant_lps_shift[range[7:6]];
  assign range_mps = range - {1'b0, range_lps};
  assign range_terminate = range - 9'd2;
  assign is_lps = bin_value != bin_stage_state[6];

  state_transition u_transition (
    .state      (bin_stage_state),
    .lps        (is_lps),
    .next_state (updated_state)
  );

  // Next range and the work handed to the low stage
  always_comb begin
    next_range = range;
    next_low_operation = LOW_ARITH;
    next_low_add = 9'd0;
    next_low_shift = 3'd0;
    case (bin_kind)
      KIND_CONTEXT: begin
        if (is_lps) begin
          next_range = range_lps_renormed;
          next_low_add = range_mps;
          next_low_shift = lps_shift;
        end else if (range_mps[8]) begin
          next_range = range_mps;
        end else begin
          next_range = {range_mps[7:0], 1'b0};
          next_low_shift = 3'd1;
        end
      end
      KIND_BYPASS: begin
        next_low_operation = LOW_BYPASS;
        if (bin_value) begin
          next_low_add = range;
        end
      end
      KIND_TERMINATE: begin
        if (bin_value) begin
          next_range = 9'd256;
          next_low_operation = LOW_FLUSH;
          next_low_add = range_terminate;
        end else if (range_terminate[8]) begin
          next_range = range_terminate;
        end else begin
          next_range = {range_terminate[7:0], 1'b0};
          next_low_shift = 3'd1;
        end
      end
      default: begin
        case (bin_control)
          CONTROL_SLICE_START: begin
            next_range = 9'd510;
            next_low_operation = LOW_SLICE_START;
          end
          CONTROL_HEADER: begin
            next_low_operation = LOW_HEADER;
          end
          CONTROL_SLICE_END: begin
            next_low_operation = LOW_SLICE_END;
          end
          default: begin
            next_low_operation = LOW_MB_END;
          end
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range <= 9'd510;
    end else if (bin_fire) begin
      range <= next_range;
    end
  end

  // Low stage
  always_ff @(posedge clk) begin
    if (rst) begin
      low_stage_valid <= 1'b0;
    end else if (advance) begin
      low_stage_valid <= bin_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_fire) begin
      low_operation <= next_low_operation;
      low_add <= next_low_add;
      low_shift <= next_low_shift;
      low_payload <= bin_stage_entry[11:0];
    end
  end

  // A bypass bin doubles low before the add
  assign low_base = (low_operation == LOW_BYPASS) ? {low[8:0], 1'b0} : low;
  assign low_sum = {1'b0, low_base} + {2'b00, low_add};

  always_comb begin
    message_carry = low_sum[10];
    message_count = {1'b0, low_shift};
    message_bits = low_sum[9:0] & ~(10'h3ff >> low_shift);
    next_low = 10'(low_sum[9:0] << low_shift);
    case (low_operation)
      LOW_BYPASS: begin
        message_carry = low[9] & low_sum[10];
        message_count = 4'd1;
        message_bits = {low[9] ^ low_sum[10], 9'd0};
        next_low = low_sum[9:0];
      end
      LOW_FLUSH: begin
        message_count = 4'd10;
        message_bits = {low_sum[9:1], 1'b1};
        next_low = 10'd0;
      end
      LOW_SLICE_START: begin
        next_low = 10'd0;
      end
      default: begin
      end
    endcase
  end

  // The first bit that the encoder puts after a slice start is never written
  assign drop_first = first_bit_pending && message_count != 4'd0;
  assign sent_count = message_count - {3'd0, drop_first};
  assign sent_bits = drop_first ? {message_bits[8:0], 1'b0} : message_bits;
  assign header_mask = ~(8'hff >> ({1'b0, low_payload[10:8]} + 4'd1));

  always_comb begin
    message_valid = 1'b1;
    message = 32'd0;
    case (low_operation)
      LOW_HEADER: begin
        message[31:30] = 2'd1;
        message[29] = low_payload[11];
        message[28:25] = {1'b0, low_payload[10:8]} + 4'd1;
        message[24:17] = low_payload[7:0] & header_mask;
      end
      LOW_SLICE_START: begin
        message[31:30] = 2'd2;
      end
      LOW_SLICE_END: begin
        message[31:30] = 2'd3;
      end
      LOW_MB_END: begin
        message[31:30] = 2'd3;
        message[29] = 1'b1;
        message[28] = low_payload[0];
      end
      default: begin
        message_valid = message_carry || sent_count != 4'd0;
        message[29] = message_carry;
        message[28:25] = sent_count;
        message[24:15] = sent_bits;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= 10'd0;
      first_bit_pending <= 1'b0;
    end else if (advance && low_stage_valid) begin
      if (low_operation == LOW_SLICE_START) begin
        first_bit_pending <= 1'b1;
      end else if (drop_first) begin
        first_bit_pending <= 1'b0;
      end
      if (low_operation <= LOW_FLUSH || low_operation == LOW_SLICE_START) begin
        low <= next_low;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
    end else if (advance) begin
      pk_valid <= low_stage_valid && message_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && low_stage_valid) begin
      pk_data <= message;
    end
  end

  // Slice-start initialisation
  always_ff @(posedge clk) begin
    if (rst) begin
      init_phase <= INIT_IDLE;
      request_word <= 7'd0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= tbl_rd_req && tbl_rd_gnt;
      case (init_phase)
        INIT_IDLE: begin
          if (bin_is_slice_start) begin
            init_phase <= INIT_READ;
            request_word <= 7'd0;
          end
        end
        INIT_READ: begin
          if (tbl_rd_gnt) begin
            if (request_word == LAST_WORD) begin
              init_phase <= INIT_WAIT;
            end else if (request_word == FIRST_SKIPPED_WORD - 7'd1) begin
              request_word <= RESUME_WORD;
            end else begin
              request_word <= request_word + 7'd1;
            end
          end
        end
        INIT_WAIT: begin
          if (init_state_valid && init_state_word == LAST_WORD) begin
            init_phase <= INIT_DONE;
          end
        end
        default: begin
          if (bin_fire) begin
            init_phase <= INIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_rd_req && tbl_rd_gnt) begin
      response_word <= request_word;
    end
  end

  assign tbl_rd_req = init_phase == INIT_READ;
  assign tbl_rd_addr = request_word;

  context_init u_init (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (init_phase == INIT_IDLE && bin_is_slice_start),
    .slice_qp    (bin_stage_entry[5:0]),
    .word_valid  (response_valid),
    .word_index  (response_word),
    .word_data   (tbl_rd_data),
    .state_valid (init_state_valid),
    .state_index (init_state_word),
    .states      (init_states)
  );

  assign busy = queue_valid[0] || bin_stage_valid || low_stage_valid || pk_valid || init_phase != INIT_IDLE;

endmodule
