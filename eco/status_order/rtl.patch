diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -76,7 +76,7 @@
     localparam logic [13:0] AR_COEFF_INDEX     = 14'h060;
 
     localparam logic [31:0] ID_VALUE = 32'h544D_0100;  // release 1.0; ID[7:0] is ORed in from the revision cells
-    localparam logic [7:0]  REVISION = 8'h03;          // minor revision
+    localparam logic [7:0]  REVISION = 8'h04;          // minor revision
 
     // WRITE DECODE
     function automatic logic selects(input logic enable, input logic [13:0] address, input logic [13:0] index);
diff -ruN a/rtl/top/status_crossing.sv b/rtl/top/status_crossing.sv
--- a/rtl/top/status_crossing.sv
+++ b/rtl/top/status_crossing.sv
@@ -20,16 +20,22 @@
 );
 
     // CORE TOGGLES
+    // The core invalidates the template a few cycles after the test ends. The crossing's copy falls at the
+    // edge that flips the BIST_DONE toggle and stays low until the core's level has fallen, so TEMPLATE_VALID
+    // reaches STATUS no later than BIST_DONE: the toggle passes one hclk register more on its way.
     logic [4:0] event_toggle;
     logic       template_valid_q;
+    logic       template_dropping;  // BIST_DONE sent, template not yet invalidated in the core
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            event_toggle     <= 5'd0;
-            template_valid_q <= 1'b0;
+            event_toggle      <= 5'd0;
+            template_valid_q  <= 1'b0;
+            template_dropping <= 1'b0;
         end else begin
-            event_toggle     <= event_toggle ^ core_event;
-            template_valid_q <= template_valid;
+            event_toggle      <= event_toggle ^ core_event;
+            template_valid_q  <= template_valid & ~core_event[1] & ~template_dropping;
+            template_dropping <= (template_dropping | core_event[1]) & template_valid;
         end
     end
 
@@ -68,13 +74,18 @@
         );
     end
 
+    // BIST_DONE is set one cycle after the fail bits are captured, so the read that first shows it
+    // shows the test's BIST_FAIL_ANY.
+    logic bist_done_set;
+
     always_ff @(posedge hclk) begin
         toggle_delayed <= toggle_sync;
         toggle_seen    <= toggle_delayed;
+        bist_done_set  <= toggle_edge[1];
     end
 
     assign toggle_edge  = (toggle_delayed ^ toggle_seen) & {5{!core_reset_sync}};
-    assign event_set    = toggle_edge;
+    assign event_set    = {toggle_edge[4:2], bist_done_set, toggle_edge[0]};
     assign fail_capture = toggle_edge[1];
 
 endmodule
