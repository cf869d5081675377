// Bin buffer: 2048 bin entries between the binarizer and the coder
//
// Entries are gathered four to a 64-bit word, and words alternate between
// an even and an odd sram_256x64, so that the coder's reads and the
// binarizer's writes mostly fall on different macros. When both want the
// same macro in one cycle the read goes first and the write waits a cycle
// in its own register. A word that is not yet full is written anyway when
// the binarizer has nothing to give, so that the coder never waits for bins
// that have already been made; the full word is written again later.

module bin_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,
  output logic        busy
);

  // Word pointers count 512 words and carry a wrap bit, entry pointers are
  // a word pointer with the entry index below it.

  // Gathering register
  logic [3:0][15:0] gather;
  logic [2:0]       gather_count;
  logic [2:0]       gather_sent;
  logic [9:0]       gather_word;

  // Write register
  logic             pending;
  logic [9:0]       pending_word;
  logic [2:0]       pending_count;
  logic [63:0]      write_data;
  logic [11:0]      committed;

  // Read side
  logic [11:0]      requested;
  logic             flight_valid;
  logic             flight_macro;
  logic [1:0]       flight_start;
  logic [2:0]       flight_end;
  logic             arrive_valid;
  logic             arrive_macro;
  logic [1:0]       arrive_start;
  logic [2:0]       arrive_end;

  logic [3:0][15:0] slot_data [2];
  logic [1:0][1:0]  slot_index;
  logic [2:0]       slot_end [2];
  logic             slot_head;
  logic             slot_tail;
  logic [1:0]       slot_count;

  logic             entry_valid;
  logic [15:0]      entry_data;

  // Macro request registers
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_rdata;

  // Write side decisions
  logic push;
  logic gather_full;
  logic pending_free;
  logic load_full;
  logic load_partial;

  assign gather_full  = gather_count == 3'd4;
  assign pending_free = !pending;
  assign push         = in_valid && in_ready;
  assign load_full    = gather_full && pending_free;
  assign load_partial = !gather_full && pending_free && !push && (gather_count != gather_sent);

  // Read side decisions
  logic       read_want;
  logic       read_macro;
  logic [7:0] read_addr;
  logic [2:0] read_end;
  logic [2:0] buffered;

  assign buffered   = {1'b0, slot_count} + {2'd0, flight_valid} + {2'd0, arrive_valid};
  assign read_want  = (committed != requested) && (buffered < 3'd2);
  assign read_macro = requested[2];
  assign read_addr  = requested[10:3];
  assign read_end   = (committed[11:2] == requested[11:2]) ? {1'b0, committed[1:0]} : 3'd4;

  // A word may be written once the word 512 places before it has been read
  logic       pending_writable;
  logic       write_issue;
  logic       pending_macro;

  assign pending_writable = (pending_word[8:0] != requested[10:2]) || (pending_word[9] == requested[11]);
  assign pending_macro    = pending_word[0];
  assign write_issue      = pending && pending_writable && !(read_want && (read_macro == pending_macro));

  // Gathering register and write register
  logic gather_clk;
  logic write_clk;

  clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (load_full) begin
      gather[0] <= in_data;
    end else begin
      gather[gather_count[1:0]] <= in_data;
    end
  end

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (load_full || load_partial),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= gather;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_count  <= 3'd0;
      gather_sent   <= 3'd0;
      gather_word   <= 10'd0;
      pending       <= 1'b0;
      pending_word  <= 10'd0;
      pending_count <= 3'd0;
      committed     <= 12'd0;
    end else begin
      if (load_full) begin
        gather_count <= {2'd0, push};
        gather_sent  <= 3'd0;
        gather_word  <= gather_word + 10'd1;
      end else begin
        if (push) begin
          gather_count <= gather_count + 3'd1;
        end
        if (load_partial) begin
          gather_sent <= gather_count;
        end
      end
      if (load_full || load_partial) begin
        pending       <= 1'b1;
        pending_word  <= gather_word;
        pending_count <= gather_count;
      end else if (write_issue) begin
        pending <= 1'b0;
      end
      if (write_issue) begin
        committed <= {pending_word, 2'd0} + {9'd0, pending_count};
      end
    end
  end

  // Macro requests, each straight from its own registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 2'd0;
      macro_we <= 2'd0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        macro_ce[m] <= (read_want && (read_macro == 1'(m))) || (write_issue && (pending_macro == 1'(m)));
        macro_we[m] <= write_issue && (pending_macro == 1'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_issue && (pending_macro == 1'(m))) begin
        macro_addr[m] <= pending_word[8:1];
      end else if (read_want && (read_macro == 1'(m))) begin
        macro_addr[m] <= read_addr;
      end
    end
  end

  sram_256x64 u_bin_even (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (write_data),
    .rdata (macro_rdata[0])
  );

  sram_256x64 u_bin_odd (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (write_data),
    .rdata (macro_rdata[1])
  );

  // Reads in flight: requested, then data at the macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      requested    <= 12'd0;
      flight_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      flight_valid <= read_want;
      arrive_valid <= flight_valid;
      if (read_want) begin
        requested <= (read_end == 3'd4) ? {requested[11:2] + 10'd1, 2'd0} : {requested[11:2], read_end[1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_want) begin
      flight_macro <= read_macro;
      flight_start <= requested[1:0];
      flight_end   <= read_end;
    end
    arrive_macro <= flight_macro;
    arrive_start <= flight_start;
    arrive_end   <= flight_end;
  end

  // Slots
  logic take_entry;
  logic slot_pop;

  assign entry_valid = slot_count != 2'd0;
  assign entry_data  = slot_data[slot_head][slot_index[slot_head]];
  assign take_entry  = entry_valid && (!out_valid || out_ready);
  assign slot_pop    = take_entry && ({1'b0, slot_index[slot_head]} + 3'd1 == slot_end[slot_head]);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_land;
    logic slot_clk;

    assign slot_land = arrive_valid && (slot_tail == 1'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_land),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (slot_clk)
    );

    logic [63:0] landed;
    logic [2:0]  landed_end;

    // The read data land here, after the bank select only
    always_ff @(posedge slot_clk) begin
      landed     <= arrive_macro ? macro_rdata[1] : macro_rdata[0];
      landed_end <= arrive_end;
    end

    assign slot_data[s] = landed;
    assign slot_end[s]  = landed_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_head  <= 1'b0;
      slot_tail  <= 1'b0;
      slot_count <= 2'd0;
    end else begin
      if (arrive_valid) begin
        slot_tail <= !slot_tail;
      end
      if (slot_pop) begin
        slot_head <= !slot_head;
      end
      slot_count <= slot_count + {1'b0, arrive_valid} - {1'b0, slot_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (arrive_valid && (slot_tail == 1'(s))) begin
        slot_index[s] <= arrive_start;
      end else if (take_entry && (slot_head == 1'(s))) begin
        slot_index[s] <= slot_index[s] + 2'd1;
      end
    end
  end

  // Output register
  logic out_clk;
  logic out_register_valid;
  logic [15:0] out_register;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (take_entry),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_register <= entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_register_valid <= 1'b0;
    end else if (!out_register_valid || out_ready) begin
      out_register_valid <= entry_valid;
    end
  end

  assign in_ready  = !gather_full || pending_free;
  assign out_valid = out_register_valid;
  assign out_data  = out_register;
  assign busy      = (gather_count != gather_sent) || pending || (committed != requested)
                   || flight_valid || arrive_valid || entry_valid || out_register_valid;

endmodule
