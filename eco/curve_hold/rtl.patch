diff -ruN a/rtl/top/control_unit.sv b/rtl/top/control_unit.sv
--- a/rtl/top/control_unit.sv	2026-12-23 12:45:10.919776561 +0000
+++ b/rtl/top/control_unit.sv	2026-12-23 12:45:20.745917625 +0000
@@ -27,6 +27,7 @@
     output logic [WEIGHT_BITS+9:0] inc_x,
     output logic [WEIGHT_BITS+9:0] inc_y,
     output logic [15:0]            clip_limit,
+    output logic                   curve_hold,
     output logic                   grain_apply,
     output logic                   image_ready,
     input  logic                   switch_taken,
@@ -125,6 +126,7 @@
     logic [W+9:0]        reg_inc_x;
     logic [W+9:0]        reg_inc_y;
     logic [15:0]         reg_clip_limit;
+    logic                reg_curve_hold;
     logic                reg_grain_apply;
     logic [9:0]          reg_luma_clip_lo;
     logic [9:0]          reg_luma_clip_hi;
@@ -148,6 +150,7 @@
     logic [W+9:0]        image_inc_x;
     logic [W+9:0]        image_inc_y;
     logic [15:0]         image_clip_limit;
+    logic                image_curve_hold;
     logic                image_grain_apply;
     logic [9:0]          image_luma_clip_lo;
     logic [9:0]          image_luma_clip_hi;
@@ -234,6 +237,7 @@
         .inc_x             (reg_inc_x),
         .inc_y             (reg_inc_y),
         .clip_limit        (reg_clip_limit),
+        .curve_hold        (reg_curve_hold),
         .grain_apply       (reg_grain_apply),
         .luma_clip_lo      (reg_luma_clip_lo),
         .luma_clip_hi      (reg_luma_clip_hi),
@@ -275,6 +279,7 @@
         .inc_x                (reg_inc_x),
         .inc_y                (reg_inc_y),
         .clip_limit           (reg_clip_limit),
+        .curve_hold           (reg_curve_hold),
         .grain_apply          (reg_grain_apply),
         .luma_clip_lo         (reg_luma_clip_lo),
         .luma_clip_hi         (reg_luma_clip_hi),
@@ -291,6 +296,7 @@
         .image_inc_x          (image_inc_x),
         .image_inc_y          (image_inc_y),
         .image_clip_limit     (image_clip_limit),
+        .image_curve_hold     (image_curve_hold),
         .image_grain_apply    (image_grain_apply),
         .image_luma_clip_lo   (image_luma_clip_lo),
         .image_luma_clip_hi   (image_luma_clip_hi),
@@ -367,6 +373,7 @@
         .image_inc_x             (image_inc_x),
         .image_inc_y             (image_inc_y),
         .image_clip_limit        (image_clip_limit),
+        .image_curve_hold        (image_curve_hold),
         .image_grain_apply       (image_grain_apply),
         .image_luma_clip_lo      (image_luma_clip_lo),
         .image_luma_clip_hi      (image_luma_clip_hi),
@@ -388,6 +395,7 @@
         .inc_x                   (inc_x),
         .inc_y                   (inc_y),
         .clip_limit              (clip_limit),
+        .curve_hold              (curve_hold),
         .grain_apply             (grain_apply),
         .image_ready             (image_ready),
         .switch_taken            (switch_taken),
diff -ruN a/rtl/top/delphos_tmo.sv b/rtl/top/delphos_tmo.sv
--- a/rtl/top/delphos_tmo.sv	2026-12-23 12:45:10.917989169 +0000
+++ b/rtl/top/delphos_tmo.sv	2026-12-23 12:45:35.336059352 +0000
@@ -72,6 +72,7 @@
     logic [W+9:0]           pending_inc_x;
     logic [W+9:0]           pending_inc_y;
     logic [15:0]            pending_clip_limit;
+    logic                   pending_curve_hold;
     logic                   pending_grain_apply;
     logic                   image_ready;
     logic                   replay_load;
@@ -118,6 +119,8 @@
     logic [3:0]             refill_row;
     logic                   frame_refill;
     logic                   frame_complete;
+    logic                   curve_hold_late;
+    logic                   curves_complete;
     logic                   bank_read_drained;
     logic                   loader_hold;
     logic                   loader_busy;
