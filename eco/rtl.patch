diff -ruN a/rtl/anglesite_cabac.sv b/rtl/anglesite_cabac.sv
--- a/rtl/anglesite_cabac.sv
+++ b/rtl/anglesite_cabac.sv
@@ -180,6 +180,8 @@
   // Status and ROW_BITS
   logic        err_se_order;
   logic        err_se_run;
+  logic        err_se_band;
+  logic        se_hold;
   logic        err_pa_order;
   logic        err_overrun;
   logic [15:0] frames_coded;
@@ -213,10 +215,12 @@
     .eng_in_valid (eng_in_valid),
     .eng_in_data  (eng_in_data),
     .eng_in_ready (eng_in_ready),
+    .hold         (se_hold),
     .band_count   (band_count),
     .frame_end    (frame_end),
     .err_se_order (err_se_order),
-    .err_se_run   (err_se_run)
+    .err_se_run   (err_se_run),
+    .err_se_band  (err_se_band)
   );
 
   cplx_pass #(
@@ -418,11 +422,13 @@
     .worst_nores      (worst_nores),
     .act_shift        (act_shift),
     .offsets          (offsets),
+    .se_hold          (se_hold),
     .err_overrun      (err_overrun),
     .err_se_order     (err_se_order),
     .err_se_run       (err_se_run),
     .err_se_kind      (err_se_kind),
     .err_pa_order     (err_pa_order),
+    .err_se_band      (err_se_band),
     .busy             (busy),
     .frames_coded     (frames_coded),
     .frames_analysed  (frames_analysed),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -40,12 +40,14 @@
   output logic [15:0]            worst_nores,
   output logic [3:0]             act_shift,
   output logic [63:0]            offsets,
+  output logic                   se_hold,
 
   input  logic                   err_overrun,
   input  logic                   err_se_order,
   input  logic                   err_se_run,
   input  logic [NUM_ENGINES-1:0] err_se_kind,
   input  logic                   err_pa_order,
+  input  logic                   err_se_band,
   input  logic [NUM_ENGINES-1:0] busy,
   input  logic [15:0]            frames_coded,
   input  logic [15:0]            frames_analysed,
@@ -175,7 +177,7 @@
   assign table_word = access_addr[7:1];
 
   // Status inputs, registered where they arrive
-  logic [4:0]             events;
+  logic [5:0]             events;
   logic [NUM_ENGINES-1:0] busy_seen;
   logic [15:0]            frames_coded_seen;
   logic [15:0]            frames_analysed_seen;
@@ -185,7 +187,7 @@
     if (rst) begin
       events <= '0;
     end else begin
-      events <= {err_pa_order, |err_se_kind, err_se_run, err_se_order, err_overrun};
+      events <= {err_se_band, err_pa_order, |err_se_kind, err_se_run, err_se_order, err_overrun};
     end
   end
 
@@ -263,11 +265,27 @@
     end
   end
 
+  // CONTROL has no select bit. It is served in the branch of an address that
+  // selects nothing, so the decode of the other registers stays as it was.
+  logic control_select;
+  logic control_write;
+
+  assign control_select = access_addr == 16'h000C;
+  assign control_write = register_write & ~(|select) & control_select;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      se_hold <= 1'b1;
+    end else if (control_write) begin
+      se_hold <= access_wdata[0];
+    end
+  end
+
   // Sticky STATUS flags, cleared by a written one unless an event sets them in the same cycle
-  logic [4:0] status_flags;
-  logic [4:0] status_clear;
+  logic [5:0] status_flags;
+  logic [5:0] status_clear;
 
-  assign status_clear = (register_write & select[SELECT_STATUS]) ? access_wdata[4:0] : 5'd0;
+  assign status_clear = (register_write & select[SELECT_STATUS]) ? access_wdata[5:0] : 6'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -282,7 +300,7 @@
   logic [31:0] register_data;
 
   always_comb begin
