// Input FIFO of one engine: eight syntax element words, the oldest in a head register
//
// Seven words wait in a small register array and the eighth, the oldest,
// sits in the head register that the binarizer decodes from, so the array's
// read select never feeds the binarizer directly. A word that arrives while
// the FIFO is empty goes straight to the head.

module engine_input_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,
  output logic         busy
);

  localparam int SLOTS = 7;

  logic [255:0] slot [SLOTS];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [2:0]   stored;
  logic         head_valid;
  logic [255:0] head;
  logic         ready;

  logic push;
  logic pop;
  logic head_load;
  logic from_slot;
  logic to_slot;

  assign push      = in_valid && ready;
  assign pop       = head_valid && out_ready;
  assign head_load = !head_valid || pop;
  assign from_slot = head_load && (stored != 3'd0);
  assign to_slot   = push && !(head_load && (stored == 3'd0));

  // Occupancy and pointers
  logic [2:0] stored_next;
  logic       head_valid_next;

  always_comb begin
    stored_next = stored;
    if (to_slot && !from_slot) begin
      stored_next = stored + 3'd1;
    end else if (from_slot && !to_slot) begin
      stored_next = stored - 3'd1;
    end
    head_valid_next = head_valid;
    if (head_load) begin
      head_valid_next = from_slot || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      stored      <= 3'd0;
      head_valid  <= 1'b0;
      ready       <= 1'b0;
    end else begin
      stored     <= stored_next;
      head_valid <= head_valid_next;
      ready      <= !((stored_next == 3'(SLOTS)) && head_valid_next);
      if (to_slot) begin
        write_index <= (write_index == 3'(SLOTS - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (from_slot) begin
        read_index <= (read_index == 3'(SLOTS - 1)) ? 3'd0 : read_index + 3'd1;
      end
    end
  end

  // Word slots, one clock gate each
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_write;
    logic slot_clk;

    assign slot_write = to_slot && (write_index == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (slot_clk)
    );

    logic [255:0] stored_word;

    always_ff @(posedge slot_clk) begin
      stored_word <= in_data;
    end

    assign slot[i] = stored_word;
  end

  // Head register
  logic head_enable;
  logic head_clk;

  assign head_enable = head_load && (from_slot || push);

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= from_slot ? slot[read_index] : in_data;
  end

  assign in_ready  = ready;
  assign out_valid = head_valid;
  assign out_data  = head;
  assign busy      = head_valid;

endmodule
