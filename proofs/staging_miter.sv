// Miter of staging_buffer against its copy with the SRAM's we_in pin tied (mutant 24)

`define STAGING_STATE(unit) {unit.phase, unit.word, unit.fill, unit.write_pending, unit.final_padded, \
  unit.pad_seen, unit.pad_total_held, unit.pad_remaining, unit.lane_phase, unit.pad_done, unit.last_valid, \
  unit.last_addr, unit.last_bytes, unit.read_stage1, unit.read_stage2, unit.read_last1, unit.read_last2, \
  unit.read_bytes1, unit.read_bytes2, unit.out_word, unit.out_word_valid, unit.out_half, unit.out_word_last, \
  unit.out_word_bytes, unit.ram_ce, unit.ram_we, unit.ram_addr, unit.write_count, unit.read_count}

module staging_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [7:0]  in_byte,
  input  logic [31:0] frame_bytes,
  input  logic        is_last_band,
  input  logic        pad_go,
  input  logic [31:0] pad_total,
  input  logic        out_ready
);

  logic         original_in_ready, mutant_in_ready;
  logic         original_pad_done, mutant_pad_done;
  logic         original_out_valid, mutant_out_valid;
  logic [127:0] original_out_data, mutant_out_data;
  logic         original_out_last, mutant_out_last;
  logic [3:0]   original_out_bytes, mutant_out_bytes;
  logic         original_busy, mutant_busy;

  staging_buffer original (
    .clk, .rst, .scan_en, .in_valid, .in_last, .in_byte, .in_ready(original_in_ready), .frame_bytes,
    .is_last_band, .pad_go, .pad_total, .pad_done(original_pad_done), .out_valid(original_out_valid),
    .out_data(original_out_data), .out_last(original_out_last), .out_bytes(original_out_bytes), .out_ready,
    .busy(original_busy)
  );

  staging_buffer_mutant mutant (
    .clk, .rst, .scan_en, .in_valid, .in_last, .in_byte, .in_ready(mutant_in_ready), .frame_bytes,
    .is_last_band, .pad_go, .pad_total, .pad_done(mutant_pad_done), .out_valid(mutant_out_valid),
    .out_data(mutant_out_data), .out_last(mutant_out_last), .out_bytes(mutant_out_bytes), .out_ready,
    .busy(mutant_busy)
  );

  // Same arbitrary start, in reset
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (rst);
      assume (`STAGING_STATE(original) == `STAGING_STATE(mutant));
      assume (original.ram_rdata == mutant.ram_rdata);
    end
  end

  // Outputs in every cycle
  always @(*) begin
    if (started) begin
      assert (original_in_ready == mutant_in_ready);
      assert (original_pad_done == mutant_pad_done);
      assert (original_out_valid == mutant_out_valid);
      assert (original_out_data == mutant_out_data);
      assert (original_out_last == mutant_out_last);
      assert (original_out_bytes == mutant_out_bytes);
      assert (original_busy == mutant_busy);
    end
  end

  // Strengthening invariants
  logic [6:0] used;

  assign used = original.write_count - original.read_count;

  always @(*) begin
    if (started) begin
      assert (`STAGING_STATE(original) == `STAGING_STATE(mutant));
      assert (!original.read_stage2 || original.ram_rdata == mutant.ram_rdata);
      assert (used <= 7'd64);
      assert (!(original.ram_ce && original.ram_we) || original.ram_addr == 6'(original.write_count - 7'd1));
      assert (!(original.ram_ce && !original.ram_we) || original.ram_addr == 6'(original.read_count - 7'd1));
    end
  end

  // Array slots
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic [5:0] from_read;
    logic       unread;
    logic       writing;
    logic       reading;

    assign from_read = 6'(slot) - original.read_count[5:0];
    assign unread = {1'b0, from_read} < used;
    assign writing = original.ram_ce && original.ram_we && original.ram_addr == 6'(slot);
    assign reading = original.ram_ce && !original.ram_we && original.ram_addr == 6'(slot);

    always @(*) begin
      if (!started) begin
        assume (original.u_staging.u_macro.memory[slot] == mutant.u_staging.u_macro.memory[slot]);
      end
    end

    // A slot whose write is on the pins now differs until the edge, at which both copies write the same word.
    always @(*) begin
      if (started && ((unread && !writing) || reading)) begin
        assert (original.u_staging.u_macro.memory[slot] == mutant.u_staging.u_macro.memory[slot]);
      end
    end
  end

  // Gate model
  //
  // The clock gates are modelled as open. That is exact only while every register behind a gate
  // holds whenever the gate is shut, which this checks in both copies.
  logic         original_word_shut, mutant_word_shut;
  logic         original_out_shut, mutant_out_shut;
  logic [255:0] original_word_before, mutant_word_before;
  logic [255:0] original_out_word_before, mutant_out_word_before;

  always @(posedge clk) begin
    original_word_shut <= !(original.u_word_gate.enable || original.u_word_gate.reset || original.u_word_gate.test_enable);
    mutant_word_shut <= !(mutant.u_word_gate.enable || mutant.u_word_gate.reset || mutant.u_word_gate.test_enable);
    original_out_shut <= !(original.u_out_gate.enable || original.u_out_gate.reset || original.u_out_gate.test_enable);
    mutant_out_shut <= !(mutant.u_out_gate.enable || mutant.u_out_gate.reset || mutant.u_out_gate.test_enable);
    original_word_before <= original.word;
    mutant_word_before <= mutant.word;
    original_out_word_before <= original.out_word;
    mutant_out_word_before <= mutant.out_word;
  end

  always @(*) begin
    if (started) begin
      assert (!original_word_shut || original.word == original_word_before);
      assert (!mutant_word_shut || mutant.word == mutant_word_before);
      assert (!original_out_shut || original.out_word == original_out_word_before);
      assert (!mutant_out_shut || mutant.out_word == mutant_out_word_before);
    end
  end

endmodule