-    status_word = {27'd0, status_flags};
+    status_word = {26'd0, status_flags};
     status_word[16 +: NUM_ENGINES] = busy_seen;
   end
 
@@ -401,7 +419,8 @@
       HOST_EXECUTE: begin
         if (!(|select)) begin
           respond = 1'b1;
-          response_status = STATUS_NO_REGISTER;
+          response_status = control_select ? STATUS_DONE : STATUS_NO_REGISTER;
+          response_data = {31'd0, control_select & ~access_write & se_hold};
         end else if (select[SELECT_ROW_BITS]) begin
           respond = access_write;
         end else if (select[SELECT_TABLE]) begin
diff -ruN a/rtl/se_demux.sv b/rtl/se_demux.sv
--- a/rtl/se_demux.sv
+++ b/rtl/se_demux.sv
@@ -3,8 +3,9 @@
 // A word taken at the port lands in the output register, or in the skid
 // register while the output register still waits for its engine, so
 // se_ready comes straight from a register. The output register drives one
-// data bus shared by every engine, and a word for a band beyond the last
-// engine is dropped. Both interleave rules are checked on a registered copy
+// data bus shared by every engine. A word for a band beyond the last engine,
+// or at or past the frame's band count, is dropped; the second kind is also
+// flagged. Both interleave rules are checked on a registered copy
 // of each word's band and kind; a band's next slice may start once every
 // band of the frame has sent SLICE_END, so the check needs no frame_end.
 
@@ -21,12 +22,14 @@
   output logic [NUM_ENGINES-1:0] eng_in_valid,
   output logic [255:0]           eng_in_data,
   input  logic [NUM_ENGINES-1:0] eng_in_ready,
+  input  logic                   hold,
   input  logic [2:0]             band_count,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic                   frame_end,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                   err_se_order,
-  output logic                   err_se_run
+  output logic                   err_se_run,
+  output logic                   err_se_band
 );
 
   localparam logic [3:0] KIND_SLICE_END = 4'd6;
@@ -47,12 +50,20 @@
   logic main_load;
   logic skid_load;
 
+  // A word for a band at or past the frame's band count is steered as one past the
+  // last engine would be: no engine takes it, and it is flagged.
+  logic       band_known;
+  logic [2:0] main_target;
+
+  assign band_known  = main_band < band_count;
+  assign main_target = band_known ? main_band : 3'd7;
+
   assign accept     = se_valid && ready;
-  assign main_known = 32'(main_band) < NUM_ENGINES;
+  assign main_known = 32'(main_target) < NUM_ENGINES;
   always_comb begin
     main_ready = !main_known;
     for (int i = 0; i < NUM_ENGINES; i++) begin
-      if (main_band == 3'(i)) begin
+      if (main_target == 3'(i)) begin
         main_ready = main_ready || eng_in_ready[i];
       end
     end
@@ -64,10 +75,12 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      ready      <= 1'b0;
-      main_valid <= 1'b0;
-      skid_valid <= 1'b0;
+      ready       <= 1'b0;
+      main_valid  <= 1'b0;
+      skid_valid  <= 1'b0;
+      err_se_band <= 1'b0;
     end else begin
+      err_se_band <= main_valid && !band_known;
       if (main_free) begin
         main_valid <= skid_valid || accept;
       end
@@ -76,7 +89,7 @@
       end else if (main_free) begin
         skid_valid <= 1'b0;
       end
-      ready <= !(skid_load || (skid_valid && !main_free));
+      ready <= !(skid_load || (skid_valid && !main_free)) && !hold;
     end
   end
 
@@ -115,7 +128,7 @@
   end
 
   for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_valid
-    assign eng_in_valid[i] = main_valid && main_known && (main_band == 3'(i));
+    assign eng_in_valid[i] = main_valid && main_known && (main_target == 3'(i));
   end
 
   assign eng_in_data = main_data;
