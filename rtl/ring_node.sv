// Register ring node.
// Packets are two words, a header and a data word, and every packet that is
// not a request for this node leaves two cycles after it arrives. A request
// that arrives while the core is in reset or an access is in flight is
// replaced in place by its status 1 response. Any other request leaves the
// ring and crosses to the core over a four-phase handshake, and its response
// goes out at the next packet boundary, while a packet arriving meanwhile
// waits in a one-packet buffer that drains into the following empty slots.

module ring_node #(
  parameter int NODE_ID = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        acc_req,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [1:0]  acc_status,
  input  logic [31:0] acc_rdata,

  input  logic        core_rst_state
);

  localparam logic [1:0] STATUS_REFUSED = 2'd1;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CAPTURE,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  // Crossing inputs
  logic ack_seen;
  logic core_in_reset;

  sync_2ff u_sync_ack (
    .clk (clk),
    .d   (acc_ack),
    .q   (ack_seen)
  );

  sync_2ff u_sync_core_reset (
    .clk (clk),
    .d   (core_rst_state),
    .q   (core_in_reset)
  );

  // Input register. Words are taken from the third cycle after the reset
  // pin rises, one cycle after the logic leaves reset, so the input stays
  // closed for one more cycle.
  logic        in_valid;
  logic [31:0] in_data;
  logic        reset_trailing;

  always_ff @(posedge clk) begin
    reset_trailing <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst || reset_trailing) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // The word after a header is its data word
  logic data_slot;
  logic header;

  assign header = in_valid & ~data_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_slot <= 1'b0;
    end else begin
      data_slot <= header;
    end
  end

  // Header decode
  logic [3:0] header_node;
  logic       header_response;
  logic       for_this_node;

  assign header_node = in_data[31:28];
  assign header_response = in_data[27];
  assign for_this_node = header & (header_node == 4'(NODE_ID)) & ~header_response;

  // Access state
  access_state_t access_state;
  logic          discard_response;
  logic          response_pending;
  logic          in_flight;
  logic          refuse;
  logic          serve;

  // An access stays in flight until its response has left the node and the
  // next node has taken the data word, so a request that meets the leaving
  // response on the ring is refused too.
  logic [2:0] response_leaving;

  assign in_flight = (access_state != ACCESS_IDLE) | ack_seen | response_pending | (|response_leaving);
  assign refuse = for_this_node & (core_in_reset | in_flight);
  assign serve = for_this_node & ~refuse & ~rst;

  // The fate of a packet is decided at its header and applied to its data word
  logic refuse_data;
  logic serve_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      refuse_data <= 1'b0;
      serve_data <= 1'b0;
    end else begin
      refuse_data <= refuse;
      serve_data <= serve;
    end
  end

  // Access registers
  logic       access_load;
  logic       access_clk;
  logic [7:0] access_tag;

  assign access_load = serve | (access_state == ACCESS_CAPTURE);

  // The gates in this unit keep their reset input low. Their registers have
  // no reset value, and a ring reset must leave an access in flight as it is.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (serve) begin
      acc_write <= in_data[26];
      access_tag <= in_data[23:16];
      acc_addr <= in_data[15:0];
    end
    if (access_state == ACCESS_CAPTURE) begin
      acc_wdata <= in_data;
    end
  end

  // Four-phase handshake. A ring reset clears it only while no access is in
  // flight or while the core is seen in reset; otherwise the access finishes
  // and its response is dropped.
  logic handshake_reset;
  logic access_done;

  assign handshake_reset = rst & ((access_state == ACCESS_IDLE) | core_in_reset);
  assign access_done = (access_state == ACCESS_REQUEST) & (ack_seen | core_in_reset);

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      access_state <= ACCESS_IDLE;
      acc_req <= 1'b0;
      discard_response <= 1'b0;
    end else begin
      if (rst) begin
        discard_response <= 1'b1;
      end
      case (access_state)
        ACCESS_IDLE: begin
          discard_response <= 1'b0;
          if (serve) begin
            access_state <= ACCESS_CAPTURE;
          end
        end
        ACCESS_CAPTURE: begin
          access_state <= ACCESS_REQUEST;
          acc_req <= 1'b1;
        end
        ACCESS_REQUEST: begin
          if (access_done) begin
            access_state <= ACCESS_RELEASE;
            acc_req <= 1'b0;
          end
        end
        ACCESS_RELEASE: begin
          if (!ack_seen) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          acc_req <= 1'b0;
        end
      endcase
    end
  end

  // Response capture. A core reset voids the access, even if its
  // acknowledge arrives in the same cycle.
  logic        response_clk;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (core_in_reset) begin
      response_status <= STATUS_REFUSED;
      response_data <= 32'd0;
    end else begin
      response_status <= acc_status;
      response_data <= acc_write ? 32'd0 : acc_rdata;
    end
  end

  // Words after this node's own decisions
  logic [31:0] refused_header;
  logic        word_valid;
  logic [31:0] word_data;

  assign refused_header = {4'(NODE_ID), 1'b1, in_data[26], STATUS_REFUSED, in_data[23:0]};

  always_comb begin
    word_valid = in_valid;
    word_data = in_data;
    if (header & refuse) begin
      word_data = refused_header;
    end else if (header & for_this_node) begin
      word_valid = 1'b0;
    end else if (data_slot & refuse_data) begin
      word_valid = 1'b1;
      word_data = 32'd0;
    end else if (data_slot & serve_data) begin
      word_valid = 1'b0;
    end
  end

  // Output word from the response, the buffer or the input
  logic [1:0]  buffer_count;
  logic [31:0] buffer_head;
  logic [31:0] buffer_tail;
  logic        send_header;
  logic        pop;
  logic        push;
  logic        out_valid;
  logic [31:0] out_data;
  logic [31:0] response_header;

  logic        response_second;

  assign response_second = response_leaving[0];
  assign response_header = {4'(NODE_ID), 1'b1, acc_write, response_status, access_tag, acc_addr};
  assign send_header = response_pending & ~response_second & (buffer_count == 2'd0) & ~data_slot;
  assign pop = ~response_second & (buffer_count != 2'd0);
  assign push = word_valid & (response_second | send_header | (buffer_count != 2'd0));

  always_comb begin
    if (response_second) begin
      out_valid = 1'b1;
      out_data = response_data;
    end else if (pop) begin
      out_valid = 1'b1;
      out_data = buffer_head;
    end else if (send_header) begin
      out_valid = 1'b1;
      out_data = response_header;
    end else begin
      out_valid = word_valid;
      out_data = word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
      response_leaving <= '0;
    end else begin
      if (access_done & ~discard_response) begin
        response_pending <= 1'b1;
      end else if (send_header) begin
        response_pending <= 1'b0;
      end
      response_leaving <= {response_leaving[1:0], send_header};
    end
  end

  // One-packet buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
    end else if (push & ~pop) begin
      buffer_count <= buffer_count + 2'd1;
    end else if (pop & ~push) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer_head <= buffer_tail;
    end
    if (push) begin
      if (buffer_count == 2'd0 || (pop && buffer_count == 2'd1)) begin
        buffer_head <= word_data;
      end else begin
        buffer_tail <= word_data;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_data;
  end

  // The buffer holds at most one packet
  buffer_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !pop && buffer_count == 2'd2));

endmodule
