diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
   "rtl/lib/clock_gate.sv",
   "rtl/lib/regfile_128x64.sv",
   "rtl/lib/reset_sync.sv",
+  "rtl/lib/revision_bit.sv",
   "rtl/lib/sram_2048x39.sv",
   "rtl/lib/sram_256x34.sv",
   "rtl/lib/sram_256x64.sv",
diff -ruN a/designs/tmo_lane.json b/designs/tmo_lane.json
--- a/designs/tmo_lane.json
+++ b/designs/tmo_lane.json
@@ -34,6 +34,7 @@
  "bench": {
   "top": "tb_delphos_tmo",
   "files": [
+   "rtl/lib/revision_bit.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/cfg_broadcast.sv",
    "rtl/top/control_unit.sv",
diff -ruN a/rtl/lib/revision_bit.sv b/rtl/lib/revision_bit.sv
--- a/rtl/lib/revision_bit.sv
+++ b/rtl/lib/revision_bit.sv
@@ -0,0 +1,25 @@
+// One bit of the revision field, from a tie-high and tie-low pair that a metal change can swap.
+module revision_bit #(
+    parameter logic VALUE = 1'b0
+) (
+    output logic value
+);
+
+    // The cell that does not drive the bit stays in place with its output open, so that a later
+    // release can move the bit's net onto it without new cells.
+    // verilator lint_off UNUSEDSIGNAL
+    logic high;
+    logic low;
+    // verilator lint_on UNUSEDSIGNAL
+
+    TIEHIx1_ASAP7_75t_L u_tie_high (
+        .H (high)
+    );
+
+    TIELOx1_ASAP7_75t_L u_tie_low (
+        .L (low)
+    );
+
+    assign value = VALUE ? high : low;
+
+endmodule
diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -74,7 +74,8 @@
     localparam logic [13:0] GRAIN_PARAM_INDEX  = 14'h051;
     localparam logic [13:0] AR_COEFF_INDEX     = 14'h060;
 
-    localparam logic [31:0] ID_VALUE = 32'h544D_0100;  // release 1.0; bit 0 is set behind the read multiplexer
+    localparam logic [31:0] ID_VALUE = 32'h544D_0100;  // release 1.0; ID[7:0] is ORed in from the revision cells
+    localparam logic [7:0]  REVISION = 8'h01;          // minor revision, changed later in metal alone
 
     // WRITE DECODE
     function automatic logic selects(input logic enable, input logic [13:0] address, input logic [13:0] index);
@@ -374,10 +375,21 @@
     assign id_read          = read_index == ID_INDEX;
     assign read_after_write = write && write_index == read_index;
 
+    // REVISION FIELD
+    // Each bit comes from its own pair of tie cells, and none is set in logic, so that a move of one
+    // wire changes exactly one bit.
+    logic [7:0] revision;
+
+    for (genvar i = 0; i < 8; i++) begin : gen_revision
+        revision_bit #(.VALUE(REVISION[i])) u_revision (
+            .value(revision[i])
+        );
+    end
+
     assign read_data = read_data_base
                      | {18'd0, line_event_read ? (read_after_write ? wdata[13:0] : line_event) : 14'd0}
                      | {27'd0, status_read && status_events_next[4], 4'd0}
                      | {27'd0, irq_enable_read && (read_after_write ? wdata[4] : irq_enable[4]), 4'd0}
-                     | {31'd0, id_read};
+                     | {24'd0, id_read ? revision : 8'd0};
 
 endmodule
