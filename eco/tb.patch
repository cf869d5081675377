diff -ruN a/tb/anglesite_cabac_tb.sv b/tb/anglesite_cabac_tb.sv
--- a/tb/anglesite_cabac_tb.sv
+++ b/tb/anglesite_cabac_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [15:0] REG_ACT_SHIFT = 16'h0009;
   localparam logic [15:0] REG_OFFSET_LO = 16'h000A;
   localparam logic [15:0] REG_OFFSET_HI = 16'h000B;
+  localparam logic [15:0] REG_CONTROL = 16'h000C;
   localparam logic [15:0] REG_STATUS = 16'h0010;
   localparam logic [15:0] REG_FRAMES = 16'h0011;
   localparam logic [15:0] REG_LAST_FRAME_BYTES = 16'h0012;
@@ -42,6 +43,8 @@
   localparam int STATUS_SE_RUN = 2;
   localparam int STATUS_SE_KIND = 3;
   localparam int STATUS_PA_ORDER = 4;
+  localparam int STATUS_SE_BAND = 5;
+  localparam logic [31:0] STATUS_FLAGS = 32'h0000_003F;
 
   localparam logic [3:0] KIND_HEADER = 4'd1;
   localparam logic [3:0] KIND_SLICE_START = 4'd2;
@@ -144,6 +147,7 @@
       first_error = "nothing was compared";
     end
     if (window_failures > 3) note($sformatf("%0d resets in all had a ready or valid high in reset", window_failures));
+    if (hold_breaches > 0) note($sformatf("se_ready was high in %0d cycles while SE_HOLD was 1", hold_breaches));
     $display("checks compared: %0d, errors: %0d", compared, errors);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -271,7 +275,9 @@
     end
   end
 
