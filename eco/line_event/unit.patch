diff -ruN a/tests/unit/control_unit_tb.sv b/tests/unit/control_unit_tb.sv
--- a/tests/unit/control_unit_tb.sv
+++ b/tests/unit/control_unit_tb.sv
@@ -84,6 +84,7 @@
     logic             lane_bist_start;
     logic [3:0]       lane_bist_done;
     logic [3:0][3:0]  lane_bist_fail;
+    logic [13:0]      line_event;
 
     assign switch_left = switch_left_task || switch_left_bubble;
 
@@ -151,7 +152,9 @@
         .hist_bist_rdata  (hist_bist_rdata),
         .lane_bist_start  (lane_bist_start),
         .lane_bist_done   (lane_bist_done),
-        .lane_bist_fail   (lane_bist_fail)
+        .lane_bist_fail   (lane_bist_fail),
+        .line_event       (line_event),
+        .line_reached     (1'b0)
     );
 
     // CHECKS
@@ -373,7 +376,7 @@
     endfunction
 
     function automatic void build_register_list();
-        add_register(16'h000C, 32'h0000_000F, 32'h0);
+        add_register(16'h000C, 32'h0000_001F, 32'h0);
         add_register(16'h0040, 32'h03FF_03FF, {16'd480, 16'd480});
         add_register(16'h0044, 32'h000F_FFFF, 32'd2185);
         add_register(16'h0048, 32'h000F_FFFF, 32'd2185);
@@ -384,6 +387,7 @@
         add_register(16'h005C, 32'h0FFF_03FF, {16'h0400, 16'd16});
         add_register(16'h0060, 32'h0000_03FF, 32'd1);
         add_register(16'h0064, 32'h0000_0003, 32'd0);
+        add_register(16'h0068, 32'h0000_3FFF, 32'h3FFF);
         for (int i = 0; i < 16; i++) begin
             add_register(16'h0080 + 16'(4 * i), 32'h0000_03FF, 32'h3FF);
         end
@@ -467,6 +471,7 @@
         check({tile_h, tile_w} == {model[16'h0040][25:16], model[16'h0040][9:0]}, $sformatf("%s: tile size", what));
         check(inc_x == model[16'h0044][W+9:0] && inc_y == model[16'h0048][W+9:0], $sformatf("%s: increments", what));
         check(grain_apply == model[16'h0050][0], $sformatf("%s: grain apply", what));
+        check(line_event == model[16'h0068][13:0], $sformatf("%s: line event 0x%04h", what, line_event));
         for (int i = 0; i < 41; i++) begin
             check(lane_entry[i] === model_entry(i),
                   $sformatf("%s: lane entry %0d = 0x%03h, expected 0x%03h", what, i, lane_entry[i], model_entry(i)));
@@ -726,7 +731,7 @@
         end
     end
 
-    logic [15:0] unmapped[10] = '{16'h0014, 16'h003C, 16'h0068, 16'h007C, 16'h0104, 16'h0148, 16'h01E0,
+    logic [15:0] unmapped[10] = '{16'h0014, 16'h003C, 16'h006C, 16'h007C, 16'h0104, 16'h0148, 16'h01E0,
                                   16'h1FFC, 16'h4000, 16'hFFFC};
 
     // WATCHDOG
@@ -752,7 +757,7 @@
         check_image("power-up replay");
 
         // Reset values, then every register written and read back.
-        expect_read(16'h0000, 32'h544D_0100, "ID");
+        expect_read(16'h0000, 32'h544D_0101, "ID");
         expect_read(16'h0004, 32'h0, "COMMAND after reset");
         expect_read(16'h0008, 32'h0, "STATUS after reset");
         expect_read(16'h0010, 32'h0, "BIST_FAIL after reset");
@@ -774,7 +779,7 @@
         end
         ahb_write(16'h0000, 32'h0);
         ahb_write(16'h0010, 32'hFFFF_FFFF);
-        expect_read(16'h0000, 32'h544D_0100, "ID after write");
+        expect_read(16'h0000, 32'h544D_0101, "ID after write");
         expect_read(16'h0010, 32'h0, "BIST_FAIL after write");
         foreach (registers[i]) begin
             expect_read(registers[i].address, model[registers[i].address], "after unmapped writes");
@@ -1051,7 +1056,7 @@
         check(result_error[ids[0]] == 1'b0 && result_waits[ids[0]] >= 2,
               $sformatf("first write after hresetn: %0d wait cycles", result_waits[ids[0]]));
         check(result_data[ids[1]] == 32'h0000_7777, "first write after hresetn performed");
-        check(result_data[ids[2]] == 32'h544D_0100, "read behind the first write");
+        check(result_data[ids[2]] == 32'h544D_0101, "read behind the first write");
         model_reset();
         model[16'h004C] = 32'h0000_7777;
         foreach (registers[i]) begin
diff -ruN a/tests/unit/line_event_unit_tb.sv b/tests/unit/line_event_unit_tb.sv
--- a/tests/unit/line_event_unit_tb.sv
+++ b/tests/unit/line_event_unit_tb.sv
@@ -0,0 +1,968 @@
+`timescale 1ns/1ps
+// Output line event of delphos_tmo: LINE_EVENT, STATUS[4], IRQ_ENABLE[4] and irq against a model at pix_out.
+module line_event_unit_tb;
+
+    localparam int TILE_W = 16;
+    localparam int TILE_H = 6;
+    localparam int BEATS  = 4 * TILE_W;
+    localparam int LINES  = 9 * TILE_H;
+    localparam int INC_X  = ((1 << 21) + TILE_W - 1) / TILE_W;
+    localparam int INC_Y  = ((1 << 21) + TILE_H - 1) / TILE_H;
+
+    localparam logic [15:0] ADDR_ID         = 16'h0000;
+    localparam logic [15:0] ADDR_COMMAND    = 16'h0004;
+    localparam logic [15:0] ADDR_STATUS     = 16'h0008;
+    localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
+    localparam logic [15:0] ADDR_SCALE      = 16'h0064;
+    localparam logic [15:0] ADDR_LINE_EVENT = 16'h0068;
+
+    // DUT
+    logic          clk = 1'b0;
+    logic          hclk = 1'b0;
+    logic          rst_n = 1'b0;
+    logic          hresetn = 1'b0;
+    logic          pix_in_valid = 1'b0;
+    logic          pix_in_ready;
+    logic [119:0]  pix_in_data = '0;
+    logic          pix_in_sof = 1'b0;
+    logic          pix_in_eol = 1'b0;
+    logic          pix_out_valid;
+    logic          pix_out_ready = 1'b0;
+    logic [119:0]  pix_out_data;
+    logic          pix_out_sof;
+    logic          pix_out_eol;
+    logic          hsel = 1'b0;
+    logic [15:0]   haddr = '0;
+    logic [1:0]    htrans = '0;
+    logic          hwrite = 1'b0;
+    logic [2:0]    hsize = 3'd2;
+    logic [31:0]   hwdata = '0;
+    logic          hreadyout;
+    logic          hresp;
+    logic [31:0]   hrdata;
+    logic          irq;
+    logic [10:0]   scan_out;
+
+    // The fabric clock is not a multiple of the core clock, so the crossing sees every phase.
+    always #0.5 clk = ~clk;
+    always #1.013 hclk = ~hclk;
+
+    delphos_tmo u_dut (
+        .clk           (clk),
+        .rst_n         (rst_n),
+        .hclk          (hclk),
+        .hresetn       (hresetn),
+        .pix_in_valid  (pix_in_valid),
+        .pix_in_ready  (pix_in_ready),
+        .pix_in_data   (pix_in_data),
+        .pix_in_sof    (pix_in_sof),
+        .pix_in_eol    (pix_in_eol),
+        .pix_out_valid (pix_out_valid),
+        .pix_out_ready (pix_out_ready),
+        .pix_out_data  (pix_out_data),
+        .pix_out_sof   (pix_out_sof),
+        .pix_out_eol   (pix_out_eol),
+        .hsel          (hsel),
+        .haddr         (haddr),
+        .htrans        (htrans),
+        .hwrite        (hwrite),
+        .hsize         (hsize),
+        .hwdata        (hwdata),
+        .hready        (hreadyout),
+        .hreadyout     (hreadyout),
+        .hresp         (hresp),
+        .hrdata        (hrdata),
+        .irq           (irq),
+        .scan_en       (1'b0),
+        .test_mode     (1'b0),
+        .scan_in       (11'd0),
+        .scan_out      (scan_out)
+    );
+
+    // CHECKS
+    int errors = 0;
+    longint cycle = 0;
+
+    always @(posedge clk) begin
+        cycle <= cycle + 1;
+    end
+
+    task automatic fail(input string message);
+        errors++;
+        $display("ERROR at cycle %0d: %s", cycle, message);
+    endtask
+
+    task automatic expect_stage_reset(input string where, input logic [13:0] count, input logic done);
+        if (count !== 14'd0) begin
+            fail($sformatf("%s: line count 0x%h, expected 0x0000", where, count));
+        end
+        if (done !== 1'b1) begin
+            fail($sformatf("%s: one-a-frame flag %b, expected 1", where, done));
+        end
+    endtask
+
+    // MODEL OF THE LINE COUNT
+    // LINE of each accepted sof, in order. Every commit in this bench ends long before the next sof, so the
+    // sof takes the last committed LINE.
+    int      committed_line = 32'h3FFF;
+    int      frame_line[$];
+    int      out_target = 0;
+    int      out_count = 0;
+    int      out_beat = 0;           // beats of the current output line taken so far
+    bit      out_done = 1'b1;
+    bit      in_reset = 1'b1;
+    int      hclk_edges = 0;
+    int      event_edge[$];      // hclk edges counted at the edge of each transfer that sets the event
+    int      events_expected = 0;
+    int      events_total = 0;       // with those of a disabled monitor, so the parity of the toggle
+    realtime event_time = 0;
+    int      events_seen = 0;
+    int      frames_out = 0;
+    int      edges_least = 99;
+    int      edges_most = 0;
+
+    always @(posedge hclk) begin
+        hclk_edges <= hclk_edges + 1;
+    end
+
+    always @(posedge clk) begin
+        if (!in_reset) begin
+            if (pix_in_valid && pix_in_ready && pix_in_sof) begin
+                frame_line.push_back(committed_line);
+            end
+            if (pix_out_valid && pix_out_ready) begin
+                if (pix_out_sof) begin
+                    if (frame_line.size() == 0) begin
+                        fail("sof beat at the output with no accepted sof");
+                        out_target = -1;
+                    end else begin
+                        out_target = frame_line.pop_front();
+                    end
+                    out_count = 0;
+                    out_beat  = 0;
+                    out_done  = 1'b0;
+                    frames_out++;
+                end
+                if (pix_out_eol) begin
+                    if (!out_done && out_count == out_target) begin
+                        event_edge.push_back(hclk_edges);
+                        events_expected++;
+                        events_total++;
+                        event_time = $realtime;
+                        out_done = 1'b1;
+                    end
+                    out_count++;
+                    out_beat = 0;
+                end else begin
+                    out_beat++;
+                end
+            end
+        end
+    end
+
+    function automatic bit event_beat();
+        return pix_out_valid && pix_out_eol && (pix_out_sof ? frame_line.size() > 0 && frame_line[0] == 0
+                                                            : !out_done && out_count == out_target);
+    endfunction
+
+    // UNKNOWN STATE
+    // The first beat at the top's output is always a sof beat, which clears the count and the flag, so an X in
+    // either would never reach an event. They are checked directly whenever the core is out of reset.
+    bit core_unknown = 1'b0;
+
+    always @(posedge clk) begin
+        if (u_dut.core_rst_n === 1'b1 && !core_unknown
+            && $isunknown({u_dut.line_reached, u_dut.u_output.line_count, u_dut.u_output.line_done})) begin
+            core_unknown = 1'b1;
+            fail($sformatf("output stage unknown out of reset: line event %b, line count 0x%h, one-a-frame flag %b",
+                           u_dut.line_reached, u_dut.u_output.line_count, u_dut.u_output.line_done));
+        end
+    end
+
+    // IRQ MONITOR
+    // IRQ_ENABLE is 0x10 while the monitor runs, so every rise of irq is a line event. It must come at the
+    // fourth or fifth hclk edge after the clk edge of the transfer, and each expected event must come. The
+    // monitor also runs through a core reset, where no event may appear.
+    bit      monitor_on = 1'b1;
+    bit      auto_clear = 1'b1;
+    bit      clear_request = 1'b0;
+    logic    irq_q = 1'b0;
+
+    always @(negedge hclk) begin
+        int edges;
+        irq_q <= irq;
+        if (monitor_on) begin
+            if (irq && !irq_q) begin
+                if (event_edge.size() == 0) begin
+                    fail("irq rose with no line event due");
+                end else begin
+                    edges = hclk_edges - event_edge.pop_front();
+                    events_seen++;
+                    edges_least = (edges < edges_least) ? edges : edges_least;
+                    edges_most  = (edges > edges_most) ? edges : edges_most;
+                    if (edges < 4 || edges > 5) begin
+                        fail($sformatf("STATUS[4] set at the %0d. hclk edge after the transfer, expected the 4th or 5th", edges));
+                    end
+                end
+                clear_request = auto_clear;
+            end
+            if (event_edge.size() != 0 && hclk_edges - event_edge[0] > 5) begin
+                fail($sformatf("line event of the transfer %0d hclk edges ago never set STATUS[4]", hclk_edges - event_edge[0]));
+                void'(event_edge.pop_front());
+            end
+        end
+    end
+
+    // AHB-LITE
+    bit bus_busy = 1'b0;
+
+    task automatic bus_get();
+        while (bus_busy) begin
+            @(negedge hclk);
+        end
+        bus_busy = 1'b1;
+    endtask
+
+    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
+        bus_get();
+        @(negedge hclk);
+        hsel   <= 1'b1;
+        htrans <= 2'b10;
+        hwrite <= 1'b1;
+        haddr  <= address;
+        do @(posedge hclk); while (!hreadyout);
+        @(negedge hclk);
+        hsel   <= 1'b0;
+        htrans <= 2'b00;
+        hwdata <= data;
+        do @(posedge hclk); while (!hreadyout);
+        bus_busy = 1'b0;
+    endtask
+
+    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
+        bus_get();
+        @(negedge hclk);
+        hsel   <= 1'b1;
+        htrans <= 2'b10;
+        hwrite <= 1'b0;
+        haddr  <= address;
+        do @(posedge hclk); while (!hreadyout);
+        @(negedge hclk);
+        hsel   <= 1'b0;
+        htrans <= 2'b00;
+        do @(posedge hclk); while (!hreadyout);
+        data = hrdata;
+        bus_busy = 1'b0;
+    endtask
+
+    task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
+        logic [31:0] data;
+        ahb_read(address, data);
+        if (data !== value) begin
+            fail($sformatf("%s: read of 0x%04h returned 0x%08h, expected 0x%08h", what, address, data, value));
+        end
+    endtask
+
+    // A read in the data phase of a write to the same register returns the written fields.
+    task automatic write_then_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] value);
+        bus_get();
+        @(negedge hclk);
+        hsel   <= 1'b1;
+        htrans <= 2'b10;
+        hwrite <= 1'b1;
+        haddr  <= address;
+        do @(posedge hclk); while (!hreadyout);
+        @(negedge hclk);
+        hwrite <= 1'b0;
+        hwdata <= data;
+        do @(posedge hclk); while (!hreadyout);
+        @(negedge hclk);
+        hsel   <= 1'b0;
+        htrans <= 2'b00;
+        do @(posedge hclk); while (!hreadyout);
+        if (hrdata !== value) begin
+            fail($sformatf("read behind a write of 0x%08h to 0x%04h returned 0x%08h, expected 0x%08h", data, address, hrdata, value));
+        end
+        bus_busy = 1'b0;
+    endtask
+
+    // A STATUS write of bit 4 in every hclk cycle, pipelined, so that the event meets a clear.
+    task automatic clear_burst(input int writes);
+        bus_get();
+        @(negedge hclk);
+        hsel   <= 1'b1;
+        htrans <= 2'b10;
+        hwrite <= 1'b1;
+        haddr  <= ADDR_STATUS;
+        repeat (writes) begin
+            @(negedge hclk);
+            hwdata <= 32'h10;
+        end
+        hsel   <= 1'b0;
+        htrans <= 2'b00;
+        @(negedge hclk);
+        bus_busy = 1'b0;
+    endtask
+
+    always @(negedge hclk) begin
+        if (clear_request && !bus_busy) begin
+            clear_request = 1'b0;
+            fork
+                ahb_write(ADDR_STATUS, 32'h10);
+            join_none
+        end
+    end
+
+    task automatic commit_line(input int line);
+        logic [31:0] command;
+        ahb_write(ADDR_LINE_EVENT, line);
+        ahb_write(ADDR_COMMAND, 32'd1);
+        do ahb_read(ADDR_COMMAND, command); while (command[0]);
+        committed_line = line;
+    endtask
+
+    // SOURCE
+    bit source_stop = 1'b0;
+    bit source_gaps = 1'b1;
+
+    task automatic send_beat(input logic sof, input logic eol);
+        if (source_gaps && $urandom % 100 < 20) begin
+            @(negedge clk);
+            pix_in_valid <= 1'b0;
+            repeat ($urandom % 3) @(negedge clk);
+        end
+        @(negedge clk);
+        pix_in_valid <= 1'b1;
+        pix_in_sof   <= sof;
+        pix_in_eol   <= eol;
+        pix_in_data  <= {4{30'($urandom)}};
+        do @(posedge clk); while (!pix_in_ready && !source_stop);
+    endtask
+
+    task automatic source_idle();
+        @(negedge clk);
+        pix_in_valid <= 1'b0;
+    endtask
+
+    // A frame of `lines` full lines and `extra` beats of one more, from beat `first` of its first line.
+    task automatic send_lines(input int lines, input int extra, input int first);
+        for (int line = 0; line < lines + (extra > 0 ? 1 : 0); line++) begin
+            for (int beat = (line == 0) ? first : 0; beat < ((line < lines) ? BEATS : extra); beat++) begin
+                if (source_stop) begin
+                    return;
+                end
+                send_beat(line == 0 && beat == 0, beat == BEATS - 1);
+            end
+        end
+        source_idle();
+    endtask
+
+    task automatic send_frame(input int lines, input int extra);
+        send_lines(lines, extra, 0);
+    endtask
+
+    // A frame whose first line is its sof beat alone, then `lines` full lines.
+    task automatic send_short_start(input int lines);
+        send_beat(1'b1, 1'b1);
+        for (int line = 0; line < lines; line++) begin
+            for (int beat = 0; beat < BEATS; beat++) begin
+                send_beat(1'b0, beat == BEATS - 1);
+            end
+        end
+        source_idle();
+    endtask
+
+    // SINK
+    // Mode 0 takes every beat, 1 takes 60% of cycles, 2 holds every eol beat for 1 to 8 cycles.
+    // hold_event holds the beat whose transfer sets the event until the sequence lets it go, and hold_tail
+    // holds the second last beat of a frame's last line.
+    int  sink_mode = 0;
+    bit  hold_event = 1'b0;
+    bit  event_held = 1'b0;
+    bit  hold_tail = 1'b0;
+    bit  tail_held = 1'b0;
+    int  eol_wait = 0;
+    int  eol_hold = 3;
+
+    always @(negedge clk) begin
+        logic ready;
+        ready = 1'b1;
+        if (sink_mode == 1) begin
+            ready = ($urandom % 100) < 60;
+        end else if (sink_mode == 2 && pix_out_valid && pix_out_eol) begin
+            if (eol_wait < eol_hold) begin
+                ready = 1'b0;
+                eol_wait++;
+            end else begin
+                eol_wait = 0;
+                eol_hold = 1 + $urandom % 8;
+            end
+        end
+        if (hold_event && !in_reset && event_beat()) begin
+            ready      = 1'b0;
+            event_held = 1'b1;
+        end
+        if (hold_tail && !in_reset && pix_out_valid && !pix_out_sof && out_count == LINES - 1 && out_beat == BEATS - 2) begin
+            ready     = 1'b0;
+            tail_held = 1'b1;
+        end
+        pix_out_ready <= ready;
+    end
+
+    task automatic wait_drained();
+        int guard;
+        guard = 0;
+        while ((pix_out_valid || frame_line.size() != 0 || !pix_in_ready) && guard < 20000) begin
+            @(posedge clk);
+            guard++;
+        end
+        repeat (200) @(posedge clk);
+        if (monitor_on && event_edge.size() != 0) begin
+            fail($sformatf("%0d line events still due after the output drained", event_edge.size()));
+        end
+    endtask
+
+    task automatic wait_ready();
+        int guard;
+        guard = 0;
+        while (pix_in_ready !== 1'b1 && guard < 5000) begin
+            @(posedge clk);
+            guard++;
+        end
+        if (pix_in_ready !== 1'b1) begin
+            fail("pix_in_ready never rose after reset");
+        end
+        in_reset = 1'b0;
+    endtask
+
+    // One frame with LINE, then a check of the count of events.
+    task automatic frame_with_line(input int line, input int lines, input int extra, input int events, input string what);
+        int events_before;
+        events_before = events_seen;
+        if (line != committed_line) begin
+            commit_line(line);
+            repeat (100) @(posedge clk);
+        end
+        send_frame(lines, extra);
+        wait_drained();
+        if (events_seen - events_before != events) begin
+            fail($sformatf("%s: %0d line events, expected %0d", what, events_seen - events_before, events));
+        end
+    endtask
+
+    // ONE EVENT A FRAME
+    // A frame at the top has at most 9 * 1022 lines, so its count never comes back to LINE. A second output
+    // stage, fed directly with one-beat lines, runs 2^14 + 16 lines before any sof and then frames of as many,
+    // where only the flag stops an event before the sof and a second one in the frame. LINE 100 and 16383 are
+    // out of reach of a count that wraps at 64.
+    localparam int WRAP_LINES = (1 << 14) + 16;
+
+    logic          wrap_rst_n = 1'b0;
+    logic          wrap_valid = 1'b0;
+    logic          wrap_sof = 1'b0;
+    logic [13:0]   wrap_line = 14'd5;
+    logic          wrap_out_valid;
+    logic [119:0]  wrap_out_data;
+    logic          wrap_out_sof;
+    logic          wrap_out_eol;
+    logic          wrap_spine_advance;
+    logic          wrap_spine_advance_next;
+    logic          wrap_lane_advance;
+    logic          wrap_switch_left;
+    logic          wrap_beat_out;
+    logic          wrap_reached;
+    int            wrap_beats = 0;
+    int            wrap_count = 0;         // line of the next beat, from the sof beat or the reset
+    int            wrap_event_line[$];
+    bit            wrap_unknown = 1'b0;
+    bit            wrap_done = 1'b0;
+
+    output_stage u_wrap (
+        .clk                (clk),
+        .rst_n              (wrap_rst_n),
+        .test_mode          (1'b0),
+        .lane_out_valid     (wrap_valid),
+        .lane_out_sof       (wrap_sof),
+        .lane_out_eol       (1'b1),
+        .lane_out_switch    (1'b0),
+        .lane_out_pixel     ('0),
+        .pix_out_valid      (wrap_out_valid),
+        .pix_out_ready      (1'b1),
+        .pix_out_data       (wrap_out_data),
+        .pix_out_sof        (wrap_out_sof),
+        .pix_out_eol        (wrap_out_eol),
+        .spine_advance      (wrap_spine_advance),
+        .spine_advance_next (wrap_spine_advance_next),
+        .lane_advance       (wrap_lane_advance),
+        .switch_left        (wrap_switch_left),
+        .beat_out           (wrap_beat_out),
+        .line_event         (wrap_line),
+        .line_reached       (wrap_reached)
+    );
+
+    // An X is reported once, because it stays for thousands of lines.
+    always @(posedge clk) begin
+        int line;
+        if (wrap_rst_n === 1'b1 && !wrap_unknown
+            && $isunknown({wrap_reached, u_wrap.line_count, u_wrap.line_done})) begin
+            wrap_unknown = 1'b1;
+            fail($sformatf("second output stage unknown at line %0d: line event %b, line count 0x%h, one-a-frame flag %b",
+                           wrap_count, wrap_reached, u_wrap.line_count, u_wrap.line_done));
+        end
+        if (wrap_beat_out && wrap_rst_n === 1'b1) begin
+            line = wrap_out_sof ? 0 : wrap_count;
+            if (wrap_reached === 1'b1) begin
+                wrap_event_line.push_back(line);
+            end
+            wrap_beats++;
+            wrap_count = line + 1;
+        end
+    end
+
+    task automatic wrap_expect_reset(input string where);
+        expect_stage_reset(where, u_wrap.line_count, u_wrap.line_done);
+        if (u_wrap.line_target !== 14'h3FFF) begin
+            fail($sformatf("%s: output copy of LINE 0x%h, expected 0x3fff", where, u_wrap.line_target));
+        end
+    endtask
+
+    // Lines of the second stage, from a sof beat that takes `line` when `sof` is set.
+    task automatic wrap_send(input bit sof, input logic [13:0] line, input int lines);
+        int target;
+        target = wrap_beats + lines;
+        if (sof) begin
+            @(negedge clk);
+            wrap_line <= line;
+            wrap_sof  <= 1'b1;
+            do @(posedge clk); while (!wrap_lane_advance);
+            @(negedge clk);
+            wrap_sof <= 1'b0;
+        end
+        while (wrap_beats < target) begin
+            @(posedge clk);
+        end
+    endtask
+
+    // The events since the last call, by line, against one expected line or none (-1).
+    task automatic wrap_expect(input string what, input int line);
+        string seen;
+        seen = "";
+        foreach (wrap_event_line[i]) begin
+            seen = {seen, (i == 0) ? "" : " ", $sformatf("%0d", wrap_event_line[i])};
+        end
+        if (line < 0 ? wrap_event_line.size() != 0 : wrap_event_line.size() != 1 || wrap_event_line[0] != line) begin
+            fail($sformatf("%s: line events of the second output stage at lines [%s], expected %s", what, seen,
+                           line < 0 ? "none" : $sformatf("one at line %0d", line)));
+        end
+        wrap_event_line.delete();
+    endtask
+
+    initial begin
+        repeat (5) @(posedge clk);
+        @(negedge clk);
+        wrap_rst_n <= 1'b1;
+        repeat (5) @(posedge clk);
+        @(negedge clk);
+        wrap_expect_reset("second output stage after its reset");
+        wrap_valid <= 1'b1;
+
+        // the count passes 0x3FFF before any sof
+        wrap_send(1'b0, 14'd5, WRAP_LINES);
+        wrap_expect("lines before the first sof", -1);
+
+        // one event in each frame, however far the count wraps
+        wrap_send(1'b1, 14'd5, WRAP_LINES);
+        wrap_expect("LINE 5", 5);
+        wrap_send(1'b1, 14'd100, WRAP_LINES);
+        wrap_expect("LINE 100", 100);
+        wrap_send(1'b1, 14'h3FFF, WRAP_LINES);
+        wrap_expect("LINE 16383", 16383);
+
+        // a reset in a frame with LINE 100, after line 64 and before the event
+        wrap_send(1'b1, 14'd100, 80);
+        @(negedge clk);
+        wrap_rst_n <= 1'b0;
+        repeat (2) @(posedge clk);
+        @(negedge clk);
+        wrap_expect_reset($sformatf("second output stage in a reset at line %0d", wrap_count));
+        wrap_expect("LINE 100 up to a reset", -1);
+        wrap_count = 0;
+        wrap_rst_n <= 1'b1;
+        wrap_send(1'b0, 14'd100, WRAP_LINES);
+        wrap_expect("lines after the reset, before a sof", -1);
+        wrap_send(1'b1, 14'd0, WRAP_LINES);
+        wrap_expect("LINE 0 after the reset", 0);
+
+        @(negedge clk);
+        wrap_valid <= 1'b0;
+        repeat (10) @(posedge clk);
+        wrap_expect("end of the last frame", -1);
+        wrap_done = 1'b1;
+    end
+
+    // WATCHDOG
+    initial begin
+        #3000000;
+        $display("BENCH FAIL: watchdog");
+        $error("line event unit bench timed out");
+        $finish;
+    end
+
+    // SEQUENCE
+    initial begin
+        logic [31:0] data;
+        int events_before;
+        repeat (10) @(posedge clk);
+        hresetn = 1'b1;
+        rst_n   = 1'b1;
+        repeat (10) @(posedge hclk);
+
+        // registers of release 1.1
+        expect_read(ADDR_ID, 32'h544D_0101, "ID");
+        expect_read(ADDR_LINE_EVENT, 32'h0000_3FFF, "LINE_EVENT reset value");
+        expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+        ahb_write(ADDR_LINE_EVENT, 32'hFFFF_C005);
+        expect_read(ADDR_LINE_EVENT, 32'h0000_0005, "LINE_EVENT field mask");
+        write_then_read(ADDR_LINE_EVENT, 32'hFFFF_C006, 32'h0000_0006);
+        write_then_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFE0, 32'h0000_0000);
+        ahb_write(ADDR_LINE_EVENT, 32'hFFFF_C005);
+        ahb_write(ADDR_SCALE, 32'h3);
+        ahb_write(16'h006C, 32'hFFFF_FFFF);
+        expect_read(ADDR_LINE_EVENT, 32'h0000_0005, "LINE_EVENT after writes to its neighbours");
+        expect_read(16'h006C, 32'h0, "unmapped word after LINE_EVENT");
+        ahb_write(ADDR_SCALE, 32'h0);
+        ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+        expect_read(ADDR_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE field mask");
+        ahb_write(ADDR_IRQ_ENABLE, 32'h10);
+        ahb_write(ADDR_LINE_EVENT, 32'h3FFF);
+
+        // small tiles, and LINE left at its reset value
+        ahb_write(16'h0040, {6'd0, 10'(TILE_H), 6'd0, 10'(TILE_W)});
+        ahb_write(16'h0044, INC_X);
+        ahb_write(16'h0048, INC_Y);
+        commit_line(32'h3FFF);
+        wait_ready();
+        repeat (100) @(posedge clk);
+
+        // beats before the first sof are dropped and set nothing
+        for (int i = 0; i < 6; i++) begin
+            send_beat(1'b0, i % 2 == 1);
+        end
+        source_idle();
+
+        frame_with_line(32'h3FFF, LINES, 0, 0, "reset value");
+        frame_with_line(0, LINES, 0, 1, "LINE 0");
+        frame_with_line(27, LINES, 0, 1, "middle line");
+        frame_with_line(LINES - 1, LINES, 0, 1, "last line");
+        frame_with_line(LINES, LINES, 0, 0, "one line beyond the frame");
+
+        // stalls: random, and every eol held, which also holds the chosen line's eol
+        sink_mode = 1;
+        frame_with_line(13, LINES, 0, 1, "random stalls");
+        sink_mode = 2;
+        frame_with_line(LINES - 1, LINES, 0, 1, "eol stalls, last line");
+        frame_with_line(1, LINES, 0, 1, "eol stalls, line 1");
+        sink_mode = 0;
+
+        // early sof: a cut frame never reaches a later line, and the next frame counts from its own sof
+        frame_with_line(30, 20, 13, 0, "cut frame, line beyond the cut");
+        frame_with_line(30, LINES, 0, 1, "frame after the early sof");
+        frame_with_line(5, 20, 13, 1, "cut frame, line before the cut");
+        frame_with_line(20, 20, 13, 0, "cut frame, line ending at the partial line");
+        frame_with_line(20, LINES, 0, 1, "frame after the second early sof");
+
+        // a transfer that ends just before a sof is still being broadcast there, so that sof keeps the old
+        // LINE and the next one takes the new. The core takes the image 12 to 24 ns after the COMMAND write
+        // and the broadcast ends 41 cycles later, so a sof offered 30 ns after the write, to an input that
+        // is ready, falls between the two.
+        commit_line(12);
+        repeat (100) @(posedge clk);
+        events_before = events_seen;
+        send_frame(LINES, 0);
+        begin
+            int ready_cycles;
+            ready_cycles = 0;
+            while (ready_cycles < 50) begin
+                @(posedge clk);
+                ready_cycles = pix_in_ready ? ready_cycles + 1 : 0;
+            end
+        end
+        ahb_write(ADDR_LINE_EVENT, 32'd33);
+        ahb_write(ADDR_COMMAND, 32'd1);
+        #30;
+        source_gaps = 1'b0;
+        send_beat(1'b1, 1'b0);
+        source_gaps = 1'b1;
+        if (u_dut.pending_line_event !== 14'd33 || u_dut.image_ready !== 1'b0) begin
+            fail($sformatf("late transfer not set up: pending LINE %0d and image_ready %b at the sof",
+                           u_dut.pending_line_event, u_dut.image_ready));
+        end
+        do ahb_read(ADDR_COMMAND, data); while (data[0]);
+        @(negedge clk);
+        committed_line = 33;
+        send_lines(LINES, 0, 1);
+        send_frame(LINES, 0);
+        wait_drained();
+        if (events_seen - events_before != 3) begin
+            fail($sformatf("late transfer: %0d line events, expected 3", events_seen - events_before));
+        end
+
+        // a sof beat that also ends its line is line 0
+        for (int line = 0; line < 3; line++) begin
+            commit_line(line);
+            repeat (100) @(posedge clk);
+            events_before = events_seen;
+            send_short_start(LINES - 1);
+            wait_drained();
+            if (events_seen - events_before != 1) begin
+                fail($sformatf("one-beat first line, LINE %0d: %0d line events, expected 1", line, events_seen - events_before));
+            end
+        end
+
+        // the last line of a frame held at the output while the next sof with another LINE is accepted
+        commit_line(LINES - 1);
+        repeat (100) @(posedge clk);
+        events_before = events_seen;
+        hold_event = 1'b1;
+        event_held = 1'b0;
+        fork
+            send_frame(LINES, 0);
+            begin
+                repeat (500) @(posedge clk);
+                commit_line(0);
+            end
+        join
+        while (!event_held) begin
+            @(posedge clk);
+        end
+        repeat (200) @(posedge clk);
+        send_beat(1'b1, 1'b0);
+        source_idle();
+        repeat (1500) @(posedge clk);
+        if (frame_line.size() == 0 || frame_line[0] != 0) begin
+            fail("the next sof was not accepted while the last line was held");
+        end
+        if (u_dut.u_output.skid_count != 2'd1) begin
+            fail($sformatf("the held scenario wants the sof beat alone in the skid buffer, which holds %0d beats",
+                           u_dut.u_output.skid_count));
+        end
+        hold_event = 1'b0;
+        send_lines(LINES, 0, 1);
+        wait_drained();
+        if (events_seen - events_before != 2) begin
+            fail($sformatf("held last line and the next frame: %0d line events, expected 2", events_seen - events_before));
+        end
+
+        // the second last beat of a frame held at the output while the next sof with another LINE is accepted,
+        // so that the frame's last eol is loaded into the output register after the input copy has changed
+        commit_line(LINES - 1);
+        repeat (100) @(posedge clk);
+        events_before = events_seen;
+        hold_tail = 1'b1;
+        tail_held = 1'b0;
+        fork
+            begin
+                send_lines(LINES, 0, 0);
+                send_beat(1'b1, 1'b0);
+                source_idle();
+            end
+            begin
+                repeat (500) @(posedge clk);
+                commit_line(7);
+            end
+        join
+        repeat (1500) @(posedge clk);
+        if (!tail_held || frame_line.size() == 0 || frame_line[0] != 7) begin
+            fail("the next sof was not accepted while the second last beat was held");
+        end
+        if (u_dut.u_output.skid_count == 2'd0) begin
+            fail("the held tail wants the last beat in the skid buffer, which is empty");
+        end
+        hold_tail = 1'b0;
+        send_lines(LINES, 0, 1);
+        wait_drained();
+        if (events_seen - events_before != 2) begin
+            fail($sformatf("held tail and the next frame: %0d line events, expected 2", events_seen - events_before));
+        end
+
+        // the event meets a STATUS clear: the chosen eol is held, then let go inside a burst of clears
+        commit_line(40);
+        repeat (100) @(posedge clk);
+        events_before = events_seen;
+        auto_clear = 1'b0;
+        hold_event = 1'b1;
+        event_held = 1'b0;
+        fork
+            send_frame(LINES, 0);
+            begin
+                while (!event_held) begin
+                    @(posedge clk);
+                end
+                fork
+                    clear_burst(40);
+                    begin
+                        repeat (20) @(posedge clk);
+                        hold_event = 1'b0;
+                    end
+                join
+            end
+        join
+        wait_drained();
+        auto_clear = 1'b1;
+        if (events_seen - events_before != 1) begin
+            fail($sformatf("event in the cycle of a clear: %0d rises of irq, expected 1", events_seen - events_before));
+        end
+        ahb_read(ADDR_STATUS, data);
+        if (data[4] !== 1'b0 || irq !== 1'b0) begin
+            fail($sformatf("STATUS 0x%08h and irq %b after the clears", data, irq));
+        end
+
+        // STATUS[4] without its enable, then irq when it is enabled
+        monitor_on = 1'b0;
+        ahb_write(ADDR_STATUS, 32'h1F);
+        ahb_write(ADDR_IRQ_ENABLE, 32'h0);
+        commit_line(2);
+        repeat (100) @(posedge clk);
+        send_frame(LINES, 0);
+        wait_drained();
+        if (event_edge.size() != 1) begin
+            fail($sformatf("disabled event: the model has %0d events, expected 1", event_edge.size()));
+        end
+        events_expected -= event_edge.size();
+        event_edge.delete();
+        ahb_read(ADDR_STATUS, data);
+        if (data[4] !== 1'b1 || irq !== 1'b0) begin
+            fail($sformatf("disabled event: STATUS 0x%08h and irq %b, expected bit 4 and irq low", data, irq));
+        end
+        ahb_write(ADDR_IRQ_ENABLE, 32'h10);
+        @(negedge hclk);
+        if (irq !== 1'b1) begin
+            fail("irq low after IRQ_ENABLE[4] was set with STATUS[4] set");
+        end
+        ahb_write(ADDR_STATUS, 32'h10);
+        @(negedge hclk);
+        if (irq !== 1'b0) begin
+            fail("irq high after STATUS[4] was cleared");
+        end
+        irq_q = 1'b0;
+        monitor_on = 1'b1;
+
+        // a fabric reset in mid-frame: the registers return to their reset values, the core keeps LINE and its count
+        commit_line(30);
+        repeat (100) @(posedge clk);
+        events_before = events_seen;
+        begin
+            int frames_before;
+            frames_before = frames_out;
+            fork
+                send_frame(LINES, 0);
+                begin
+                    while (frames_out == frames_before || out_count < 10) begin
+                        @(posedge clk);
+                    end
+                    bus_get();
+                    @(negedge hclk);
+                    hresetn = 1'b0;
+                    repeat (20) @(posedge hclk);
+                    @(negedge hclk);
+                    hresetn = 1'b1;
+                    repeat (6) @(posedge hclk);
+                    bus_busy = 1'b0;
+                    expect_read(ADDR_LINE_EVENT, 32'h3FFF, "LINE_EVENT after a fabric reset");
+                    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
+                    ahb_read(ADDR_STATUS, data);
+                    if (data[4:0] !== 5'd0) begin
+                        fail($sformatf("STATUS 0x%08h after a fabric reset", data));
+                    end
+                    ahb_write(ADDR_IRQ_ENABLE, 32'h10);
+                    if (out_count >= 30) begin
+                        fail("the fabric reset section ended after the chosen line");
+                    end
+                end
+            join
+        end
+        wait_drained();
+        if (events_seen - events_before != 1) begin
+            fail($sformatf("fabric reset in the frame: %0d line events, expected 1", events_seen - events_before));
+        end
+        ahb_write(ADDR_LINE_EVENT, 32'd30);
+
+        // a core reset in mid-frame, 8.25 ns after an event, with the toggle of the event at 1 so that its
+        // clearing must be masked; then the copies replay the committed LINE and the count starts again
+        if (events_total % 2 == 1) begin
+            frame_with_line(LINES - 2, LINES, 0, 1, "frame for the parity of the toggle");
+        end
+        commit_line(45);
+        repeat (100) @(posedge clk);
+        events_before = events_seen;
+        hold_event = 1'b1;
+        event_held = 1'b0;
+        fork
+            send_frame(LINES, 0);
+            begin
+                int total_before;
+                while (!event_held) begin
+                    @(posedge clk);
+                end
+                repeat (50) @(posedge clk);
+                total_before = events_total;
+                hold_event = 1'b0;
+                while (events_total == total_before) begin
+                    @(posedge clk);
+                end
+                #(event_time + 8.25 - $realtime);
+                source_stop = 1'b1;
+                rst_n = 1'b0;
+                in_reset = 1'b1;
+                frame_line.delete();
+                out_done = 1'b1;
+            end
+        join
+        repeat (20) @(posedge clk);
+        if (events_seen - events_before != 1) begin
+            fail($sformatf("event 8.25 ns before the core reset: %0d line events, expected 1", events_seen - events_before));
+        end
+        if (u_dut.pending_line_event !== 14'h3FFF || u_dut.line_event !== 14'h3FFF
+            || u_dut.u_output.u_line_event.q !== 14'h3FFF) begin
+            fail($sformatf("core copies of LINE in reset: pending 0x%h, input 0x%h, output 0x%h, expected 0x3fff",
+                           u_dut.pending_line_event, u_dut.line_event, u_dut.u_output.u_line_event.q));
+        end
+        expect_stage_reset("output stage in the core reset", u_dut.u_output.line_count, u_dut.u_output.line_done);
+        @(negedge clk);
+        pix_in_valid <= 1'b0;
+        rst_n        <= 1'b1;
+        source_stop  = 1'b0;
+        wait_ready();
+        if (event_edge.size() != 0) begin
+            fail("a line event was due across the core reset");
+            event_edge.delete();
+        end
+        ahb_read(ADDR_STATUS, data);
+        if (data[4] !== 1'b0) begin
+            fail($sformatf("STATUS 0x%08h after the core reset", data));
+        end
+        expect_read(ADDR_LINE_EVENT, 32'd45, "LINE_EVENT after a core reset");
+        for (int i = 0; i < 6; i++) begin
+            send_beat(1'b0, 1'b1);
+        end
+        source_idle();
+        frame_with_line(45, LINES, 0, 1, "replayed LINE after a core reset");
+
+        if (!wrap_done) begin
+            fail("the frame of the second output stage did not end");
+        end
+        $display("frames out %0d, line events expected %0d, seen %0d, STATUS[4] set %0d to %0d hclk edges after the transfer",
+                 frames_out, events_expected, events_seen, edges_least, edges_most);
+        if (events_expected < 22 || events_seen != events_expected) begin
+            fail("the events seen do not match the model");
+        end
+        if (errors == 0) begin
+            $display("BENCH PASS");
+        end else begin
+            $display("BENCH FAIL: %0d errors", errors);
+            $error("line event unit bench failed");
+        end
+        $finish;
+    end
+
+endmodule