@@ -147,6 +150,7 @@
     logic [4:0]             build_segment;
     logic [33:0]            build_word;
     logic                   build_ready;
+    logic                   build_hold;
 
     // GRAIN
     logic                   cmd_valid;
@@ -250,11 +254,13 @@
         .pending_inc_x       (pending_inc_x),
         .pending_inc_y       (pending_inc_y),
         .pending_clip_limit  (pending_clip_limit),
+        .pending_curve_hold  (pending_curve_hold),
         .pending_grain_apply (pending_grain_apply),
         .switch_taken        (switch_taken),
         .tile_w              (tile_w),
         .tile_h              (tile_h),
         .clip_limit          (clip_limit),
+        .curve_hold_late     (curve_hold_late),
         .grain_apply         (grain_apply),
         .run                 (run),
         .bubble              (bubble),
@@ -301,6 +307,9 @@
     );
 
     // LOADER
+    // A held frame never counts as complete, so the next frame keeps the curves that it used.
+    assign curves_complete = frame_complete & ~curve_hold_late;
+
     loader u_loader (
         .clk               (clk),
         .rst_n             (core_rst_n),
@@ -308,7 +317,7 @@
         .row_refill        (row_refill),
         .refill_row        (refill_row),
         .frame_refill      (frame_refill),
-        .frame_complete    (frame_complete),
+        .frame_complete    (curves_complete),
         .default_fill      (default_fill),
         .bank_read_drained (bank_read_drained),
         .hold_input        (loader_hold),
@@ -539,6 +548,7 @@
         .tile_w        (tile_w),
         .tile_h        (tile_h),
         .clip_limit    (clip_limit),
+        .curve_hold    (curve_hold_late),
         .abort         (hist_abort),
         .clear_all     (clear_all),
         .clear_busy    (clear_busy),
@@ -549,6 +559,7 @@
         .build_segment (build_segment),
         .build_word    (build_word),
         .build_ready   (build_ready),
+        .build_hold    (build_hold),
         .bist_sel      (bist_sel),
         .bist_ce       (hist_bist_ce),
         .bist_we       (bist_we),
@@ -572,6 +583,7 @@
         .build_segment (build_segment),
         .build_word    (build_word),
         .build_ready   (build_ready),
+        .build_hold    (build_hold),
         .bist_sel      (bist_sel),
         .bist_ce       (fs_bist_ce),
         .bist_we       (bist_we),
@@ -663,6 +675,7 @@
         .inc_x            (pending_inc_x),
         .inc_y            (pending_inc_y),
         .clip_limit       (pending_clip_limit),
+        .curve_hold       (pending_curve_hold),
         .grain_apply      (pending_grain_apply),
         .image_ready      (image_ready),
         .switch_taken     (switch_taken),
diff -ruN a/rtl/top/frame_store.sv b/rtl/top/frame_store.sv
--- a/rtl/top/frame_store.sv	2026-12-23 12:45:10.918622992 +0000
+++ b/rtl/top/frame_store.sv	2026-12-23 12:45:32.762579584 +0000
@@ -16,6 +16,7 @@
     input  logic [4:0]       build_segment,
     input  logic [33:0]      build_word,
     output logic             build_ready,
+    input  logic             build_hold,
 
     input  logic             bist_sel,
     input  logic             bist_ce,
@@ -56,7 +57,8 @@
     assign load_third = row_third(load_row);
 
     // BUILDER PORT
-    // The builder may write the one macro that a loader read leaves free.
+    // The builder may write the one macro that a loader read leaves free. A word of a held row is
+    // taken on the handshake as any other, but its write becomes a read that nobody uses.
     logic [1:0]  build_macro;
     logic [10:0] build_addr;
     logic        build_write;
@@ -86,7 +88,7 @@
                 wdata = {39{bist_wbit}};
             end else begin
                 ce    = load_hit || (build_write && build_macro == m);
-                we    = !load_hit;
+                we    = !load_hit && !build_hold;
                 addr  = load_hit ? {load_third, odd_macro == m, load_addr} : build_addr;
                 wdata = {5'd0, build_word};
             end
diff -ruN a/rtl/top/histogram_engine.sv b/rtl/top/histogram_engine.sv
--- a/rtl/top/histogram_engine.sv	2026-12-23 12:45:10.919150262 +0000
+++ b/rtl/top/histogram_engine.sv	2026-12-23 12:45:32.762309548 +0000
@@ -14,6 +14,7 @@
     // verilator lint_on UNUSEDSIGNAL
     input  logic [9:0]       tile_h,
     input  logic [15:0]      clip_limit,
+    input  logic             curve_hold,
     // verilator lint_off SYMRSVDWORD
     input  logic             abort,
     // verilator lint_on SYMRSVDWORD
@@ -27,6 +28,7 @@
     output logic [4:0]       build_segment,
     output logic [33:0]      build_word,
     input  logic             build_ready,
+    output logic             build_hold,       // the row in build writes nothing to the frame store
 
     input  logic             bist_sel,
     input  logic             bist_ce,
@@ -95,6 +97,7 @@
         request_clip_q   <= clip_limit;
         request_width_q  <= tile_w[9:2];
         request_height_q <= tile_h;
+        build_hold       <= curve_hold;
     end
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/top/input_stage.sv b/rtl/top/input_stage.sv
--- a/rtl/top/input_stage.sv	2026-12-23 12:45:10.918412106 +0000
+++ b/rtl/top/input_stage.sv	2026-12-23 12:45:32.761851217 +0000
@@ -26,11 +26,13 @@
     input  logic [WEIGHT_BITS+9:0]           pending_inc_x,
     input  logic [WEIGHT_BITS+9:0]           pending_inc_y,
     input  logic [15:0]                      pending_clip_limit,
+    input  logic                             pending_curve_hold,
     input  logic                             pending_grain_apply,
     output logic                             switch_taken,
     output logic [9:0]                       tile_w,
     output logic [9:0]                       tile_h,
     output logic [15:0]                      clip_limit,
+    output logic                             curve_hold_late,   // the frame's CURVE_HOLD one cycle late
     output logic                             grain_apply,
 
     // SEQUENCER
@@ -99,6 +101,7 @@
     logic [ACC_BITS+1:0]   inc_x3;         // three pixels of fraction step
     logic                  settings_load;
     logic                  settings_clk;
+    logic                  curve_hold;
     logic [6:0]            frame_half_w;   // settings of a frame that starts with this beat
     logic [8:0]            frame_half_h;
 
@@ -208,6 +211,13 @@
         inc_x3      <= {1'b0, pending_inc_x, 1'b0} + {2'b00, pending_inc_x};
         clip_limit  <= pending_clip_limit;
         grain_apply <= pending_grain_apply;
+        curve_hold  <= pending_curve_hold;
+    end
+
+    // A row request comes up to one cycle after the next frame's sof has loaded the settings, so it
+    // takes the hold from this copy, which still holds the row's own frame then.
+    always_ff @(posedge clk) begin
+        curve_hold_late <= curve_hold;
     end
 
     // The line has a gate of its own because it must take 0x3FFF in a core reset, when the settings gate is shut.
diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv	2026-12-23 12:45:10.919925309 +0000
+++ b/rtl/top/register_file.sv	2026-12-23 12:45:16.046381800 +0000
@@ -29,6 +29,7 @@
     output logic [WEIGHT_BITS+9:0]       inc_x,
     output logic [WEIGHT_BITS+9:0]       inc_y,
     output logic [15:0]                  clip_limit,
+    output logic                         curve_hold,
     output logic                         grain_apply,
     output logic [9:0]                   luma_clip_lo,
     output logic [9:0]                   luma_clip_hi,
@@ -75,7 +76,7 @@
     localparam logic [13:0] AR_COEFF_INDEX     = 14'h060;
 
     localparam logic [31:0] ID_VALUE = 32'h544D_0100;  // release 1.0; ID[7:0] is ORed in from the revision cells
-    localparam logic [7:0]  REVISION = 8'h01;          // minor revision, changed later in metal alone
+    localparam logic [7:0]  REVISION = 8'h02;          // minor revision, changed in metal alone
 
     // WRITE DECODE
     function automatic logic selects(input logic enable, input logic [13:0] address, input logic [13:0] index);
@@ -213,10 +214,14 @@
         if (!hrst_n) begin
             grain_apply <= 1'b0;
             scale_shift <= 2'd0;
+            curve_hold  <= 1'b0;
         end else begin
             if (grain_apply_write) begin
                 grain_apply <= wdata[0];
             end
+            if (clip_limit_write) begin
+                curve_hold <= wdata[16];
+            end
             if (scale_shift_write) begin
                 scale_shift <= wdata[1:0];
             end
@@ -367,12 +372,14 @@
     logic status_read;
     logic irq_enable_read;
     logic id_read;
+    logic clip_limit_read;
     logic read_after_write;
 
     assign line_event_read  = read_index == LINE_EVENT_INDEX;
     assign status_read      = read_index == STATUS_INDEX;
     assign irq_enable_read  = read_index == IRQ_ENABLE_INDEX;
     assign id_read          = read_index == ID_INDEX;
+    assign clip_limit_read  = read_index == CLIP_LIMIT_INDEX;
     assign read_after_write = write && write_index == read_index;
 
     // REVISION FIELD
@@ -390,6 +397,7 @@
                      | {18'd0, line_event_read ? (read_after_write ? wdata[13:0] : line_event) : 14'd0}
                      | {27'd0, status_read && status_events_next[4], 4'd0}
                      | {27'd0, irq_enable_read && (read_after_write ? wdata[4] : irq_enable[4]), 4'd0}
+                     | {15'd0, clip_limit_read && (read_after_write ? wdata[16] : curve_hold), 16'd0}
                      | {24'd0, id_read ? revision : 8'd0};
 
 endmodule
diff -ruN a/rtl/top/settings_core.sv b/rtl/top/settings_core.sv
--- a/rtl/top/settings_core.sv	2026-12-23 12:45:10.919571433 +0000
+++ b/rtl/top/settings_core.sv	2026-12-23 12:45:16.046995403 +0000
@@ -22,6 +22,7 @@
     input  logic [WEIGHT_BITS+9:0]       image_inc_x,
     input  logic [WEIGHT_BITS+9:0]       image_inc_y,
     input  logic [15:0]                  image_clip_limit,
+    input  logic                         image_curve_hold,
     input  logic                         image_grain_apply,
     input  logic [9:0]                   image_luma_clip_lo,
     input  logic [9:0]                   image_luma_clip_hi,
@@ -45,6 +46,7 @@
     output logic [WEIGHT_BITS+9:0]       inc_x,
     output logic [WEIGHT_BITS+9:0]       inc_y,
     output logic [15:0]                  clip_limit,
+    output logic                         curve_hold,
     output logic                         grain_apply,
     output logic                         image_ready,
     input  logic                         switch_taken,
@@ -169,6 +171,7 @@
         inc_x          <= image_inc_x;
         inc_y          <= image_inc_y;
         clip_limit     <= image_clip_limit;
+        curve_hold     <= image_curve_hold;
         grain_apply    <= image_grain_apply;
         luma_clip_lo   <= image_luma_clip_lo;
         luma_clip_hi   <= image_luma_clip_hi;
diff -ruN a/rtl/top/settings_fabric.sv b/rtl/top/settings_fabric.sv
--- a/rtl/top/settings_fabric.sv	2026-12-23 12:45:10.919632185 +0000
+++ b/rtl/top/settings_fabric.sv	2026-12-23 12:45:16.046742003 +0000
@@ -31,6 +31,7 @@
     input  logic [WEIGHT_BITS+9:0]       inc_x,
     input  logic [WEIGHT_BITS+9:0]       inc_y,
     input  logic [15:0]                  clip_limit,
+    input  logic                         curve_hold,
     input  logic                         grain_apply,
     input  logic [9:0]                   luma_clip_lo,
     input  logic [9:0]                   luma_clip_hi,
@@ -49,6 +50,7 @@
     output logic [WEIGHT_BITS+9:0]       image_inc_x,
     output logic [WEIGHT_BITS+9:0]       image_inc_y,
     output logic [15:0]                  image_clip_limit,
+    output logic                         image_curve_hold,
     output logic                         image_grain_apply,
     output logic [9:0]                   image_luma_clip_lo,
     output logic [9:0]                   image_luma_clip_hi,
@@ -188,6 +190,7 @@
         image_inc_x          <= inc_x;
         image_inc_y          <= inc_y;
         image_clip_limit     <= clip_limit;
+        image_curve_hold     <= curve_hold;
         image_grain_apply    <= grain_apply;
         image_luma_clip_lo   <= luma_clip_lo;
         image_luma_clip_hi   <= luma_clip_hi;