-  // Readies must rise again at most 8 cycles after the pin rises.
+  // pa_ready and qreq_ready must rise again at most 8 cycles after the pin
+  // rises. se_ready did so in release 1.1; in release 1.2 it stays low until
+  // SE_HOLD is cleared, which the hold monitor below checks.
   always @(posedge core_clk) begin
     if (monitors_on && readies_expected && core_rst_n === 1'b1 && core_high_edges <= 8) begin
       if (core_high_edges == 0) begin
@@ -281,16 +287,45 @@
       end
       if (pa_ready === 1'b1 && ready_seen_after_reset[0] == 0) ready_seen_after_reset[0] = core_high_edges;
       if (qreq_ready === 1'b1 && ready_seen_after_reset[1] == 0) ready_seen_after_reset[1] = core_high_edges;
-      if (se_ready === 1'b1 && ready_seen_after_reset[2] == 0) ready_seen_after_reset[2] = core_high_edges;
       if (core_high_edges == 8) begin
         if (ready_seen_after_reset[0] == 0) fail("pa_ready did not rise within 8 cycles of the core reset pin rising");
         if (ready_seen_after_reset[1] == 0) fail("qreq_ready did not rise within 8 cycles of the core reset pin rising");
-        if (ready_seen_after_reset[2] == 0) fail("se_ready did not rise within 8 cycles of the core reset pin rising");
         compared++;
       end
     end
   end
 
+  // Input hold as the bench knows it. A core reset sets SE_HOLD; a write of 1
+  // holds once its response is back, and a write of 0 may free se_ready as
+  // soon as it is sent. In between the state is unknown and not judged.
+  localparam int HOLD_CLEAR = 0;
+  localparam int HOLD_SET = 1;
+  localparam int HOLD_UNKNOWN = 2;
+  int hold_state = HOLD_SET;
+  bit hold_breach_open = 1'b0;
+  int hold_breaches = 0;
+
+  // Rule se_hold (interface, Input hold): while SE_HOLD is 1, se_ready is low
+  // and no word is taken, from the core reset on.
+  always @(posedge core_clk) begin
+    if (core_rst_n !== 1'b1) begin
+      hold_state = HOLD_SET;
+    end else if (monitors_on && hold_state == HOLD_SET && core_high_edges >= RESET_EDGES) begin
+      if (se_ready !== 1'b0) begin
+        hold_breaches++;
+        if (!hold_breach_open && se_valid)
+          fail($sformatf("rule se_hold (interface, Input hold): se_ready is high while CONTROL.SE_HOLD is 1 (%0d edges after the core reset pin rose), and the offered word is taken",
+                         core_high_edges));
+        else if (!hold_breach_open)
+          fail($sformatf("rule se_hold (interface, Input hold): se_ready is high while CONTROL.SE_HOLD is 1 (%0d edges after the core reset pin rose)",
+                         core_high_edges));
+        hold_breach_open = 1'b1;
+      end
+      compared++;
+    end
+    if (hold_state != HOLD_SET) hold_breach_open = 1'b0;
+  end
+
   // While the ring reset is seen, ring_out_valid must be low.
   always @(posedge ring_clk) begin
     if (monitors_on && ring_rst_n === 1'b0 && ring_low_edges >= 3 && ring_out_valid !== 1'b0)
@@ -546,8 +581,10 @@
   task automatic reg_write(logic [15:0] address, logic [31:0] data);
     logic [1:0] status;
     logic [31:0] read_data;
+    if (address == REG_CONTROL) hold_state = data[0] ? HOLD_UNKNOWN : HOLD_CLEAR;
     ring_access(1'b1, address, data, status, read_data);
     if (status != 2'd0) fail($sformatf("ring write of %h to %h: status %0d", data, address, status));
+    if (address == REG_CONTROL && status != 2'd1) hold_state = data[0] ? HOLD_SET : HOLD_CLEAR;
     shadow_write(address, data);
   endtask
 
@@ -862,6 +899,7 @@
   logic [15:0] expected_answers [RECORD_DEPTH];
   logic [7:0] load_bytes [STREAM_DEPTH];
   int used_bands [$];
+  bit script_holds = 1'b0;
 
   function automatic bit file_exists(string path);
     int handle = $fopen(path, "r");
@@ -885,6 +923,9 @@
       finish_run();
     end
     $readmemh({folder, "/script.hex"}, script);
+    script_holds = 1'b0;
+    for (int index = 0; index < int'(counts[0]); index++)
+      if (script[index][259] && script[index][258:256] == 3'd0 && script[index][47:32] == REG_CONTROL) script_holds = 1'b1;
     if (counts[1] != 0) $readmemh({folder, "/pa.hex"}, records);
     if (counts[2] != 0) $readmemh({folder, "/qreq.hex"}, requests);
     if (counts[3] != 0) $readmemh({folder, "/qp.hex"}, expected_answers);
@@ -1063,6 +1104,172 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Input hold and context table loads (interface, Input hold)
+
+  // Step 2 of a table load: STATUS until no engine is busy. Each read goes out
+  // after the response to the write that set SE_HOLD.
+  task automatic wait_engines_idle(string what);
+    logic [31:0] value;
+    longint unsigned start = cycle;
+    forever begin
+      reg_read(REG_STATUS, value);
+      if (value[16 +: ENGINES] == '0 || cycle - start > 200_000) break;
+      core_cycles(32);
+    end
+    if (value[16 +: ENGINES] != '0)
+      fail($sformatf("%s: STATUS still shows engines %b busy %0d cycles into the table load", what,
+                     value[16 +: ENGINES], cycle - start));
+    compared++;
+  endtask
+
+  // Step 4 after a core reset. Nothing waits in the input stage then, so
+  // se_ready must be high soon after the write's response is back.
+  task automatic release_hold();
+    bit seen = 1'b0;
+    reg_write(REG_CONTROL, 32'd0);
+    for (int i = 0; i < 8 && !seen; i++) begin
+      @(negedge core_clk);
+      seen = se_ready === 1'b1;
+    end
+    if (!seen) fail("rule se_hold (interface, Input hold): se_ready stayed low after SE_HOLD was cleared");
+    compared++;
+  endtask
+
+  // Steps 2 and 3 after a core reset, which has set SE_HOLD (step 1)
+  task automatic load_context_table(string name);
+    wait_engines_idle({"table load from ", name});
+    write_context_table(name);
+  endtask
+
+  // End an offer that SE_HOLD kept waiting: the word must go in once the
+  // hold is cleared.
+  task automatic se_offer_finish(int limit, output bit taken);
+    core_low_phase();
+    taken = 1'b0;
+    for (int waited = 0; waited < limit; waited++) begin
+      if (se_ready === 1'b1) begin
+        taken = 1'b1;
+        @(negedge core_clk);
+        break;
+      end
+      @(negedge core_clk);
+    end
+    se_valid = 1'b0;
+  endtask
+
+  // Words that a script offers while SE_HOLD is 1 are sent by a thread of
+  // their own, since the ring commands that clear the bit follow them.
+  bit held_active = 1'b0;
+  bit held_offered = 1'b0;
+  int held_next = 0;
+  int held_end = 0;
+  int held_delay = 0;
+  int held_taken_before = 0;
+
+  task automatic offer_held_words(int first, int last, int delay);
+    held_active = 1'b1;
+    held_offered = 1'b1;
+    held_next = first;
+    held_end = last;
+    held_delay = delay;
+    held_taken_before = se_taken;
+    fork
+      begin
+        bit taken;
+        core_cycles(held_delay);
+        while (held_next < held_end && !abort_traffic) begin
+          se_send(script[held_next][258:256], script[held_next][255:0], taken);
+          held_next++;
+        end
+        held_active = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic join_held_words();
+    longint unsigned start = cycle;
+    while (held_active && cycle - start < 400_000) @(posedge core_clk);
+    if (held_active) begin
+      fail($sformatf("%0d of the words offered under SE_HOLD were still waiting %0d cycles after it was cleared",
+                     held_end - held_next, cycle - start));
+      abort_traffic = 1'b1;
+    end
+    compared++;
+  endtask
+
+  function automatic bit is_control_write(int index, bit value);
+    return script[index][259] && script[index][258:256] == 3'd0 && script[index][47:32] == REG_CONTROL &&
+           script[index][0] == value;
+  endfunction
+
+  function automatic bit is_idle_wait(int index);
+    return script[index][259] && script[index][258:256] == 3'd4;
+  endfunction
+
+  // Step 1 right after a frame's last SLICE_END, with the next frame's words
+  // offered behind it. The beats are held meanwhile, so that the words are
+  // offered before the frame has ended (FRAMES must not count it yet).
+  task automatic hold_before_frame_end(int index, int words_end);
+    int last_band = used_bands[used_bands.size() - 1];
+    int frames_sent = 0;
+    int mode = bs_ready_mode;
+    logic [31:0] value;
+    for (int i = 0; i < index; i++)
+      if (is_word(i) && int'(script[i][258:256]) == last_band && script[i][255:252] == KIND_SLICE_END) frames_sent++;
+    bs_ready_mode = 2;
+    reg_write(REG_CONTROL, 32'd1);
+    offer_held_words(index + 1, words_end, 0);
+    core_cycles(16);
+    reg_read(REG_FRAMES, value);
+    if (int'(value[15:0]) >= frames_sent)
+      fail($sformatf("the words of frame %0d were offered after frame %0d had ended (FRAMES %h)", frames_sent,
+                     frames_sent - 1, value));
+    compared++;
+    bs_ready_mode = mode;
+  endtask
+
+  // Where a STATUS read samples. A read posted just after a ring edge samples
+  // at a fixed time after that edge, so a stray word offered k core edges
+  // after the post shows in it when k plus the fraction of a period from the
+  // post to the next core edge is at most a threshold. The stray flag sweep
+  // finds that threshold to within one cycle.
+  realtime last_core_rise = 0.0;
+  real stray_threshold = -1.0;
+  int held_shift = 0;
+
+  always @(posedge core_clk) last_core_rise = $realtime;
+
+  function automatic real edge_fraction();
+    return (last_core_rise + core_period - $realtime) / core_period;
+  endfunction
+
+  // Step 2 with the next slice's words offered behind the first STATUS read.
+  // After a stray flag sweep the first word is offered in the read's sample
+  // cycle as the threshold places it, one cycle later, or two, in turn; so in
+  // one of three table loads it is in the sample cycle and its SLICE_START in
+  // the cycle after, where release 1.1 takes them unseen by the read and
+  // starts the slice during the table writes.
+  task automatic idle_wait_and_offer(int first, int words_end);
+    logic [7:0] tag;
+    bit answered;
+    int offset = 40;
+    @(posedge ring_clk);
+    #0.1;
+    ring_post(1'b0, REG_STATUS, 32'd0, tag);
+    if (stray_threshold > 0.0) begin
+      offset = int'($floor(stray_threshold - edge_fraction())) + 4 + held_shift;
+      held_shift = (held_shift + 1) % 3;
+    end
+    if (verbose) note($sformatf("table load: next words offered %0d cycles after the STATUS read", offset));
+    offer_held_words(first, words_end, offset);
+    ring_wait(tag, 400, answered);
+    ring_close(tag);
+    if (!answered || tag_status[tag] != 2'd0) fail("no response to the STATUS read of a table load");
+    else if (tag_data[tag][16 +: ENGINES] != '0) wait_engines_idle("table load");
+    compared++;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Script runner
 
   int ring_reset_before = -1;
@@ -1081,16 +1288,64 @@
       3'd2: core_cycles(int'(entry[31:0]));
       3'd3: reg_expect(entry[47:32], entry[31:0], entry[47:32] == REG_STATUS ? status_mask : 32'hFFFF_FFFF,
                        $sformatf("script entry %0d", index));
+      3'd4: wait_engines_idle($sformatf("script entry %0d", index));
       default: fail($sformatf("script entry %0d has an unknown command %0d", index, entry[258:256]));
     endcase
   endtask
 
-  task automatic run_script(int first, int last);
+  // A case of release 1.1 leaves SE_HOLD alone, so the bench clears it ahead
+  // of the script's first word, once the script has configured the block and
+  // loaded the table. A script of release 1.2 offers words while SE_HOLD is 1:
+  // from the core reset on, right after a write of 1, or once a table load's
+  // STATUS read has gone out. They go to a thread of their own, and the script
+  // goes on.
+  task automatic play_script(int first, int last);
     for (int index = first; index < last; index++) begin
+      int words_end = index + 1;
       if (abort_traffic) return;
       if (index == ring_reset_before) ring_reset_and_first_access();
-      run_entry(index);
+      if (held_active && hold_state == HOLD_CLEAR) join_held_words();
+      if (!script_holds && is_word(index) && hold_state != HOLD_CLEAR) release_hold();
+      while (words_end < last && is_word(words_end)) words_end++;
+      if (script_holds && is_word(index) && hold_state != HOLD_CLEAR) begin
+        offer_held_words(index, words_end, 0);
+        index = words_end - 1;
+      end else if (script_holds && is_control_write(index, 1'b1) && index + 1 < last && is_word(index + 1)) begin
+        hold_before_frame_end(index, words_end);
+        index = words_end - 1;
+      end else if (script_holds && is_idle_wait(index) && index + 1 < last && is_word(index + 1)) begin
+        idle_wait_and_offer(index + 1, words_end);
+        index = words_end - 1;
+      end else begin
+        if (held_offered && is_control_write(index, 1'b0)) begin
+          if (se_taken != held_taken_before)
+            fail($sformatf("rule se_hold (interface, Input hold): %0d words offered under SE_HOLD were taken before it was cleared",
+                           se_taken - held_taken_before));
+          held_offered = 1'b0;
+        end
+        run_entry(index);
+      end
     end
+    if (held_active) join_held_words();
+  endtask
+
+  // The simulator builds a task's code again at every call, and the script
+  // player is large, so it runs in a process of its own and is built once.
+  int script_first = 0;
+  int script_last = 0;
+  bit script_busy = 1'b0;
+
+  always begin
+    wait (script_busy);
+    play_script(script_first, script_last);
+    script_busy = 1'b0;
+  end
+
+  task automatic run_script(int first, int last);
+    script_first = first;
+    script_last = last;
+    script_busy = 1'b1;
+    wait (!script_busy);
   endtask
 
   function automatic int first_word_index();
@@ -1141,7 +1396,7 @@
   task automatic check_status_clean(string what);
     logic [31:0] value;
     reg_read(REG_STATUS, value);
-    if (value[4:1] != 4'd0) fail($sformatf("%s: STATUS shows error bits %h", what, value));
+    if (value[5:1] != 5'd0) fail($sformatf("%s: STATUS shows error bits %h", what, value));
     if (value[20:16] != 5'd0) fail($sformatf("%s: STATUS shows busy engines %b with no slice left", what, value[20:16]));
     if (value[STATUS_OVERRUN] != overrun_expected)
       fail($sformatf("%s: STATUS.OVERRUN is %0d, expected %0d", what, value[STATUS_OVERRUN], overrun_expected));
@@ -1267,6 +1522,7 @@
     answer_offered_at.delete();
     qreq_taken_at.delete();
     run_script(0, int'(counts[0]));
+    if (hold_state != HOLD_CLEAR) release_hold();
     stream_records(int'(counts[1]));
     start = cycle;
     do reg_read(REG_FRAMES, value);
@@ -1318,6 +1574,7 @@
       ring_after_core_reset();
       shadow_reset();
       reg_write(REG_FRAME_SIZE, {8'd0, 8'd1, 8'd2, 8'd2});
+      release_hold();
       for (int i = 0; i < 3; i++) pa_send(make_record(i % 2, i / 2, 10, 16 * i));
       core_low_phase();
       while (((cycle + 1 - rise) % 2) != longint'(parity) && waited < 4) begin
@@ -1332,6 +1589,7 @@
         fail("rule pa_ready_frame_change (interface, Frame change): the monitor judged no frame change in the 2x2 frames");
     end
     core_reset_between_parts();
+    release_hold();
   endtask
 
   // Both activity sets now hold a frame that no slice has coded, so the first
@@ -1453,7 +1711,8 @@
     end
 
     // Frame 0 coded with plain macroblocks, one word of each band in turn
-    write_context_table("ctx_repeat");
+    load_context_table("ctx_repeat");
+    release_hold();
     clear_streams();
     compare_bytes = 1'b0;
     band_clear();
@@ -1596,7 +1855,7 @@
 
   function automatic bit address_mapped(logic [15:0] address);
     if (address == REG_BLOCK_ID || address == REG_ENGINES) return 1'b1;
-    if (address >= REG_FRAME_SIZE && address <= REG_OFFSET_HI) return 1'b1;
+    if (address >= REG_FRAME_SIZE && address <= REG_CONTROL) return 1'b1;
     if (address >= REG_STATUS && address <= REG_LAST_FRAME_BYTES) return 1'b1;
     if (address >= REG_CTX_TABLE && address < REG_CTX_TABLE + 16'd230) return 1'b1;
     if (address >= REG_ROW_BITS && address < REG_ROW_BITS + 16'd135) return 1'b1;
@@ -1614,27 +1873,34 @@
     reg_expect(REG_ACT_SHIFT, RESET_ACT_SHIFT, 32'h0000_000F, "ACT_SHIFT after reset");
     reg_expect(REG_OFFSET_LO, 32'd0, 32'hFFFF_FFFF, "OFFSET_LO after reset");
     reg_expect(REG_OFFSET_HI, 32'd0, 32'hFFFF_FFFF, "OFFSET_HI after reset");
-    reg_expect(REG_STATUS, 32'd0, 32'h001F_001F, "STATUS after reset");
+    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after reset");
+    reg_expect(REG_STATUS, 32'd0, 32'h001F_003F, "STATUS after reset");
     reg_expect(REG_FRAMES, 32'd0, 32'hFFFF_FFFF, "FRAMES after reset");
     reg_expect(REG_LAST_FRAME_BYTES, 32'd0, 32'hFFFF_FFFF, "LAST_FRAME_BYTES after reset");
   endtask
 
+  // 0x000C is CONTROL from release 1.2 on. The writes alternate bit 0, and
+  // CONTROL must keep its value through them.
   task automatic check_unmapped();
-    logic [15:0] addresses [10] = '{16'h0002, 16'h0003, 16'h000C, 16'h000F, 16'h0013, 16'h0FFF,
+    logic [15:0] addresses [10] = '{16'h0002, 16'h0003, 16'h000D, 16'h000F, 16'h0013, 16'h0FFF,
                                     16'h10E6, 16'h2087, 16'h3000, 16'hFFFF};
     logic [1:0] status;
     logic [31:0] data;
+    logic [31:0] control;
+    reg_read(REG_CONTROL, control);
     foreach (addresses[i]) begin
-      ring_access(1'b1, addresses[i], 32'hDEAD_BEEF, status, data);
+      ring_access(1'b1, addresses[i], (i % 2) ? 32'h2152_4110 : 32'hDEAD_BEEF, status, data);
       if (status != 2'd2) fail($sformatf("write to unmapped address %h: status %0d", addresses[i], status));
       ring_access(1'b0, addresses[i], 32'd0, status, data);
       if (status != 2'd2) fail($sformatf("read of unmapped address %h: status %0d", addresses[i], status));
       if (data != 32'd0) fail($sformatf("read of unmapped address %h returned %h", addresses[i], data));
       compared++;
     end
+    reg_expect(REG_CONTROL, control, 32'hFFFF_FFFF, "CONTROL after writes to unmapped addresses");
   endtask
 
-  // Sticky bits, cleared only by a 1 written to them
+  // Sticky bits, cleared only by a 1 written to them. The stray word is for
+  // band 6, past the three bands of FRAME_SIZE at reset.
   task automatic check_status_w1c();
     logic [255:0] reserved_word = '0;
     logic [31:0] value;
@@ -1643,17 +1909,80 @@
     se_send(3'd0, reserved_word, taken);
     reserved_word[255:252] = 4'd7;
     se_send(3'd1, reserved_word, taken);
+    se_send(3'd6, word_mb(3, 0, 6'd0, 0, 64'd0), taken);
     @(posedge core_clk);
     pa_send({16'd0, 8'd0, 8'd5, 16'd0, 16'd0});
     core_cycles(20);
     reg_read(REG_STATUS, value);
-    if (value[4:0] != 5'b11000) fail($sformatf("STATUS is %h after a reserved word and a record out of order", value));
+    if (value[5:0] != 6'b111000)
+      fail($sformatf("STATUS is %h after a reserved word, a stray word and a record out of order", value));
     reg_write(REG_STATUS, 32'd0);
-    reg_expect(REG_STATUS, 32'h18, 32'h1F, "STATUS after writing zeros");
+    reg_expect(REG_STATUS, 32'h38, STATUS_FLAGS, "STATUS after writing zeros");
     reg_write(REG_STATUS, 32'h1 << STATUS_SE_KIND);
-    reg_expect(REG_STATUS, 32'h10, 32'h1F, "STATUS after clearing SE_KIND");
+    reg_expect(REG_STATUS, 32'h30, STATUS_FLAGS, "STATUS after clearing SE_KIND");
     reg_write(REG_STATUS, 32'h1 << STATUS_PA_ORDER | 32'h7);
-    reg_expect(REG_STATUS, 32'h00, 32'h1F, "STATUS after clearing PA_ORDER");
+    reg_expect(REG_STATUS, 32'h20, STATUS_FLAGS, "STATUS after clearing PA_ORDER");
+    reg_write(REG_STATUS, 32'h1 << STATUS_SE_BAND);
+    reg_expect(REG_STATUS, 32'h00, STATUS_FLAGS, "STATUS after clearing SE_BAND");
+  endtask
+
+  // CONTROL.SE_HOLD (interface, Input hold). While it is 1 an offered word
+  // waits, and a write of 0 lets it in. A write of 1 while words stream stops
+  // them once its response is back (the hold monitor judges every cycle from
+  // then on), and a write of 0 lets the rest go on.
+  bit stream_open = 1'b0;
+
+  task automatic check_control();
+    logic [255:0] word = word_header(1'b1, 8, 232'(8'h5A) << 224);
+    int count;
+    longint unsigned start;
+
+    // A word offered with SE_HOLD at 1 from the reset
+    compare_bytes = 1'b0;
+    core_low_phase();
+    se_valid = 1'b1;
+    se_band = 3'd0;
+    se_data = word;
+    count = se_taken;
+    core_cycles(200);
+    if (se_taken != count) fail("rule se_hold (interface, Input hold): a word went in with SE_HOLD at 1 from the reset");
+    compared++;
+    finish_offer_later();
+    release_hold();
+    wait_offer_taken("control");
+    reg_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "CONTROL after a write of 0");
+
+    // A write of 1 while every band streams header words
+    stream_open = 1'b1;
+    fork
+      begin
+        bit taken;
+        word[251] = 1'b0;
+        for (int i = 0; i < 600; i++) se_send(3'(i % 3), word, taken);
+        stream_open = 1'b0;
+      end
+    join_none
+    start = cycle;
+    while (se_taken - count < 20 && cycle - start < 2000) @(posedge core_clk);
+    reg_write(REG_CONTROL, 32'd1);
+    count = se_taken;
+    core_cycles(300);
+    if (!stream_open) fail("control: the stream of words ended before the write of SE_HOLD = 1 was answered");
+    else if (se_taken != count)
+      fail($sformatf("rule se_hold (interface, Input hold): %0d words went in after the write of SE_HOLD = 1 was answered",
+                     se_taken - count));
+    compared++;
+    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after a write of 1");
+    reg_write(REG_CONTROL, 32'd0);
+    start = cycle;
+    while (stream_open && cycle - start < 20000) @(posedge core_clk);
+    if (stream_open) fail("rule se_hold (interface, Input hold): the held words did not go in once SE_HOLD was cleared");
+    compared++;
+  endtask
+
+  task automatic test_control();
+    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after reset");
+    check_control();
   endtask
 
   task automatic check_read_write_registers();
@@ -1808,9 +2137,32 @@
     check_context_pairs();
     check_read_write_registers();
     check_unmapped();
+    check_control();
     check_status_w1c();
     saturated_ring(400);
     saturated_ring(400);
+    test_hold_load();
+    test_hold_next();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Table loads under the input hold (interface, Input hold and Requests that meet)
+
+  // Frames 1 to 3 of hold_load are offered around the sample cycle of the
+  // table load's STATUS read, which the stray flag sweep places.
+  task automatic test_hold_load();
+    core_reset_between_parts();
+    release_hold();
+    stray_flag_sweep();
+    core_reset_between_parts();
+    held_shift = 0;
+    run_case("hold_load");
+  endtask
+
+  // Frames 1 and 2 of hold_next are offered before the frame ahead of them has ended.
+  task automatic test_hold_next();
+    core_reset_between_parts();
+    run_case("hold_next");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1914,6 +2266,7 @@
       reg_expect(target, check_value, 32'hFFFF_FFFF, {where, ": write repeated after the reset"});
     end
     reg_expect(REG_BLOCK_ID, BLOCK_ID_VALUE, 32'hFFFF_FFFF, {where, ": BLOCK_ID"});
+    if (core) release_hold();
   endtask
 
   task automatic test_reset_ring();
@@ -1954,6 +2307,7 @@
     shadow_reset();
     reg_read_retry(REG_BLOCK_ID, value, status);
     if (status != 2'd0 || value != BLOCK_ID_VALUE) fail("ring access after a long core reset failed");
+    release_hold();
     accesses_since_reset = 0;
 
     for (int kind = 0; kind < 3; kind++)
@@ -2059,9 +2413,37 @@
     join
     if (offer_records && taken_edge[0] == 0) fail("the record offered across the reset was not taken");
     if (offer_requests && taken_edge[1] == 0) fail("the request offered across the reset was not taken");
-    if (taken_edge[2] == 0) fail("the se_ word offered across the reset was not taken");
-    note($sformatf("offers taken at edges %0d, %0d and %0d after the pin rose", taken_edge[0], taken_edge[1],
-                   taken_edge[2]));
+    // Release 1.1 took the se_ word at the first edge with se_ready high. In
+    // release 1.2 SE_HOLD keeps it offered until the bench clears the bit.
+    if (taken_edge[2] != 0)
+      fail($sformatf("rule se_hold (interface, Resets): the se_ word offered across the core reset was taken at edge %0d after the pin rose, with SE_HOLD still 1",
+                     taken_edge[2]));
+    note($sformatf("offers taken at edges %0d and %0d after the pin rose", taken_edge[0], taken_edge[1]));
+    compared++;
+  endtask
+
+  // The word offered across a reset waits for SE_HOLD. A thread ends the
+  // offer once the word is taken, so that it goes in exactly once.
+  bit offer_open = 1'b0;
+  bit offer_taken = 1'b0;
+
+  task automatic finish_offer_later();
+    offer_open = 1'b1;
+    offer_taken = 1'b0;
+    fork
+      begin
+        bit taken;
+        se_offer_finish(100_000, taken);
+        offer_taken = taken;
+        offer_open = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic wait_offer_taken(string what);
+    longint unsigned start = cycle;
+    while (offer_open && cycle - start < 200) @(posedge core_clk);
+    if (offer_open || !offer_taken) fail($sformatf("%s: the word offered across the reset was not taken once SE_HOLD was cleared", what));
     compared++;
   endtask
 
@@ -2101,6 +2483,7 @@
     load_case(name);
     first = first_word_index();
     run_script(0, first);
+    release_hold();
     bs_ready_mode = 2;
     qp_ready_mode = 2;
     abort_traffic = 1'b0;
@@ -2129,6 +2512,9 @@
       ring_after_core_reset();
     join
     shadow_reset();
+    finish_offer_later();
+    release_hold();
+    wait_offer_taken("first core reset");
     bs_ready_mode = 0;
     qp_ready_mode = 0;
     answers.delete();
@@ -2164,7 +2550,7 @@
       end
     end
     reg_read(REG_STATUS, value);
-    if (value[4:0] != 5'b01000)
+    if (value[5:0] != 6'b001000)
       fail($sformatf("STATUS is %h; the reserved word taken after the reset should have set SE_KIND alone", value));
     compared++;
 
@@ -2180,16 +2566,19 @@
     if (script[first][258:256] != 3'd0) fail("the case's first word is not for band 0");
     ring_after_core_reset();
     shadow_reset();
-    reg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after the second core reset");
+    reg_expect(REG_STATUS, 32'd0, 32'h001F_003F, "STATUS after the second core reset");
 
-    // The case after the resets, with a ring reset in mid-slice. The word taken
-    // across the reset keeps engine 0 busy, so the script's reads of STATUS
-    // leave the busy bits out.
-    status_mask = 32'hFFE0_FFFF;
+    // The case after the resets, with a ring reset in mid-slice. The word
+    // offered across the reset waits for SE_HOLD, which the bench clears once
+    // the script has loaded the table, so the script's reads of STATUS see no
+    // busy engine (release 1.1 took the word at once and kept engine 0 busy).
     clear_streams();
     load_case(name);
     compare_bytes = 1'b1;
     run_script(0, first);
+    finish_offer_later();
+    release_hold();
+    wait_offer_taken("second core reset");
     ring_reset_before = first + (int'(counts[0]) - first) / 2;
     while (ring_reset_before < int'(counts[0]) && !is_word(ring_reset_before)) ring_reset_before++;
     @(posedge core_clk);
@@ -2204,6 +2593,76 @@
       fail($sformatf("%0d frames left on every band after the resets, the case has %0d", frames_checked, counts[4]));
     check_answers(int'(counts[3]));
     check_status_clean({name, " after the resets"});
+    ring_reset_before = -1;
+    test_hold_reset();
+  endtask
+
+  // Rule se_hold after a core reset in mid-traffic (interface, Input hold and
+  // Resets). The hold_reset case's words are offered from the reset on, while
+  // its script reads the reset values, configures the block and loads a table
+  // that differs from the one in the SRAMs in 60 words. No word may go in
+  // before SE_HOLD is cleared, and the first slices must code with the new
+  // table. Release 1.1 takes them within 8 cycles of the reset and starts the
+  // slices on the old table.
+  task automatic test_hold_reset();
+    int first;
+    longint unsigned start;
+
+    // ctx_repeat traffic on the standard table, with the outputs held
+    core_reset_between_parts();
+    load_case("ctx_repeat");
+    first = first_word_index();
+    run_script(0, first);
+    if (hold_state != HOLD_CLEAR) release_hold();
+    compare_bytes = 1'b0;
+    bs_ready_mode = 2;
+    qp_ready_mode = 2;
+    abort_traffic = 1'b0;
+    @(posedge core_clk);
+    fork
+      endless_words(first);
+      endless_records();
+      endless_requests();
+    join_none
+    start = cycle;
+    do @(posedge core_clk);
+    while (!(bs_valid === 1'b1 && qp_valid === 1'b1 && se_valid) && cycle - start < 100000);
+    if (!(bs_valid === 1'b1 && qp_valid === 1'b1 && se_valid))
+      fail($sformatf("hold after reset: the traffic never held bs_valid, qp_valid and se_valid high (%b %b %b)", bs_valid,
+                     qp_valid, se_valid));
+    core_cycles(5);
+
+    // Core reset alone, of minimum length, with the case's first word offered across it
+    core_low_phase();
+    core_rst_n = 1'b0;
+    abort_traffic = 1'b1;
+    pa_valid = 1'b0;
+    qreq_valid = 1'b0;
+    load_case("hold_reset");
+    if (!script_holds || !is_word(0)) fail("hold after reset: the hold_reset case does not begin with words that wait for SE_HOLD");
+    se_valid = 1'b1;
+    se_band = script[0][258:256];
+    se_data = script[0][255:0];
+    core_cycles(44);
+    #0.2;
+    core_rst_n = 1'b1;
+    core_cycles(2);
+    abort_traffic = 1'b0;
+    ring_after_core_reset();
+    shadow_reset();
+    bs_ready_mode = 0;
+    qp_ready_mode = 0;
+    answers.delete();
+    answer_offered_at.delete();
+
+    // The case from its first word, with every byte compared
+    compare_bytes = 1'b1;
+    run_script(0, int'(counts[0]));
+    wait_outputs(0, 400_000);
+    check_new_frames(1'b1);
+    if (frames_checked != int'(counts[4]))
+      fail($sformatf("hold after reset: %0d frames left on every band, the case has %0d", frames_checked, counts[4]));
+    check_status_clean("hold after reset");
   endtask
 
   // --------------------------------------------------------------------------
@@ -2486,13 +2945,14 @@
     int height = band_rows * bands;
     int frame_bytes = 3000 * height;
     void'($value$plusargs("frame_bytes=%d", frame_bytes));
-    write_context_table("ctx_repeat");
+    load_context_table("ctx_repeat");
     clear_streams();
     compare_bytes = 1'b0;
     used_bands.delete();
     for (int band = 0; band < bands; band++) used_bands.push_back(band);
     reg_write(REG_FRAME_SIZE, {8'd0, 8'(band_rows), 8'(height), 8'(width)});
     reg_write(REG_FRAME_BYTES, frame_bytes);
+    release_hold();
     @(posedge core_clk);
     for (int y = 0; y < height; y++)
       for (int x = 0; x < width; x++)
@@ -2560,6 +3020,7 @@
     reg_write(REG_FRAME_SIZE, {8'd0, 8'(band_rows), 8'(height), 8'(width)});
     reg_write(REG_FRAME_BYTES, 32'(frame_bytes));
     reg_write(REG_RC_QP, {4'd0, 4'd0, 2'd0, 6'd51, 2'd0, 6'd0, 2'd0, 6'd26});
+    release_hold();
     @(posedge core_clk);
     for (int y = 0; y < height; y++)
       for (int x = 0; x < width; x++) begin
@@ -2642,6 +3103,7 @@
     note($sformatf("completed rows: qp_row %0d before, %0d after rows %0d to %0d completed (E %0d of %0d, %0d bits)",
                    answers[0][5:0], qp_row, band_rows, height - 1, e_done, e_total, bits_done));
     core_reset_between_parts();
+    release_hold();
   endtask
 
   task automatic core_reset_between_parts();
@@ -2674,13 +3136,14 @@
     bit taken;
 
     core_reset_between_parts();
-    write_context_table("ctx_repeat");
+    load_context_table("ctx_repeat");
     clear_streams();
     compare_bytes = 1'b0;
     reg_write(REG_FRAME_SIZE, {8'd0, 8'd1, 8'(height), 8'(width)});
     reg_write(REG_FRAME_BYTES, 32'(frame_bytes));
     reg_write(REG_RC_OVERHEAD, 32'(8 * frame_bytes - b_cap));
     reg_write(REG_RC_WORST, {16'(worst_nores), 16'(worst_mb)});
+    release_hold();
     @(posedge core_clk);
     for (int y = 0; y < height; y++)
       for (int x = 0; x < width; x++) pa_send(make_record(x, y, 100, int'(random_below(4096))));
@@ -2743,7 +3206,8 @@
 
     // The frame stays open; a reset closes it
     core_reset_between_parts();
-    reg_expect(REG_STATUS, 32'd0, 32'h001F_001F, "STATUS after the closing reset");
+    reg_expect(REG_STATUS, 32'd0, 32'h001F_003F, "STATUS after the closing reset");
+    release_hold();
   endtask
 
   // --------------------------------------------------------------------------
@@ -2793,6 +3257,7 @@
     compare_bytes = 1'b1;
     first = first_word_index();
     run_script(0, first);
+    release_hold();
     if (used_bands.size() < 2) begin
       fail("interleave: the case needs two bands");
       return;
@@ -2852,7 +3317,7 @@
     if (value[STATUS_SE_ORDER]) fail($sformatf("STATUS.SE_ORDER is set after a run breach alone (STATUS %h)", value));
     compared++;
     reg_write(REG_STATUS, 32'h1 << STATUS_SE_RUN);
-    reg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after clearing SE_RUN");
+    reg_expect(REG_STATUS, 32'd0, STATUS_FLAGS, "STATUS after clearing SE_RUN");
 
     // The rest of the frame in legal runs, but for the last band's SLICE_END
     @(posedge core_clk);
@@ -2905,16 +3370,18 @@
     window_checks = 1'b1;
     ring_after_core_reset();
     shadow_reset();
-    reg_expect(REG_STATUS, 32'd0, 32'h1F, "STATUS after the recovery reset");
+    reg_expect(REG_STATUS, 32'd0, STATUS_FLAGS, "STATUS after the recovery reset");
+    release_hold();
     busy_rise_sweep();
 
     // Rule se_run_at_run_end once more, with the model's STATUS reads: the
     // se_run case reads STATUS before and after the word that ends a run of
     // ten, and its bytes are checked. Its reads are taken mid-slice, so the
     // busy bits are left out of them.
-    status_mask = 32'h0000_001F;
+    status_mask = STATUS_FLAGS;
     run_case("se_run");
     status_mask = 32'hFFFF_FFFF;
+    test_se_band();
   endtask
 
   // Rules status_one_cycle, se_run_at_run_end and busy_from_first_word
@@ -2942,6 +3409,7 @@
     for (int offset = busy_sweep_first; offset <= busy_sweep_last; offset++) begin
       core_reset_between_parts();
       reg_write(REG_FRAME_SIZE, {8'd0, 8'd1, 8'd3, 8'd1});
+      release_hold();
       core_cycles(4);
       for (int i = 0; i < 9; i++) begin
         se_send(3'd0, word_header(i == 0, 8, bits), taken);
@@ -2976,6 +3444,98 @@
     if (with_flag == 0 || without_flag == 0)
       fail("busy sweep: the reads did not fall both before and after the word of engine 2");
     core_reset_between_parts();
+    release_hold();
+  endtask
+
+  // Rules se_band_timing and status_one_cycle (interface, STATUS timing): a
+  // stray word shows as SE_BAND from the third edge after the edge at which it
+  // enters the input stage's output register, and a word of another band
+  // after a run of more than 8 shows as SE_RUN from the third edge after the
+  // edge that takes it. With the input stage idle, a stray word after a run
+  // of nine words of band 0 enters at the edge that takes it, so every read
+  // shows both flags or neither. The word is offered later behind each STATUS
+  // read, by at most a cycle more each time: by the offset in core edges and
+  // the fraction of a period from the post to the next core edge, which drifts
+  // against the ring clock. The last read with both flags places the sample
+  // cycle of a read posted the same way.
+  task automatic stray_flag_sweep();
+    logic [231:0] bits = 232'(8'hA5) << 224;
+    logic [255:0] stray = word_mb(3, 0, 6'd0, 0, 64'd0);
+    int both = 0;
+    int neither = 0;
+    int mixed = 0;
+    int out_of_order = 0;
+    int first_bad = -1;
+    real position = 0.0;
+    logic [31:0] value;
+    logic [7:0] tag;
+    bit answered;
+    bit taken;
+    stray_threshold = -1.0;
+    compare_bytes = 1'b0;
+    for (int probe = 0; probe < 40 && neither < 3; probe++) begin
+      int offset;
+      real fraction;
+      for (int i = 0; i < 9; i++) se_send(3'd0, word_header(probe == 0 && i == 0, 8, bits), taken);
+      core_cycles(24);
+      @(posedge ring_clk);
+      #0.1;
+      ring_post(1'b0, REG_STATUS, 32'd0, tag);
+      fraction = edge_fraction();
+      offset = (probe == 0) ? 34 : int'($floor(position + 1.0 - fraction));
+      position = real'(offset) + fraction;
+      core_cycles(offset);
+      se_send(3'd5, stray, taken);
+      ring_wait(tag, 200, answered);
+      value = tag_data[tag];
+      ring_close(tag);
+      if (!answered || tag_status[tag] != 2'd0) begin
+        fail($sformatf("stray sweep: the STATUS read at offset %0d got no response", offset));
+        continue;
+      end
+      if (verbose) note($sformatf("stray sweep: offset %0d (%0.3f), STATUS %h", offset, position, value));
+      if (value[STATUS_SE_RUN] != value[STATUS_SE_BAND]) begin
+        mixed++;
+        if (first_bad < 0) first_bad = offset;
+      end else if (value[STATUS_SE_BAND] && neither > 0) begin
+        out_of_order++;
+        if (first_bad < 0) first_bad = offset;
+      end else if (value[STATUS_SE_BAND]) begin
+        both++;
+        stray_threshold = position;
+      end else begin
+        neither++;
+      end
+      compared++;
+      reg_write(REG_STATUS, 32'h1 << STATUS_SE_BAND | 32'h1 << STATUS_SE_RUN);
+    end
+    note($sformatf("stray sweep: %0d reads with both flags (the last at %0.3f cycles), %0d with neither", both,
+                   stray_threshold, neither));
+    if (mixed > 0)
+      fail($sformatf("rule se_band_timing (interface, STATUS timing): %0d reads show only one of SE_BAND and SE_RUN, which the same stray word sets from the same edge (the first at offset %0d)",
+                     mixed, first_bad));
+    if (out_of_order > 0)
+      fail($sformatf("rule se_band_timing (interface, STATUS timing): %0d reads show the flags of a stray word offered later than one that did not show (the first at offset %0d)",
+                     out_of_order, first_bad));
+    if (mixed > 0 || out_of_order > 0 || both == 0 || neither == 0) begin
+      if (both == 0 || neither == 0)
+        fail($sformatf("stray sweep: %0d reads with both flags and %0d with neither, so the sweep did not cross the sample cycle",
+                       both, neither));
+      stray_threshold = -1.0;
+    end
+  endtask
+
+  // Stray words (interface, Syntax element words): the se_band case sends a
+  // slice for band 2 and words for bands 3 to 7 into frames of two bands, and
+  // its reads of STATUS are taken mid-slice, so they leave the busy bits out.
+  task automatic test_se_band();
+    core_reset_between_parts();
+    release_hold();
+    stray_flag_sweep();
+    core_reset_between_parts();
+    status_mask = STATUS_FLAGS;
+    run_case("se_band");
+    status_mask = 32'hFFFF_FFFF;
   endtask
 
   // --------------------------------------------------------------------------
@@ -3003,6 +3563,11 @@
       "stalls": test_stalls();
       "ring": test_ring();
       "interleave": test_interleave();
+      "control": test_control();
+      "hold_load": test_hold_load();
+      "hold_next": test_hold_next();
+      "hold_reset": test_hold_reset();
+      "se_band": test_se_band();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
