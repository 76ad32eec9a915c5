diff -ruN a/rtl/top/control_unit.sv b/rtl/top/control_unit.sv
--- a/rtl/top/control_unit.sv
+++ b/rtl/top/control_unit.sv
@@ -162,6 +162,11 @@
     logic [1:0]          image_scale_shift;
     logic [15:0][W-1:0]  image_range_weight;
     logic [16:0][7:0]    image_scale_point;
+    logic [15:0]         image_grain_seed;
+    logic [1:0]          image_ar_lag;
+    logic [1:0]          image_ar_shift;
+    logic [1:0]          image_grain_scale_shift;
+    logic [23:0][7:0]    image_ar_coeff;
     logic [13:0]         image_line_event;
 
     // CROSSING SIGNALS
@@ -291,6 +296,11 @@
         .scale_shift          (reg_scale_shift),
         .range_weight         (reg_range_weight),
         .scale_point          (reg_scale_point),
+        .grain_seed           (reg_grain_seed),
+        .ar_lag               (reg_ar_lag),
+        .ar_shift             (reg_ar_shift),
+        .grain_scale_shift    (reg_grain_scale_shift),
+        .ar_coeff             (reg_ar_coeff),
         .image_tile_w         (image_tile_w),
         .image_tile_h         (image_tile_h),
         .image_inc_x          (image_inc_x),
@@ -308,6 +318,11 @@
         .image_scale_shift    (image_scale_shift),
         .image_range_weight   (image_range_weight),
         .image_scale_point    (image_scale_point),
+        .image_grain_seed        (image_grain_seed),
+        .image_ar_lag            (image_ar_lag),
+        .image_ar_shift          (image_ar_shift),
+        .image_grain_scale_shift (image_grain_scale_shift),
+        .image_ar_coeff          (image_ar_coeff),
         .line_event           (reg_line_event),
         .image_line_event     (image_line_event)
     );
@@ -321,7 +336,6 @@
         .grain_level         (grain_level),
         .bist_level          (bist_level),
         .hclk                (hclk),
-        .hrst_n              (hrst_n),
         .event_set           (event_set),
         .fail_capture        (fail_capture),
         .core_reset_sync     (core_reset_sync),
@@ -385,11 +399,11 @@
         .image_scale_shift       (image_scale_shift),
         .image_range_weight      (image_range_weight),
         .image_scale_point       (image_scale_point),
-        .image_grain_seed        (reg_grain_seed),
-        .image_ar_lag            (reg_ar_lag),
-        .image_ar_shift          (reg_ar_shift),
-        .image_grain_scale_shift (reg_grain_scale_shift),
-        .image_ar_coeff          (reg_ar_coeff),
+        .image_grain_seed        (image_grain_seed),
+        .image_ar_lag            (image_ar_lag),
+        .image_ar_shift          (image_ar_shift),
+        .image_grain_scale_shift (image_grain_scale_shift),
+        .image_ar_coeff          (image_ar_coeff),
         .tile_w                  (tile_w),
         .tile_h                  (tile_h),
         .inc_x                   (inc_x),
@@ -414,7 +428,7 @@
         .cmd_busy                (cmd_busy),
         .generating              (generating),
         .grain_level             (grain_level),
-        .bist_active             (bist_active),
+        .bist_active             (bist_go | bist_active),
         .bist_command            (bist_command),
         .image_line_event        (image_line_event),
         .line_event              (line_event)
diff -ruN a/rtl/top/core_sequencer.sv b/rtl/top/core_sequencer.sv
--- a/rtl/top/core_sequencer.sv
+++ b/rtl/top/core_sequencer.sv
@@ -8,8 +8,6 @@
     input  logic        clear_busy,
     input  logic        build_busy,
     input  logic        loader_busy,
-    input  logic        cmd_busy,
-    input  logic        generating,
     output logic        clear_all,
     output logic        default_fill,
     output logic        invalidate,
@@ -53,7 +51,6 @@
     logic        replay_seen;
     logic [4:0]  in_flight;        // kept beats not yet taken at the output
     logic        test_allowed;
-    logic        test_quiet;
 
     // LANE RESET
     // One spine register, so each partition gets a synchronous reset from a nearby flop.
