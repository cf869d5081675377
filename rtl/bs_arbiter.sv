// Bitstream arbiter.
// Engines with a beat ready are served round robin, one beat at a time,
// through a registered grant that is the engine's ready. Beats land in the
// port register or, while bs_ready is low, in a two-entry skid buffer. A
// grant is given only when the beat it brings is sure to find room.

module bs_arbiter #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [NUM_ENGINES-1:0]        eng_valid,
  input  logic [NUM_ENGINES-1:0][127:0] eng_data,
  input  logic [NUM_ENGINES-1:0]        eng_last,
  input  logic [NUM_ENGINES-1:0][3:0]   eng_bytes,
  output logic [NUM_ENGINES-1:0]        eng_ready,

  output logic                          bs_valid,
  output logic [2:0]                    bs_band,
  output logic [127:0]                  bs_data,
  output logic                          bs_last,
  output logic [3:0]                    bs_bytes,
  input  logic                          bs_ready
);

  typedef struct packed {
    logic [2:0]   band;
    logic [127:0] data;
    logic         last;
    logic [3:0]   bytes;
  } beat_t;

  // Round robin over engines with a beat. An engine granted again right
  // after a transfer may show no beat yet, and that grant passes unused.
  logic [NUM_ENGINES-1:0] grant;
  logic [2:0]             grant_index;
  logic [2:0]             last_index;
  logic [NUM_ENGINES-1:0] candidates;
  logic [NUM_ENGINES-1:0] later;
  logic                   any_later;
  logic [NUM_ENGINES-1:0] choice;
  logic [2:0]             choice_index;
  logic [1:0]             skid_count;
  logic [1:0]             occupancy;
  logic                   room;

  assign candidates = eng_valid;

  always_comb begin
    for (int i = 0; i < NUM_ENGINES; i++) begin
      later[i] = candidates[i] && (3'(i) > last_index);
    end
  end

  assign any_later = |later;

  always_comb begin
    choice = '0;
    choice_index = '0;
    for (int i = NUM_ENGINES - 1; i >= 0; i--) begin
      if (any_later ? later[i] : candidates[i]) begin
        choice = '0;
        choice[i] = 1'b1;
        choice_index = 3'(i);
      end
    end
  end

  // The port register and the two skid entries hold three beats. A beat
  // granted now lands at the end of the next cycle, so count the one already
  // granted and assume no beat leaves in between.
  assign occupancy = {1'b0, bs_valid} + skid_count;
  assign room = ({1'b0, occupancy} + {2'b0, |grant}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      grant_index <= '0;
      last_index <= 3'(NUM_ENGINES - 1);
    end else if (room && candidates != '0) begin
      grant <= choice;
      grant_index <= choice_index;
      last_index <= choice_index;
    end else begin
      grant <= '0;
    end
  end

  assign eng_ready = grant;

  // Beat taken from the granted engine
  logic  push;
  beat_t incoming;

  assign push = |(grant & eng_valid);

  always_comb begin
    incoming = '0;
    incoming.band = grant_index;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      incoming.data |= {128{grant[i]}} & eng_data[i];
      incoming.last |= grant[i] & eng_last[i];
      incoming.bytes |= {4{grant[i]}} & eng_bytes[i];
    end
  end

  // Port register and skid buffer
  logic  port_free;
  logic  port_load;
  logic  skid_shift;
  logic  skid_first_load;
  logic  skid_second_load;
  beat_t port_beat;
  beat_t skid_first;
  beat_t skid_second;
  logic  port_clk;
  logic  skid_first_clk;
  logic  skid_second_clk;

  assign port_free = ~bs_valid | bs_ready;
  assign port_load = port_free & (skid_count != 2'd0 || push);
  assign skid_shift = port_free & (skid_count != 2'd0);
  assign skid_first_load = (port_free && skid_count == 2'd2)
                         || (push && port_free && skid_count == 2'd1)
                         || (push && !port_free && skid_count == 2'd0);
  assign skid_second_load = push && ((port_free && skid_count == 2'd2) || (!port_free && skid_count == 2'd1));

  // bs_last is a control output, so it keeps a reset and falls with bs_valid
  logic port_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      bs_valid <= 1'b0;
      port_last <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (port_free) begin
        bs_valid <= skid_count != 2'd0 || push;
        port_last <= port_load && ((skid_count != 2'd0) ? skid_first.last : incoming.last);
      end
      if (push && !skid_shift) begin
        if (!port_free) begin
          skid_count <= skid_count + 2'd1;
        end
      end else if (!push && skid_shift) begin
        skid_count <= skid_count - 2'd1;
      end
    end
  end

  // Gates of registers without a reset value keep their reset input low
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (port_clk)
  );

  clock_gate u_skid_first_gate (
    .clk         (clk),
    .enable      (skid_first_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (skid_first_clk)
  );

  clock_gate u_skid_second_gate (
    .clk         (clk),
    .enable      (skid_second_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (skid_second_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= (skid_count != 2'd0) ? skid_first : incoming;
  end

  always_ff @(posedge skid_first_clk) begin
    skid_first <= (skid_count == 2'd2) ? skid_second : incoming;
  end

  always_ff @(posedge skid_second_clk) begin
    skid_second <= incoming;
  end

  assign bs_band = port_beat.band;
  assign bs_data = port_beat.data;
  assign bs_last = port_last;
  assign bs_bytes = port_beat.bytes;

  // The grant rule keeps the skid buffer from overflowing
  skid_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !port_free && skid_count == 2'd2));

endmodule
