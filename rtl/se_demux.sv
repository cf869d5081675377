// Syntax element input: port skid buffer, steering to the band engines, interleave checks
//
// A word taken at the port lands in the output register, or in the skid
// register while the output register still waits for its engine, so
// se_ready comes straight from a register. The output register drives one
// data bus shared by every engine, and a word for a band beyond the last
// engine is dropped. Both interleave rules are checked on a registered copy
// of each word's band and kind; a band's next slice may start once every
// band of the frame has sent SLICE_END, so the check needs no frame_end.

module se_demux #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   se_valid,
  input  logic [2:0]             se_band,
  input  logic [255:0]           se_data,
  output logic                   se_ready,
  output logic [NUM_ENGINES-1:0] eng_in_valid,
  output logic [255:0]           eng_in_data,
  input  logic [NUM_ENGINES-1:0] eng_in_ready,
  input  logic [2:0]             band_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   frame_end,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   err_se_order,
  output logic                   err_se_run
);

  localparam logic [3:0] KIND_SLICE_END = 4'd6;

  // Skid buffer
  logic         ready;
  logic         main_valid;
  logic [2:0]   main_band;
  logic [255:0] main_data;
  logic         skid_valid;
  logic [2:0]   skid_band;
  logic [255:0] skid_data;

  logic accept;
  logic main_known;
  logic main_ready;
  logic main_free;
  logic main_load;
  logic skid_load;

  assign accept     = se_valid && ready;
  assign main_known = 32'(main_band) < NUM_ENGINES;
  always_comb begin
    main_ready = !main_known;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      if (main_band == 3'(i)) begin
        main_ready = main_ready || eng_in_ready[i];
      end
    end
  end

  assign main_free  = !main_valid || main_ready;
  assign main_load  = main_free && (skid_valid || accept);
  assign skid_load  = accept && !(main_free && !skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (main_free) begin
        skid_valid <= 1'b0;
      end
      ready <= !(skid_load || (skid_valid && !main_free));
    end
  end

  logic main_clk;
  logic skid_clk;

  clock_gate u_gate_main (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (main_clk)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_band <= skid_band;
      main_data <= skid_data;
    end else begin
      main_band <= se_band;
      main_data <= se_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_band <= se_band;
    skid_data <= se_data;
  end

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_valid
    assign eng_in_valid[i] = main_valid && main_known && (main_band == 3'(i));
  end

  assign eng_in_data = main_data;
  assign se_ready    = ready;

  // Interleave checks on a copy of each accepted word's band and kind
  logic       arrive;
  logic [2:0] arrive_band;
  logic       arrive_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= 1'b0;
    end else begin
      arrive <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      arrive_band <= se_band;
      arrive_end  <= se_data[255:252] == KIND_SLICE_END;
    end
  end

  // A band has ended when its SLICE_END has come. Once every band of the
  // frame has ended, the flags clear for the next frame.
  logic [7:0] active;
  logic [7:0] ended;
  logic [7:0] arrive_onehot;
  logic       all_ended;
  logic       others_open;
  logic [3:0] run_length;
  logic [2:0] run_band;
  logic       order_breach;
  logic       run_breach;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      active[b]        = (3'(b) < band_count) && (b < NUM_ENGINES);
      arrive_onehot[b] = arrive_band == 3'(b);
    end
  end

  assign all_ended    = (active & ~ended) == 8'd0;
  assign others_open  = (active & ~ended & ~arrive_onehot) != 8'd0;
  assign order_breach = arrive && ((ended & arrive_onehot) != 8'd0) && !all_ended;

  // A run only counts while another band still has words of the frame to
  // send, so a band finishing its slice alone is no breach.
  assign run_breach = arrive && (arrive_band != run_band) && (run_length > 4'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      ended        <= 8'd0;
      run_length   <= 4'd0;
      run_band     <= 3'd0;
      err_se_order <= 1'b0;
      err_se_run   <= 1'b0;
    end else begin
      err_se_order <= order_breach;
      err_se_run   <= run_breach;
      if (all_ended) begin
        ended <= (arrive && arrive_end) ? arrive_onehot : 8'd0;
      end else if (arrive && arrive_end) begin
        ended <= ended | arrive_onehot;
      end
      if (arrive) begin
        run_band <= arrive_band;
        if (arrive_band != run_band) begin
          run_length <= {3'd0, others_open};
        end else if (others_open && (run_length != 4'd9)) begin
          run_length <= run_length + 4'd1;
        end
      end
    end
  end

endmodule