@@ -71,12 +68,11 @@
     end
 
     // MEMORY TEST ADMISSION
-    // The test starts between frames once the pipeline is empty and the curve builder is idle.
-    // Grain commands are kept from starting for one cycle first, so no generation can begin
-    // together with the test.
+    // The test starts between frames once the pipeline is empty and the curve builder is idle. A
+    // pending or running generation does not delay it: bist_go cancels it, and with it any grain
+    // command offered in that cycle.
     assign test_allowed = bist_request & ~frame_active & ~pix_in_ready & (in_flight == 5'd0) & ~loader_busy
                           & ~build_busy;
-    assign test_quiet   = ~cmd_busy & ~generating;
 
     // STATE
     always_ff @(posedge clk) begin
@@ -110,16 +106,12 @@
                     end
                 end
                 RUN: begin
-                    if (test_allowed & test_quiet) begin
+                    if (test_allowed) begin
                         state <= TEST_PREPARE;
                     end
                 end
                 TEST_PREPARE: begin
-                    if (test_quiet) begin
-                        state <= TEST_SETTLE_1;
-                    end else begin
-                        state <= RUN;
-                    end
+                    state <= TEST_SETTLE_1;
                 end
                 TEST_SETTLE_1: begin
                     state <= TEST_SETTLE_2;
@@ -162,7 +154,7 @@
             bist_go <= 1'b0;
         end else begin
             restore <= (state == START) | (state == TEST_END);
-            bist_go <= (state == TEST_PREPARE) & test_quiet;
+            bist_go <= (state == TEST_PREPARE);
         end
     end
 
diff -ruN a/rtl/top/delphos_tmo.sv b/rtl/top/delphos_tmo.sv
--- a/rtl/top/delphos_tmo.sv
+++ b/rtl/top/delphos_tmo.sv
@@ -78,9 +78,9 @@
     logic                   replay_load;
     logic                   switch_taken;
     logic                   switch_left;
-    logic [9:0]             tile_w;
-    logic [9:0]             tile_h;
-    logic [15:0]            clip_limit;
+    logic [9:0]             tile_w_late;
+    logic [9:0]             tile_h_late;
+    logic [15:0]            clip_limit_late;
     logic                   grain_apply;
     logic [13:0]            pending_line_event;
     logic [13:0]            line_event;
@@ -213,8 +213,6 @@
         .clear_busy    (clear_busy),
         .build_busy    (build_busy),
         .loader_busy   (loader_busy),
-        .cmd_busy      (cmd_busy),
-        .generating    (generating),
         .clear_all     (clear_all),
         .default_fill  (default_fill),
         .invalidate    (invalidate),
@@ -257,9 +255,9 @@
         .pending_curve_hold  (pending_curve_hold),
         .pending_grain_apply (pending_grain_apply),
         .switch_taken        (switch_taken),
-        .tile_w              (tile_w),
-        .tile_h              (tile_h),
-        .clip_limit          (clip_limit),
+        .tile_w_late         (tile_w_late),
+        .tile_h_late         (tile_h_late),
+        .clip_limit_late     (clip_limit_late),
         .curve_hold_late     (curve_hold_late),
         .grain_apply         (grain_apply),
         .run                 (run),
@@ -545,9 +543,9 @@
         .sample_col    (sample_col),
         .sample_row    (sample_row),
         .row_done      (row_done),
-        .tile_w        (tile_w),
-        .tile_h        (tile_h),
-        .clip_limit    (clip_limit),
+        .tile_w        (tile_w_late),
+        .tile_h        (tile_h_late),
+        .clip_limit    (clip_limit_late),
         .curve_hold    (curve_hold_late),
         .abort         (hist_abort),
         .clear_all     (clear_all),
@@ -622,6 +620,7 @@
         .fetch_word       (fetch_word),
         .fetch_data       (fetch_data),
         .bist_sel         (bist_sel),
+        .bist_go          (bist_go),
         .bist_ce          (grain_bist_ce),
         .bist_we          (bist_we),
         .bist_addr        (bist_addr[7:0]),
diff -ruN a/rtl/top/grain_generator.sv b/rtl/top/grain_generator.sv
--- a/rtl/top/grain_generator.sv
+++ b/rtl/top/grain_generator.sv
@@ -17,6 +17,7 @@
     input  logic             advance,
     input  logic             invalidate,
     input  logic             bist_sel,
+    input  logic             bist_go,        // the memory test is admitted
     output logic             generating,
     output logic             running,        // the generator owns the template macros
     output logic             gen_done,
@@ -169,10 +170,12 @@
     logic [9:0]      word_store_value;
 
     // COMMAND AND START
-    assign cancel     = invalidate || bist_sel;
+    // A command offered in the idle cycle after a generation counts as busy, so that no sof is let
+    // through while it starts.
+    assign cancel     = invalidate || bist_sel || bist_go;
     assign generating = (state == DRAIN) || (state == NOISE) || (state == FILTER);
     assign running    = (state == NOISE) || (state == FILTER);
-    assign cmd_busy   = (state != IDLE);
+    assign cmd_busy   = (state != IDLE) || cmd_valid;
     assign cmd_accept = cmd_valid && !generating && !cancel;
 
     always_ff @(posedge clk) begin
@@ -232,7 +235,7 @@
             gen_done <= finish && !cancel;
             if (invalidate) begin
                 template_valid <= 1'b0;
-            end else if (finish && !bist_sel) begin
+            end else if (finish && !cancel) begin
                 template_valid <= 1'b1;
             end
         end
diff -ruN a/rtl/top/grain_unit.sv b/rtl/top/grain_unit.sv
--- a/rtl/top/grain_unit.sv
+++ b/rtl/top/grain_unit.sv
@@ -33,6 +33,7 @@
     output logic [1:0][63:0] fetch_data,
 
     input  logic             bist_sel,
+    input  logic             bist_go,
     input  logic             bist_ce,
     input  logic             bist_we,
     input  logic [7:0]       bist_addr,
@@ -94,6 +95,7 @@
         .advance         (advance),
         .invalidate      (invalidate),
         .bist_sel        (bist_sel),
+        .bist_go         (bist_go),
         .generating      (generating),
         .running         (running),
         .gen_done        (gen_done),
diff -ruN a/rtl/top/input_stage.sv b/rtl/top/input_stage.sv
--- a/rtl/top/input_stage.sv
+++ b/rtl/top/input_stage.sv
@@ -29,10 +29,10 @@
     input  logic                             pending_curve_hold,
     input  logic                             pending_grain_apply,
     output logic                             switch_taken,
-    output logic [9:0]                       tile_w,
-    output logic [9:0]                       tile_h,
-    output logic [15:0]                      clip_limit,
     output logic                             curve_hold_late,   // the frame's CURVE_HOLD one cycle late
+    output logic [9:0]                       tile_w_late,       // the frame's tile size and clip limit one cycle late
+    output logic [9:0]                       tile_h_late,
+    output logic [15:0]                      clip_limit_late,
     output logic                             grain_apply,
 
     // SEQUENCER
@@ -96,6 +96,9 @@
     localparam int ACC_BITS = W + 10;
 
     // ACTIVE SETTINGS
+    logic [9:0]            tile_w;
+    logic [9:0]            tile_h;
+    logic [15:0]           clip_limit;
     logic [ACC_BITS-1:0]   inc_x;
     logic [ACC_BITS-1:0]   inc_y;
     logic [ACC_BITS+1:0]   inc_x3;         // three pixels of fraction step
@@ -113,6 +116,7 @@
     logic                  frame_ends;
     logic                  refill_due;
     logic                  refill_start;
+    logic                  sof_refill_due;  // line 0 of the frame ends at yc(0) - 1
     logic                  last_eol;       // the last kept beat closed a line
 
     // INPUT REGISTER
@@ -131,6 +135,10 @@
     logic                  release_ok;
     logic                  release_now;
     logic                  frame_closed;
+    logic                  early_refill_wait;
+    logic                  early_refill_go;
+    logic                  sof_refill_wait;
+    logic                  sof_refill_go;
     logic                  abort_pending;
     logic                  gap_open;
     logic                  frame_active_next;
@@ -215,9 +223,12 @@
     end
 
     // A row request comes up to one cycle after the next frame's sof has loaded the settings, so it
-    // takes the hold from this copy, which still holds the row's own frame then.
+    // takes its settings from these copies, which still hold the row's own frame then.
     always_ff @(posedge clk) begin
         curve_hold_late <= curve_hold;
+        tile_w_late     <= tile_w;
+        tile_h_late     <= tile_h;
+        clip_limit_late <= clip_limit;
     end
 
     // The line has a gate of its own because it must take 0x3FFF in a core reset, when the settings gate is shut.
@@ -233,7 +244,7 @@
     assign start_frame  = keep & pix_in_sof;
     assign early_start  = start_frame & frame_active;
     assign frame_ends   = keep & ~pix_in_sof & pix_in_eol & next_last_line;
-    assign refill_due   = keep & ~pix_in_sof & pix_in_eol & next_refill_due;
+    assign refill_due   = keep & pix_in_eol & (pix_in_sof ? sof_refill_due & ~frame_active : next_refill_due);
     assign refill_start = refill_due | frame_ends;
     assign beat_kept    = keep;
 
@@ -321,6 +332,9 @@
 
     // the line before centres 0 to 7 loads the row of the following centre
     assign next_refill_due = next_mark & next_mark_is_centre & ~next_far & (next_near | (next_centre <= 4'd6));
+
+    // An sof beat that ends its line is line 0 of the frame, which loads row 1 when TILE_H is 2.
+    assign sof_refill_due = frame_half_h == 9'd1;
     assign next_row_done   = next_mark & ~next_mark_is_centre;
     assign next_last_line  = next_row_done & (next_tile == 4'd8);
 
@@ -381,7 +395,7 @@
             hold       <= hold_next;
             release_ok <= hold_next & ~release_now & ~early_start & ~frame_refill & ~loader_busy
                           & ~abort_pending & ~hist_abort & ~clear_busy & ~build_busy & ~frame_end
-                          & ~cmd_busy & ~generating;
+                          & ~cmd_busy & ~generating & ~early_refill_wait & ~sof_refill_wait & ~row_refill;
         end
     end
 
@@ -427,20 +441,39 @@
         if (!rst_n) begin
             row_refill     <= 1'b0;
             frame_closed   <= 1'b0;
+            frame_refill   <= 1'b0;
             frame_complete <= 1'b0;
         end else begin
-            row_refill     <= refill_due;
+            row_refill     <= refill_due | sof_refill_go;
             frame_closed   <= frame_ends | early_start;
+            frame_refill   <= frame_ends | early_refill_go;
             frame_complete <= frame_ends;
         end
     end
 
-    assign frame_refill = frame_closed;
-    assign frame_end    = frame_closed;
+    assign frame_end = frame_closed;
+
+    // EARLY SOF REFILLS
+    // The store may still be taking the row that the early sof follows, and the loader would read
+    // ahead of the builder's writes, so row 0 waits until that row is built. A row_done reaches the
+    // builder in the cycle after the sof at the latest and build_busy a cycle later. An sof beat that
+    // ends its line loads row 1 after row 0.
+    assign early_refill_go = early_refill_wait & ~row_done & ~build_busy;
+    assign sof_refill_go   = sof_refill_wait & ~early_refill_wait & ~frame_refill & ~loader_busy;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            early_refill_wait <= 1'b0;
+            sof_refill_wait   <= 1'b0;
+        end else begin
+            early_refill_wait <= early_start | (early_refill_wait & ~early_refill_go);
+            sof_refill_wait   <= (early_start & pix_in_eol & sof_refill_due) | (sof_refill_wait & ~sof_refill_go);
+        end
+    end
 
     always_ff @(posedge clk) begin
-        if (refill_due) begin
-            refill_row <= next_near ? 4'd1 : next_centre + 4'd2;
+        if (refill_due | sof_refill_go) begin
+            refill_row <= (pix_in_sof | sof_refill_go | next_near) ? 4'd1 : next_centre + 4'd2;
         end
     end
 
diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -76,7 +76,7 @@
     localparam logic [13:0] AR_COEFF_INDEX     = 14'h060;
 
     localparam logic [31:0] ID_VALUE = 32'h544D_0100;  // release 1.0; ID[7:0] is ORed in from the revision cells
-    localparam logic [7:0]  REVISION = 8'h02;          // minor revision, changed in metal alone
+    localparam logic [7:0]  REVISION = 8'h03;          // minor revision
 
     // WRITE DECODE
     function automatic logic selects(input logic enable, input logic [13:0] address, input logic [13:0] index);
diff -ruN a/rtl/top/settings_fabric.sv b/rtl/top/settings_fabric.sv
--- a/rtl/top/settings_fabric.sv
+++ b/rtl/top/settings_fabric.sv
@@ -43,6 +43,11 @@
     input  logic [1:0]                   scale_shift,
     input  logic [15:0][WEIGHT_BITS-1:0] range_weight,
     input  logic [16:0][7:0]             scale_point,
+    input  logic [15:0]                  grain_seed,
+    input  logic [1:0]                   ar_lag,
+    input  logic [1:0]                   ar_shift,
+    input  logic [1:0]                   grain_scale_shift,
+    input  logic [23:0][7:0]             ar_coeff,
 
     // COMMITTED IMAGE, HELD WHILE THE REQUEST IS UP
     output logic [9:0]                   image_tile_w,
@@ -62,6 +67,11 @@
     output logic [1:0]                   image_scale_shift,
     output logic [15:0][WEIGHT_BITS-1:0] image_range_weight,
     output logic [16:0][7:0]             image_scale_point,
+    output logic [15:0]                  image_grain_seed,
+    output logic [1:0]                   image_ar_lag,
+    output logic [1:0]                   image_ar_shift,
+    output logic [1:0]                   image_grain_scale_shift,
+    output logic [23:0][7:0]             image_ar_coeff,
 
     // LINE EVENT
     input  logic [13:0]                  line_event,
@@ -203,6 +213,11 @@
         image_range_weight   <= range_weight;
         image_scale_point    <= scale_point;
         image_line_event     <= line_event;
+        image_grain_seed        <= grain_seed;
+        image_ar_lag            <= ar_lag;
+        image_ar_shift          <= ar_shift;
+        image_grain_scale_shift <= grain_scale_shift;
+        image_ar_coeff          <= ar_coeff;
     end
 
 endmodule
diff -ruN a/rtl/top/status_crossing.sv b/rtl/top/status_crossing.sv
--- a/rtl/top/status_crossing.sv
+++ b/rtl/top/status_crossing.sv
@@ -11,7 +11,6 @@
 
     // FABRIC SIDE
     input  logic       hclk,
-    input  logic       hrst_n,
     output logic [4:0] event_set,        // pulses into STATUS
     output logic       fail_capture,     // BIST_FAIL may be taken from the core
     output logic       core_reset_sync,
@@ -35,21 +34,23 @@
     end
 
     // LEVELS
-    // The core reset level starts high so that nothing is launched before the real level is known.
+    // The level synchronizers run through a fabric reset, like the toggles, so the fabric sees the
+    // core's own levels from the first cycle after it. The clocks run during reset, so they have
+    // sampled the core by the time either reset ends.
     sync_bit #(.RESET_VALUE(1'b1)) u_core_reset_sync (
-        .clk(hclk), .rst_n(hrst_n), .d(core_reset), .q(core_reset_sync)
+        .clk(hclk), .rst_n(1'b1), .d(core_reset), .q(core_reset_sync)
     );
 
     sync_bit #(.RESET_VALUE(1'b0)) u_template_valid_sync (
-        .clk(hclk), .rst_n(hrst_n), .d(template_valid_q), .q(template_valid_sync)
+        .clk(hclk), .rst_n(1'b1), .d(template_valid_q), .q(template_valid_sync)
     );
 
     sync_bit #(.RESET_VALUE(1'b0)) u_grain_level_sync (
-        .clk(hclk), .rst_n(hrst_n), .d(grain_level), .q(grain_level_sync)
+        .clk(hclk), .rst_n(1'b1), .d(grain_level), .q(grain_level_sync)
     );
 
     sync_bit #(.RESET_VALUE(1'b0)) u_bist_level_sync (
-        .clk(hclk), .rst_n(hrst_n), .d(bist_level), .q(bist_level_sync)
+        .clk(hclk), .rst_n(1'b1), .d(bist_level), .q(bist_level_sync)
     );
 
     // EVENTS
