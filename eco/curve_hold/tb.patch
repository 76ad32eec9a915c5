diff -ruN a/tb/tb_delphos_tmo.sv b/tb/tb_delphos_tmo.sv
--- a/tb/tb_delphos_tmo.sv
+++ b/tb/tb_delphos_tmo.sv
@@ -160,6 +160,10 @@
     int           stall_accepted;             // accepted_count and sof_count then
     int           stall_sofs;
     int           sof_count;                  // beats with sof accepted
+    bit           blank_exact;                // op 11: the beat must be taken at its first edge
+    int           blank_beat;
+    int           blank_cycles;
+    longint       last_accept_cycle;          // edge that took the last beat
 
     // CHECKER STATE
     int           expected_index;
@@ -437,6 +441,9 @@
             if (op_word[i][63:56] == 8'h10) begin
                 idle_sum += longint'(op_word[i][47:32]);
             end
+            if (op_word[i][63:56] == 8'h11) begin
+                idle_sum += longint'(op_word[i][31:0]);
+            end
         end
         cycle_limit = 2 * (longint'(source_count) + longint'(expected_count)
                            + longint'(eol_count) * (longint'(hblank_cycles) + 300)
@@ -512,6 +519,10 @@
         stall_accepted = 0;
         stall_sofs = 0;
         sof_count = 0;
+        blank_exact = 1'b0;
+        blank_beat = -1;
+        blank_cycles = 0;
+        last_accept_cycle = -1;
         fabric_rise_ns = 0.0;
         for (int i = 0; i < LINE_SLOTS; i++) begin
             slot_used[i] = 1'b0;
@@ -795,6 +806,10 @@
             end
             if (pix_in_valid && pix_in_ready) begin
                 accepted_last_edge = 1'b1;
+                if (blank_exact && source_index == blank_beat) begin
+                    check_blank();
+                end
+                last_accept_cycle = core_cycle;
                 if (!traffic_started) begin
                     traffic_started = 1'b1;
                     offered_cycles = 1;
@@ -827,6 +842,30 @@
         core_reset_last = rst_n;
     end
 
+    // The beat after an op 11 with attribute bit 0 is offered `blank_cycles` idle cycles after the eol
+    // before it, so it must be taken exactly one edge later than that.
+    function automatic void check_blank();
+        longint gap;
+        string  unit;
+        string  tag;
+        blank_exact = 1'b0;
+        gap = core_cycle - last_accept_cycle;
+        if (gap != longint'(blank_cycles) + 1) begin
+            fail($sformatf("beat %0d was taken %0d cycles after the eol before it, not %0d: it was offered %0d idle cycles after that eol",
+                           blank_beat, gap, blank_cycles + 1, blank_cycles));
+            return;
+        end
+        unit = "cycles";
+        if (gap == 1) begin
+            unit = "cycle";
+        end
+        tag = "";
+        if (pix_in_sof) begin
+            tag = ", with sof";
+        end
+        $display("run %s: beat %0d taken %0d %s after the eol before it%s", run_name, blank_beat, gap, unit, tag);
+    endfunction
+
     // CHECKER
     task automatic report_mismatch(input logic [121:0] expected, input logic [121:0] seen);
         $display("MISMATCH run %s beat %0d at core cycle %0d", run_name, expected_index, core_cycle);
@@ -1393,8 +1432,8 @@
         attr = op_word[index][55:48];
         address = op_word[index][47:32];
         data = op_word[index][31:0];
-        if (attr != 8'h00 && !(code inside {8'h01, 8'h02}) && !(code == 8'h10 && attr == 8'h01)) begin
-            fail($sformatf("ops.hex: op %0d has attributes 0x%02h, which only ops 01, 02 and 10 take", index, attr));
+        if (attr != 8'h00 && !(code inside {8'h01, 8'h02}) && !(code inside {8'h10, 8'h11} && attr == 8'h01)) begin
+            fail($sformatf("ops.hex: op %0d has attributes 0x%02h, which only ops 01, 02, 10 and 11 take", index, attr));
         end
         // A core reset may meet a Gaussian access that is still waiting.
         if (!(code inside {8'h01, 8'h02, 8'h03, 8'h07, 8'h09, 8'h0B, 8'h0F})
@@ -1483,6 +1522,10 @@
             8'h0F: begin
                 ahb_busy(index, address, int'(data));
             end
+            8'h11: begin
+                fail($sformatf("ops.hex: op %0d (blanking) is due at beat %0d, which does not follow an eol, or comes after another op there",
+                               index, op_when(index)));
+            end
             8'h10: begin
                 if (stall_armed || expected_index > int'(data) || address == 16'h0) begin
                     fail($sformatf("op %0d: an output stall of %0d cycles at beat %0d cannot be armed, with beat %0d next%s",
@@ -1560,6 +1603,25 @@
         end
     endtask
 
+    // An op 11 that comes first at a beat after an eol replaces the blanking before that beat. With
+    // attribute bit 0 it must be the only op there, so that nothing else delays the beat.
+    task automatic take_blank(input int beat, inout int idle);
+        if (op_index >= op_count || op_when(op_index) != beat || op_word[op_index][63:56] != 8'h11) begin
+            return;
+        end
+        idle = int'(op_word[op_index][31:0]);
+        if (op_word[op_index][48]) begin
+            if (op_index + 1 < op_count && op_when(op_index + 1) == beat) begin
+                fail($sformatf("ops.hex: op %0d is due at beat %0d with op %0d (blanking), which requires it alone",
+                               op_index + 1, beat, op_index));
+            end
+            blank_exact = 1'b1;
+            blank_beat = beat;
+            blank_cycles = idle;
+        end
+        op_index++;
+    endtask
+
     // PIXEL SOURCE
     // The source drives at falling edges of clk and learns of an acceptance from the monitor.
     task automatic drive_idle();
@@ -1610,6 +1672,7 @@
         for (source_index = 0; source_index < source_count; source_index++) begin
             if (source_index > 0 && source_beat[source_index - 1][120]) begin
                 idle = source_beat[source_index][121] ? vblank_cycles : hblank_cycles;
+                take_blank(source_index, idle);
                 repeat (idle) @(negedge clk);
             end
             run_ops_before(source_index);
@@ -1681,6 +1744,10 @@
             end
         end
 
+        if (blank_exact) begin
+            fail($sformatf("beat %0d, offered with an exact blanking, was never taken", blank_beat));
+        end
+
         // Every accepted beat is out or was dropped as discarded, so a beat from now on is a stray one.
         if (accept_cycle_queue.size() != 0) begin
             fail($sformatf("%0d accepted beats were neither output nor discarded", accept_cycle_queue.size()));
