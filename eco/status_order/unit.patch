diff -ruN a/tests/unit/status_order_unit_tb.sv b/tests/unit/status_order_unit_tb.sv
--- a/tests/unit/status_order_unit_tb.sv
+++ b/tests/unit/status_order_unit_tb.sv
@@ -0,0 +1,546 @@
+// STATUS reads in every hclk cycle around the end of MBIST and of a generation, at many phases of the two clocks.
+module status_order_unit_tb;
+
+    timeunit 1ns;
+    timeprecision 100fs;
+
+    // REGISTERS
+    localparam logic [15:0] ADDR_COMMAND     = 16'h0004;
+    localparam logic [15:0] ADDR_STATUS      = 16'h0008;
+    localparam logic [15:0] ADDR_BIST_FAIL   = 16'h0010;
+    localparam logic [15:0] ADDR_TILE_SIZE   = 16'h0040;
+    localparam logic [15:0] ADDR_INC_X       = 16'h0044;
+    localparam logic [15:0] ADDR_INC_Y       = 16'h0048;
+    localparam logic [15:0] ADDR_GRAIN_SEED  = 16'h0140;
+    localparam logic [15:0] ADDR_GRAIN_PARAM = 16'h0144;
+    localparam logic [15:0] ADDR_AR_COEFF    = 16'h0180;
+    localparam logic [15:0] ADDR_GAUSSIAN    = 16'h2000;
+
+    localparam logic [31:0] COMMIT_GRAIN = 32'h3;
+    localparam logic [31:0] BIST         = 32'h4;
+    localparam logic [31:0] CLEAR_EVENTS = 32'h1F;
+
+    // STATUS FIELDS
+    localparam int BIST_DONE      = 1;
+    localparam int GRAIN_DONE     = 2;
+    localparam int BIST_FAIL_ANY  = 9;
+    localparam int TEMPLATE_VALID = 10;
+    localparam logic [31:0] QUIET_BITS = ~32'h0000_0606;  // no pixels and no reset after the start
+
+    // LIMITS
+    localparam int TRIALS         = 10;
+    localparam int WAIT_LIMIT     = 2000;     // wait states of one transfer
+    localparam int READY_LIMIT    = 5000;     // clk cycles from reset release to pix_in_ready
+    localparam int GRAIN_LIMIT    = 100000;   // reads until GRAIN_DONE
+    localparam int BIST_LIMIT     = 40000;    // reads until BIST_DONE
+    localparam int PHASE_LIMIT    = 2000;     // idle cycles spent looking for the request phase
+    localparam int READS_AFTER    = 8;        // reads checked behind the first read that shows the event
+    localparam int PRINT_LIMIT    = 200;
+    localparam real RUN_LIMIT_NS  = 4.0e6;
+
+    // The test ends at a clk edge in the core and its events reach STATUS 3 to 5 hclk edges later. With a
+    // read in every cycle, only the last four reads before the first BIST_DONE read can sample STATUS after
+    // that clk edge, so only they may show TEMPLATE_VALID 0 or the new BIST_FAIL_ANY already. Earlier reads
+    // fall inside the test and must show the old values. A generation and GRAIN_DONE follow the same rule.
+    // A level that has changed in these reads must not change back.
+    localparam int WINDOW = 4;
+
+    // CLOCKS
+    // hclk starts off the 1 ps grid of the clk edges, so the two clocks never share an edge.
+    localparam real HCLK_HALF  = 1.013;
+    localparam real HCLK_START = 0.1373;
+
+    real  clk_period;
+    int   period_ps;
+    logic clk = 1'b0;
+    logic hclk = 1'b0;
+    real  clk_rise = 0.0;
+
+    always @(posedge clk) begin
+        clk_rise = $realtime;
+    end
+
+    // DUT
+    logic         rst_n = 1'b0;
+    logic         hresetn = 1'b0;
+    logic         pix_in_ready;
+    logic         pix_out_valid;
+    logic [119:0] pix_out_data;
+    logic         pix_out_sof;
+    logic         pix_out_eol;
+    logic         hsel = 1'b0;
+    logic [15:0]  haddr = '0;
+    logic [1:0]   htrans = 2'd0;
+    logic         hwrite = 1'b0;
+    logic [31:0]  hwdata = '0;
+    logic         hreadyout;
+    logic         hresp;
+    logic [31:0]  hrdata;
+    logic         irq;
+    logic [10:0]  scan_out;
+
+    delphos_tmo dut (
+        .clk           (clk),
+        .rst_n         (rst_n),
+        .hclk          (hclk),
+        .hresetn       (hresetn),
+        .pix_in_valid  (1'b0),
+        .pix_in_ready  (pix_in_ready),
+        .pix_in_data   (120'd0),
+        .pix_in_sof    (1'b0),
+        .pix_in_eol    (1'b0),
+        .pix_out_valid (pix_out_valid),
+        .pix_out_ready (1'b1),
+        .pix_out_data  (pix_out_data),
+        .pix_out_sof   (pix_out_sof),
+        .pix_out_eol   (pix_out_eol),
+        .hsel          (hsel),
+        .haddr         (haddr),
+        .htrans        (htrans),
+        .hwrite        (hwrite),
+        .hsize         (3'd2),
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
+    // RESULTS
+    int errors = 0;
+    int reads = 0;
+    int trial = 0;
+    int window_hits = 0;
+
+    function automatic void report(input string message);
+        errors++;
+        if (errors <= PRINT_LIMIT) begin
+            $display("ERROR trial %0d at %0d ps: %s", trial, period_ps, message);
+        end
+    endfunction
+
+    task automatic finish_run();
+        if (errors > PRINT_LIMIT) begin
+            $display("%0d more errors not printed", errors - PRINT_LIMIT);
+        end
+        $display("first BIST_DONE read still showed TEMPLATE_VALID 1 in %0d of %0d trials", window_hits, trial);
+        $display("checked %0d trials at %0d ps, %0d reads, %0d errors", trial, period_ps, reads, errors);
+        if (errors == 0) begin
+            $display("BENCH PASS");
+            $finish;
+        end
+        $display("BENCH FAIL");
+        $fatal(1, "%0d errors", errors);
+    endtask
+
+    task automatic abandon(input string message);
+        report(message);
+        finish_run();
+    endtask
+
+    initial begin
+        wait (period_ps > 0);
+        #(RUN_LIMIT_NS);
+        abandon($sformatf("run still going after %0.0f ns", RUN_LIMIT_NS));
+    end
+
+    // AHB MASTER
+    // One step a cycle: the master drives at the falling edge of hclk and samples at the rising edge that
+    // ends the step. Each transfer's data phase overlaps the address phase of the next step.
+    typedef struct {
+        bit          valid;
+        bit          write;
+        logic [15:0] address;
+        logic [31:0] wdata;
+        logic [31:0] rdata;
+    } transfer_t;
+
+    transfer_t in_data_phase = '{default: '0};
+
+    task automatic bus_step(input bit active, input bit write, input logic [15:0] address,
+                            input logic [31:0] wdata, output transfer_t done);
+        int waits;
+        @(negedge hclk);
+        hsel   = active;
+        htrans = active ? 2'd2 : 2'd0;
+        haddr  = address;
+        hwrite = write;
+        hwdata = in_data_phase.write ? in_data_phase.wdata : 32'd0;
+        waits = 0;
+        forever begin
+            @(posedge hclk);
+            if (hreadyout === 1'b1) begin
+                break;
+            end
+            waits++;
+            if (waits > WAIT_LIMIT) begin
+                abandon($sformatf("transfer to 0x%04h still waiting after %0d hclk cycles", in_data_phase.address,
+                                  WAIT_LIMIT));
+            end
+        end
+        done = in_data_phase;
+        done.rdata = hrdata;
+        if (done.valid && hresp !== 1'b0) begin
+            report($sformatf("%s of 0x%04h ended with hresp %b", done.write ? "write" : "read", done.address, hresp));
+        end
+        if (done.valid && !done.write) begin
+            reads++;
+        end
+        in_data_phase = '{valid: active, write: active && write, address: address, wdata: wdata, rdata: '0};
+    endtask
+
+    task automatic idle_step();
+        transfer_t done;
+        bus_step(1'b0, 1'b0, 16'd0, 32'd0, done);
+    endtask
+
+    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
+        transfer_t done;
+        bus_step(1'b1, 1'b1, address, data, done);
+        idle_step();
+    endtask
+
+    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
+        transfer_t done;
+        bus_step(1'b1, 1'b0, address, 32'd0, done);
+        bus_step(1'b0, 1'b0, 16'd0, 32'd0, done);
+        data = done.rdata;
+    endtask
+
+    // STATUS CHECKS
+    function automatic string status_text(input logic [31:0] value);
+        return $sformatf("0x%08h", value);
+    endfunction
+
+    function automatic void check_status(input string where, input logic [31:0] value, input bit bist_done,
+                                         input bit grain_done, input bit fail_any, input bit template_valid);
+        logic [31:0] expected;
+        expected = 32'd0;
+        expected[BIST_DONE] = bist_done;
+        expected[GRAIN_DONE] = grain_done;
+        expected[BIST_FAIL_ANY] = fail_any;
+        expected[TEMPLATE_VALID] = template_valid;
+        if (value !== expected) begin
+            report($sformatf("%s returned STATUS %s, expected %s", where, status_text(value), status_text(expected)));
+        end
+    endfunction
+
+    // One level of a poll: the old value up to the window, either value inside it with no return once changed,
+    // and the new value from the first read that shows the event on.
+    function automatic void check_level(input string where, input string name, input string event_name,
+                                        input logic [31:0] value, input int field, input int number,
+                                        input int first, input bit old_level, input bit new_level, inout bit changed);
+        if (number < first - WINDOW) begin
+            if (value[field] !== old_level) begin
+                report($sformatf("%s %0d returned STATUS %s, expected %s %0d this long before the first %s read",
+                                 where, number, status_text(value), name, old_level, event_name));
+            end
+        end else if (number < first) begin
+            if (changed && value[field] !== new_level) begin
+                report($sformatf("%s %0d returned STATUS %s, expected %s %0d as in an earlier read",
+                                 where, number, status_text(value), name, new_level));
+            end
+            if (value[field] === new_level) begin
+                changed = 1'b1;
+            end
+        end else if (value[field] !== new_level) begin
+            report($sformatf("%s %0d returned STATUS %s, expected %s %0d %s", where, number, status_text(value),
+                             name, new_level, number == first ? $sformatf("in the first read that shows %s", event_name)
+                                                          : $sformatf("in every read after the first %s read", event_name)));
+        end
+    endfunction
+
+    // Reads STATUS in every hclk cycle until `event_field` is set, then READS_AFTER more reads, and checks
+    // every read. The first step ends the data phase of the command write before it.
+    task automatic poll_status(input string where, input int event_field, input string event_name, input int limit,
+                               input bit valid_before, input bit valid_after, input bit fail_before,
+                               input bit fail_after, output int first, output int early_valid, output int early_fail);
+        logic [31:0] value [$];
+        transfer_t   done;
+        int          presented;
+        bit          more;
+        bit          valid_changed;
+        bit          fail_changed;
+        int          other_field;
+
+        first = 0;
+        presented = 0;
+        forever begin
+            more = first == 0 || presented < first + READS_AFTER;
+            bus_step(more, 1'b0, ADDR_STATUS, 32'd0, done);
+            presented += int'(more);
+            if (done.valid && !done.write && done.address == ADDR_STATUS) begin
+                value.push_back(done.rdata);
+                if (first == 0 && done.rdata[event_field] === 1'b1) begin
+                    first = value.size();
+                end
+            end
+            if (first != 0 && value.size() >= first + READS_AFTER) begin
+                break;
+            end
+            if (first == 0 && value.size() >= limit) begin
+                abandon($sformatf("%s %0d returned STATUS %s, and no read in %0d showed %s", where, value.size(),
+                                  status_text(value[$]), limit, event_name));
+            end
+        end
+
+        other_field = event_field == BIST_DONE ? GRAIN_DONE : BIST_DONE;
+        valid_changed = 1'b0;
+        fail_changed = 1'b0;
+        early_valid = 0;
+        early_fail = 0;
+        for (int number = 1; number <= value.size(); number++) begin
+            logic [31:0] seen;
+            seen = value[number - 1];
+            if ($isunknown(seen) || (seen & QUIET_BITS) != 0 || seen[other_field] !== 1'b0) begin
+                report($sformatf("%s %0d returned STATUS %s, expected only bits %0d, %0d and %0d", where, number,
+                                 status_text(seen), event_field, BIST_FAIL_ANY, TEMPLATE_VALID));
+                continue;
+            end
+            if (number >= first && seen[event_field] !== 1'b1) begin
+                report($sformatf("%s %0d returned STATUS %s, expected %s to stay set", where, number,
+                                 status_text(seen), event_name));
+            end
+            check_level(where, "TEMPLATE_VALID", event_name, seen, TEMPLATE_VALID, number, first, valid_before,
+                        valid_after, valid_changed);
+            check_level(where, "BIST_FAIL_ANY", event_name, seen, BIST_FAIL_ANY, number, first, fail_before,
+                        fail_after, fail_changed);
+            if (number < first && number >= first - WINDOW) begin
+                early_valid += int'(seen[TEMPLATE_VALID] === valid_after && valid_after !== valid_before);
+                early_fail += int'(seen[BIST_FAIL_ANY] === fail_after && fail_after !== fail_before);
+            end
+        end
+        if (event_field == BIST_DONE && value[first - 1][TEMPLATE_VALID] === 1'b1) begin
+            window_hits++;
+        end
+    endtask
+
+    // GAUSSIAN TABLE
+    function automatic logic [31:0] gaussian_entry(input int index);
+        return {20'd0, 12'((index * 733 + 91) % 1024 - 512)};
+    endfunction
+
+    task automatic load_table();
+        transfer_t done;
+        for (int index = 0; index < 2048; index++) begin
+            bus_step(1'b1, 1'b1, ADDR_GAUSSIAN + 16'(4 * index), gaussian_entry(index), done);
+        end
+        idle_step();
+    endtask
+
+    // MEMORY FAULTS
+    // A macro is named by the block that holds it and the end of its name there, in the bit order of BIST_FAIL.
+    function automatic string macro_owner(input int number);
+        if (number < 3) begin
+            return "u_frame_store";
+        end else if (number < 5) begin
+            return "u_histogram";
+        end else if (number < 11) begin
+            return "u_grain";
+        end
+        return $sformatf("u_lane%0d", (number - 11) / 4);
+    endfunction
+
+    function automatic string macro_tail(input int number);
+        if (number < 3) begin
+            return $sformatf("macro[%0d].u_sram.u_macro", number);
+        end else if (number < 5) begin
+            return $sformatf("bank[%0d].u_regfile.u_macro", number - 3);
+        end else if (number < 7) begin
+            return $sformatf("gauss_bank[%0d].u_ram.u_macro", number - 5);
+        end else if (number < 11) begin
+            return $sformatf("template_bank[%0d].u_ram.u_macro", number - 7);
+        end
+        return $sformatf("gen_bank[%0d].u_sram.u_macro", (number - 11) % 4);
+    endfunction
+
+    // Word and bit lie inside the smallest macro (128 words of 34 bits).
+    function automatic void plant_fault(input int macro, input int word, input int bit_index, input bit value);
+        sram_fault_pkg::owner[0] = macro_owner(macro);
+        sram_fault_pkg::tail[0] = macro_tail(macro);
+        sram_fault_pkg::address[0] = word;
+        sram_fault_pkg::bit_index[0] = bit_index;
+        sram_fault_pkg::stuck_value[0] = value;
+        sram_fault_pkg::count = 1;
+        sram_fault_pkg::enable = 1'b1;
+        $display("trial %0d: bit %0d of word %0d stuck at %0d in %s %s", trial, bit_index, word, value,
+                 macro_owner(macro), macro_tail(macro));
+    endfunction
+
+    function automatic void remove_faults();
+        sram_fault_pkg::count = 0;
+        sram_fault_pkg::enable = 1'b0;
+    endfunction
+
+    // Trial 5 fails in a frame store macro, trial 6 in a lane bank after it, and trial 7 passes behind them.
+    function automatic int faulty_macro(input int number);
+        case (number)
+            5:       return 2;
+            6:       return 20;
+            default: return -1;
+        endcase
+    endfunction
+
+    // REQUEST PHASE
+    // The test ends a fixed number of clk cycles after the clk edge that takes the request, so the distance
+    // from the last clk rising edge to the request's hclk edge sets the phase at which the end meets hclk.
+    // The request waits in idle cycles until that distance is near its target, and the targets cover one
+    // clk period in an interleaved order.
+    function automatic real phase_target(input int number);
+        return clk_period * (real'(((number - 1) * 3) % TRIALS) + 0.5) / real'(TRIALS);
+    endfunction
+
+    task automatic wait_for_phase(input real target, output real phase, output int idle_cycles);
+        real tolerance;
+        real distance;
+        tolerance = clk_period / real'(4 * TRIALS);
+        idle_cycles = 0;
+        forever begin
+            // phase of the rising edge that would end the request's address phase
+            phase = $realtime - clk_rise + 2.0 * HCLK_HALF;
+            while (phase >= clk_period) begin
+                phase -= clk_period;
+            end
+            distance = phase > target ? phase - target : target - phase;
+            if (distance > clk_period / 2.0) begin
+                distance = clk_period - distance;
+            end
+            if (distance <= tolerance) begin
+                break;
+            end
+            idle_step();
+            idle_cycles++;
+            if (idle_cycles > PHASE_LIMIT) begin
+                abandon($sformatf("no request phase within %0.3f ns of %0.3f ns in %0d cycles", tolerance, target,
+                                  PHASE_LIMIT));
+            end
+        end
+    endtask
+
+    // TRIAL
+    bit          fail_any = 1'b0;      // BIST_FAIL_ANY of the last completed test
+    logic [31:0] fail_mask = '0;
+
+    task automatic run_trial();
+        logic [31:0] value;
+        logic [31:0] expected_mask;
+        int          first;
+        int          early_valid;
+        int          early_fail;
+        int          grain_first;
+        int          grain_early;
+        int          unused;
+        int          idle_cycles;
+        real         phase;
+        real         target;
+        int          macro;
+        transfer_t   done;
+
+        // table and settings
+        load_table();
+        read_register(ADDR_STATUS, value);
+        check_status("STATUS read after the table load", value, 1'b0, 1'b0, fail_any, 1'b0);
+        write_register(ADDR_TILE_SIZE, {6'd0, 10'd2, 6'd0, 10'd8});
+        write_register(ADDR_INC_X, 32'h0004_0000);
+        write_register(ADDR_INC_Y, 32'h0010_0000);
+        write_register(ADDR_GRAIN_SEED, 32'h1234 + 32'(trial * 32'h0101));
+        write_register(ADDR_GRAIN_PARAM, {22'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'(trial)});
+        for (int index = 0; index < 24; index++) begin
+            write_register(ADDR_AR_COEFF + 16'(4 * index), {24'd0, 8'((index * 5 + trial) % 16 - 8)});
+        end
+
+        // generation
+        bus_step(1'b1, 1'b1, ADDR_COMMAND, COMMIT_GRAIN, done);
+        poll_status("generation read", GRAIN_DONE, "GRAIN_DONE", GRAIN_LIMIT, 1'b0, 1'b1, fail_any, fail_any,
+                    grain_first, grain_early, unused);
+
+        // The read behind the clear returns the cleared value.
+        bus_step(1'b1, 1'b1, ADDR_STATUS, CLEAR_EVENTS, done);
+        bus_step(1'b1, 1'b0, ADDR_STATUS, 32'd0, done);
+        bus_step(1'b0, 1'b0, 16'd0, 32'd0, done);
+        check_status("STATUS read behind the clear after the generation", done.rdata, 1'b0, 1'b0, fail_any, 1'b1);
+        read_register(ADDR_BIST_FAIL, value);
+        if (value !== fail_mask) begin
+            report($sformatf("BIST_FAIL read before the test returned 0x%08h, expected 0x%08h", value, fail_mask));
+        end
+
+        // test
+        macro = faulty_macro(trial);
+        expected_mask = 32'd0;
+        if (macro >= 0) begin
+            plant_fault(macro, 77 - 3 * trial, 13 + trial, trial[0]);
+            expected_mask[macro] = 1'b1;
+        end
+        target = phase_target(trial);
+        wait_for_phase(target, phase, idle_cycles);
+        bus_step(1'b1, 1'b1, ADDR_COMMAND, BIST, done);
+        poll_status("MBIST read", BIST_DONE, "BIST_DONE", BIST_LIMIT, 1'b1, 1'b0, fail_any, expected_mask != 0,
+                    first, early_valid, early_fail);
+        read_register(ADDR_BIST_FAIL, value);
+        if (value !== expected_mask) begin
+            report($sformatf("BIST_FAIL read after the test returned 0x%08h, expected 0x%08h", value, expected_mask));
+        end
+        remove_faults();
+        fail_any = expected_mask != 0;
+        fail_mask = expected_mask;
+        $display("trial %0d at %0d ps: GRAIN_DONE in read %0d with TEMPLATE_VALID 1 in %0d reads before it; request %0.3f ns behind a clk edge after %0d idle cycles, BIST_DONE in read %0d with TEMPLATE_VALID 0 in %0d and the new BIST_FAIL_ANY in %0d reads before it, BIST_FAIL 0x%08h",
+                 trial, period_ps, grain_first, grain_early, phase, idle_cycles, first, early_valid, early_fail, value);
+
+        bus_step(1'b1, 1'b1, ADDR_STATUS, CLEAR_EVENTS, done);
+        bus_step(1'b1, 1'b0, ADDR_STATUS, 32'd0, done);
+        bus_step(1'b0, 1'b0, 16'd0, 32'd0, done);
+        check_status("STATUS read behind the clear after the test", done.rdata, 1'b0, 1'b0, fail_any, 1'b0);
+    endtask
+
+    // SEQUENCE
+    initial begin
+        logic [31:0] value;
+        int          cycles;
+
+        if (!$value$plusargs("period_ns=%f", clk_period)) begin
+            clk_period = 1.0;
+        end
+        period_ps = int'(clk_period * 1000.0);
+        fork
+            forever begin
+                #(clk_period / 2.0);
+                clk = ~clk;
+            end
+            begin
+                #(HCLK_START);
+                forever begin
+                    hclk = ~hclk;
+                    #(HCLK_HALF);
+                end
+            end
+        join_none
+
+        // power-on reset
+        repeat (8) @(negedge hclk);
+        hresetn = 1'b1;
+        repeat (16) @(negedge clk);
+        rst_n = 1'b1;
+        cycles = 0;
+        while (pix_in_ready !== 1'b1) begin
+            @(negedge clk);
+            cycles++;
+            if (cycles > READY_LIMIT) begin
+                abandon($sformatf("pix_in_ready still low %0d clk cycles after the reset", READY_LIMIT));
+            end
+        end
+        read_register(ADDR_STATUS, value);
+        check_status("STATUS read after the reset", value, 1'b0, 1'b0, 1'b0, 1'b0);
+
+        for (trial = 1; trial <= TRIALS; trial++) begin
+            run_trial();
+        end
+        trial = TRIALS;
+        finish_run();
+    end
+
+endmodule
