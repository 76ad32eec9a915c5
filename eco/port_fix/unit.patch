diff -ruN a/tests/unit/fabric_reset_unit_tb.sv b/tests/unit/fabric_reset_unit_tb.sv
--- a/tests/unit/fabric_reset_unit_tb.sv
+++ b/tests/unit/fabric_reset_unit_tb.sv
@@ -0,0 +1,456 @@
+`timescale 1ns/1ps
+// Fabric reset alone at the control unit: a COMMAND write that it cuts, and accesses just after it.
+module fabric_reset_unit_tb;
+
+    localparam logic [15:0] ADDR_COMMAND     = 16'h0004;
+    localparam logic [15:0] ADDR_STATUS      = 16'h0008;
+    localparam logic [15:0] ADDR_TILE_SIZE   = 16'h0040;
+    localparam logic [15:0] ADDR_GRAIN_SEED  = 16'h0140;
+    localparam logic [15:0] ADDR_GRAIN_PARAM = 16'h0144;
+    localparam logic [15:0] ADDR_AR_COEFF    = 16'h0180;
+    localparam logic [15:0] ADDR_GAUSSIAN    = 16'h2000;
+    localparam logic [31:0] TEMPLATE_VALID   = 32'h0000_0400;
+
+    localparam int RESET_CYCLES = 10;       // hclk cycles of hresetn low
+    localparam int FIRST_OFFSET = -1;       // hresetn falls in the write's address phase
+    localparam int LAST_OFFSET  = 4;
+    localparam int REPEATS      = 4;        // trials of each offset, each at another clock phase
+    localparam int LAST_CYCLE   = 6;        // accesses from the first to this hclk cycle after the rise
+
+    // CLOCKS AND RESETS
+    logic clk = 1'b0;
+    logic hclk = 1'b0;
+    logic rst_pin_n = 1'b0;
+    logic hresetn = 1'b0;
+    logic rst_n;
+
+    // The fabric clock is not a multiple of the core clock, so the trials meet the crossings at many phases.
+    always #0.5 clk = ~clk;
+    always #1.013 hclk = ~hclk;
+
+    reset_sync u_core_reset (
+        .clk        (clk),
+        .rst_pin_n  (rst_pin_n),
+        .rst_sync_n (rst_n)
+    );
+
+    // DUT
+    logic        hsel = 1'b0;
+    logic [15:0] haddr = '0;
+    logic [1:0]  htrans = 2'd0;
+    logic        hwrite = 1'b0;
+    logic [31:0] hwdata = '0;
+    logic        hreadyout;
+    logic        hresp;
+    logic [31:0] hrdata;
+    logic        irq;
+
+    logic [9:0]       tile_w;
+    logic [9:0]       tile_h;
+    logic             replay_load;
+    logic             switch_left = 1'b0;
+    logic             cmd_valid;
+    logic [15:0]      cmd_seed;
+    logic [1:0]       cmd_lag;
+    logic [1:0]       cmd_ar_shift;
+    logic [1:0]       cmd_scale_shift;
+    logic [23:0][7:0] cmd_coeff;
+    logic             cmd_busy = 1'b0;
+    logic             gauss_req;
+    logic             gauss_write;
+    logic [10:0]      gauss_index;
+    logic [11:0]      gauss_wdata;
+    logic             gauss_ack = 1'b0;
+    logic [11:0]      gauss_rdata = '0;
+
+    control_unit dut (
+        .clk              (clk),
+        .rst_n            (rst_n),
+        .hclk             (hclk),
+        .hresetn          (hresetn),
+        .test_mode        (1'b0),
+        .hsel             (hsel),
+        .haddr            (haddr),
+        .htrans           (htrans),
+        .hwrite           (hwrite),
+        .hsize            (3'd2),
+        .hwdata           (hwdata),
+        .hready           (hreadyout),
+        .hreadyout        (hreadyout),
+        .hresp            (hresp),
+        .hrdata           (hrdata),
+        .irq              (irq),
+        .tile_w           (tile_w),
+        .tile_h           (tile_h),
+        .inc_x            (),
+        .inc_y            (),
+        .clip_limit       (),
+        .curve_hold       (),
+        .grain_apply      (),
+        .image_ready      (),
+        .switch_taken     (1'b0),
+        .switch_left      (switch_left),
+        .replay_load      (replay_load),
+        .cfg_valid        (),
+        .cfg_addr         (),
+        .cfg_data         (),
+        .cmd_valid        (cmd_valid),
+        .cmd_seed         (cmd_seed),
+        .cmd_lag          (cmd_lag),
+        .cmd_ar_shift     (cmd_ar_shift),
+        .cmd_scale_shift  (cmd_scale_shift),
+        .cmd_coeff        (cmd_coeff),
+        .cmd_busy         (cmd_busy),
+        .generating       (1'b0),
+        .template_valid   (1'b1),
+        .gen_done         (1'b0),
+        .gauss_req        (gauss_req),
+        .gauss_write      (gauss_write),
+        .gauss_index      (gauss_index),
+        .gauss_wdata      (gauss_wdata),
+        .gauss_ack        (gauss_ack),
+        .gauss_rdata      (gauss_rdata),
+        .sof_early        (1'b0),
+        .bist_request     (),
+        .bist_go          (1'b0),
+        .bist_active      (),
+        .bist_done        (),
+        .bist_sel         (),
+        .bist_we          (),
+        .bist_addr        (),
+        .bist_wbit        (),
+        .fs_bist_ce       (),
+        .fs_bist_rdata    ('0),
+        .grain_bist_ce    (),
+        .gauss_bist_rdata ('0),
+        .tmpl_bist_rdata  ('0),
+        .hist_bist_ce     (),
+        .hist_bist_rdata  ('0),
+        .lane_bist_start  (),
+        .lane_bist_done   ('0),
+        .lane_bist_fail   ('0),
+        .line_event       (),
+        .line_reached     (1'b0)
+    );
+
+    // CHECKS
+    int errors = 0;
+    int checks = 0;
+
+    task automatic check(input bit condition, input string message);
+        checks++;
+        if (!condition) begin
+            errors++;
+            $display("ERROR %0t: %s", $time, message);
+        end
+    endtask
+
+    // GRAIN GENERATOR
+    // Takes every command that is offered and stays busy for a few cycles.
+    int               commands = 0;
+    int               busy_count = 0;
+    logic [15:0]      taken_seed;
+    logic [9:0]       taken_param;
+    logic [23:0][7:0] taken_coeff;
+
+    always @(posedge clk) begin
+        if (rst_n !== 1'b1) begin
+            busy_count = 0;
+            cmd_busy <= 1'b0;
+        end else if (cmd_valid && busy_count == 0) begin
+            commands++;
+            taken_seed  = cmd_seed;
+            taken_param = {cmd_scale_shift, 2'd0, cmd_ar_shift, 2'd0, cmd_lag};
+            taken_coeff = cmd_coeff;
+            busy_count  = 8;
+            cmd_busy <= 1'b1;
+        end else if (busy_count > 0) begin
+            busy_count--;
+            cmd_busy <= busy_count != 0;
+        end
+    end
+
+    // The beat that carries the replay leaves the lanes some cycles after it.
+    int bubble = -1;
+
+    always @(posedge clk) begin
+        switch_left <= 1'b0;
+        if (rst_n !== 1'b1) begin
+            bubble = -1;
+        end else if (replay_load) begin
+            bubble = 20;
+        end else if (bubble > 0) begin
+            bubble--;
+        end else if (bubble == 0) begin
+            switch_left <= 1'b1;
+            bubble = -1;
+        end
+    end
+
+    // GAUSSIAN TABLE
+    logic [11:0] table_entry [2048];
+    int          table_countdown = -1;
+
+    always @(posedge clk) begin
+        gauss_ack <= 1'b0;
+        if (rst_n !== 1'b1) begin
+            table_countdown = -1;
+        end else if (gauss_req) begin
+            table_countdown = 2;
+        end else if (table_countdown > 0) begin
+            table_countdown--;
+        end
+        if (table_countdown == 0) begin
+            gauss_ack   <= 1'b1;
+            gauss_rdata <= table_entry[gauss_index];
+            if (gauss_write) begin
+                table_entry[gauss_index] = gauss_wdata;
+            end
+            table_countdown = -1;
+        end
+    end
+
+    // AHB MASTER
+    // One transfer at a time. The master drives at falling edges of hclk and samples at rising ones.
+    typedef struct {
+        logic        error;
+        logic [31:0] data;
+        int          waits;
+    } response_t;
+
+    task automatic address_phase(input logic write, input logic [15:0] address);
+        @(negedge hclk);
+        hsel   = 1'b1;
+        htrans = 2'd2;
+        haddr  = address;
+        hwrite = write;
+        do begin
+            @(posedge hclk);
+        end while (hreadyout !== 1'b1);
+    endtask
+
+    task automatic data_phase(input logic [31:0] data, output response_t response);
+        @(negedge hclk);
+        hsel   = 1'b0;
+        htrans = 2'd0;
+        hwdata = data;
+        response.waits = 0;
+        forever begin
+            @(posedge hclk);
+            if (hreadyout === 1'b1) begin
+                break;
+            end
+            response.waits++;
+        end
+        response.error = hresp;
+        response.data  = hrdata;
+    endtask
+
+    function automatic string response_name(input logic error);
+        return error ? "ERROR" : "OKAY";
+    endfunction
+
+    task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
+                            output response_t response);
+        address_phase(write, address);
+        data_phase(data, response);
+    endtask
+
+    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
+        response_t response;
+        transfer(1'b1, address, data, response);
+        check(!response.error, $sformatf("write of 0x%04h ended with ERROR", address));
+    endtask
+
+    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
+        response_t response;
+        transfer(1'b0, address, 32'd0, response);
+        check(!response.error, $sformatf("read of 0x%04h ended with ERROR", address));
+        data = response.data;
+    endtask
+
+    task automatic wait_idle();
+        logic [31:0] command;
+        int          polls;
+        polls = 0;
+        do begin
+            read_register(ADDR_COMMAND, command);
+            polls++;
+        end while (command[2:0] != 3'd0 && polls < 1000);
+        check(polls < 1000, "COMMAND never read 0");
+    endtask
+
+    task automatic fabric_reset_rises();
+        repeat (RESET_CYCLES) @(negedge hclk);
+        hresetn = 1'b1;
+    endtask
+
+    // COMMAND WRITE CUT BY A FABRIC RESET
+    // hresetn falls `offset` falling edges of hclk after the one that starts the data phase of a COMMAND
+    // write of 3: offset -1 is in the address phase, 0 in the data phase and 1 right after its end. The core
+    // must take the image and the grain command of that write together or neither. From offset 0 on the
+    // data phase ends with OKAY and the transfer is in flight, so the core must take all of it.
+    int torn = 0;
+    int whole = 0;
+    int dropped = 0;
+
+    task automatic command_trial(input int trial, input int offset);
+        logic [9:0]       width;
+        logic [15:0]      seed;
+        logic [9:0]       param;
+        logic [23:0][7:0] coefficients;
+        int               earlier;
+        bit               image_taken;
+        bit               command_taken;
+        response_t        response;
+
+        width = 10'(8 * (trial + 1));
+        seed  = 16'h1000 + 16'(trial * 16'h0123);
+        param = 10'h120 | 10'(1 + trial % 3);
+        for (int i = 0; i < 24; i++) begin
+            coefficients[i] = 8'(trial * 7 + i * 13);
+        end
+        write_register(ADDR_TILE_SIZE, {16'd2, 6'd0, width});
+        write_register(ADDR_GRAIN_SEED, {16'd0, seed});
+        write_register(ADDR_GRAIN_PARAM, {22'd0, param});
+        for (int i = 0; i < 24; i++) begin
+            write_register(ADDR_AR_COEFF + 16'(4 * i), {24'd0, coefficients[i]});
+        end
+        wait_idle();
+        earlier = commands;
+
+        // The address phase is presented at the first falling edge and the data phase starts at the second.
+        fork
+            begin
+                repeat (offset + 2) @(negedge hclk);
+                hresetn = 1'b0;
+            end
+        join_none
+        transfer(1'b1, ADDR_COMMAND, 32'd3, response);
+        wait (hresetn == 1'b0);
+        fabric_reset_rises();
+        repeat (100) @(posedge hclk);
+        wait_idle();
+
+        image_taken   = tile_w == width;
+        command_taken = commands != earlier;
+        if (command_taken) begin
+            check(commands == earlier + 1, $sformatf("trial %0d: %0d grain commands", trial, commands - earlier));
+        end
+        if (image_taken && command_taken && taken_seed == seed && taken_param == param
+            && taken_coeff == coefficients) begin
+            whole++;
+        end else if (!image_taken && !command_taken) begin
+            dropped++;
+        end else begin
+            torn++;
+            $display("ERROR %0t: hresetn %0d cycles after the data phase began: %s image, grain command %s", $time,
+                     offset, image_taken ? "written" : "old",
+                     command_taken ? $sformatf("seed 0x%04h param 0x%03h coefficient 0 0x%02h, written 0x%04h 0x%03h 0x%02h",
+                                               taken_seed, taken_param, taken_coeff[0], seed, param, coefficients[0])
+                                   : "never offered");
+            errors++;
+        end
+        if (offset >= 0) begin
+            check(!response.error, $sformatf("trial %0d: COMMAND write ended with ERROR", trial));
+            check(image_taken && command_taken,
+                  $sformatf("trial %0d: hresetn %0d cycles after the data phase began: the COMMAND write never reached the core",
+                            trial, offset));
+        end
+    endtask
+
+    // ACCESSES AFTER A FABRIC RESET
+    // An access with its address phase at the rising edge `cycle` after hresetn rises, each after a fabric
+    // reset of its own. Table accesses end with OKAY and STATUS shows the core's own levels.
+    task automatic early_access(input int cycle, input logic write, input logic [15:0] address,
+                                input logic [31:0] data, output response_t response);
+        @(negedge hclk);
+        hresetn = 1'b0;
+        fabric_reset_rises();
+        repeat (cycle - 1) @(negedge hclk);
+        hsel   = 1'b1;
+        htrans = 2'd2;
+        haddr  = address;
+        hwrite = write;
+        @(posedge hclk);
+        check(hreadyout === 1'b1, $sformatf("cycle %0d: address phase refused", cycle));
+        data_phase(data, response);
+    endtask
+
+    task automatic early_accesses(input int cycle);
+        response_t   status;
+        response_t   table_read;
+        response_t   table_write;
+        logic [31:0] value;
+        logic [10:0] index;
+        logic [11:0] written;
+
+        early_access(cycle, 1'b0, ADDR_STATUS, 32'd0, status);
+        check(!status.error && status.data == TEMPLATE_VALID,
+              $sformatf("cycle %0d: STATUS read %s 0x%08h, expected OKAY 0x%08h", cycle,
+                        response_name(status.error), status.data, TEMPLATE_VALID));
+
+        index = 11'(100 * cycle + 7);
+        early_access(cycle, 1'b0, ADDR_GAUSSIAN + 16'(4 * index), 32'd0, table_read);
+        check(!table_read.error && table_read.data == {20'd0, table_entry[index]},
+              $sformatf("cycle %0d: Gaussian read of entry %0d %s 0x%08h after %0d wait states, expected OKAY 0x%08h",
+                        cycle, index, response_name(table_read.error), table_read.data, table_read.waits,
+                        {20'd0, table_entry[index]}));
+
+        index = 11'(100 * cycle + 1000);
+        written = ~table_entry[index];
+        early_access(cycle, 1'b1, ADDR_GAUSSIAN + 16'(4 * index), {20'd0, written}, table_write);
+        check(!table_write.error, $sformatf("cycle %0d: Gaussian write ended with ERROR after %0d wait states",
+                                            cycle, table_write.waits));
+        repeat (20) @(posedge hclk);
+        read_register(ADDR_GAUSSIAN + 16'(4 * index), value);
+        check(value == {20'd0, written}, $sformatf("cycle %0d: Gaussian write not performed, entry %0d reads 0x%03h",
+                                                   cycle, index, value));
+
+        $display("cycle %0d after hresetn rises: STATUS %s 0x%08h, table read %s after %0d wait states, table write %s after %0d",
+                 cycle, response_name(status.error), status.data, response_name(table_read.error),
+                 table_read.waits, response_name(table_write.error), table_write.waits);
+    endtask
+
+    // SEQUENCE
+    initial begin
+        for (int i = 0; i < 2048; i++) begin
+            table_entry[i] = 12'(i * 37 + 5);
+        end
+        repeat (8) @(posedge hclk);
+        hresetn = 1'b1;
+        repeat (4) @(posedge hclk);
+        rst_pin_n = 1'b1;
+        repeat (1000) @(posedge clk);
+        write_register(ADDR_STATUS, 32'hF);
+
+        for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++) begin
+            for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+                command_trial(repeat_index * (LAST_OFFSET - FIRST_OFFSET + 1) + offset - FIRST_OFFSET, offset);
+            end
+        end
+        $display("COMMAND write cut by a fabric reset: %0d taken whole, %0d not at all, %0d torn", whole, dropped,
+                 torn);
+
+        for (int cycle = 1; cycle <= LAST_CYCLE; cycle++) begin
+            early_accesses(cycle);
+        end
+
+        $display("checked %0d conditions, %0d errors", checks, errors);
+        if (errors == 0) begin
+            $display("BENCH PASS");
+        end else begin
+            $display("BENCH FAIL");
+            $fatal(1, "%0d errors", errors);
+        end
+        $finish;
+    end
+
+    // WATCHDOG
+    initial begin
+        #2ms;
+        $display("BENCH FAIL watchdog");
+        $fatal(1, "watchdog");
+    end
+
+endmodule
