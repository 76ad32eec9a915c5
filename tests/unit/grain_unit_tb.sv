module grain_unit_tb;

    localparam int ROWS        = 73;
    localparam int COLUMNS     = 82;
    localparam int SAMPLES     = ROWS * COLUMNS;
    localparam int LINE_BEATS  = 48;       // six block columns
    localparam int FRAME_LINES = 40;       // two block rows
    localparam int WATCHDOG    = 250000;
    localparam int CYCLE_LIMIT = 40000;    // generation bound of the specification

    typedef struct packed {
        logic        valid;
        logic        sof;
        logic [12:0] x0;
        logic [12:0] line;
        logic        on;                   // the frame is expected to carry grain
        logic        which;                // template case of the frame
    } beat_t;

    // TEST DATA
    logic [11:0] gauss_table [2048];
    logic [15:0] params [128];             // 32 words a command case
    logic [9:0]  template0 [SAMPLES];
    logic [9:0]  template1 [SAMPLES];
    logic [9:0]  template2 [SAMPLES];
    logic [9:0]  template3 [SAMPLES];
    logic [7:0]  offsets0 [32];
    logic [7:0]  offsets1 [32];
    string       cases;

    // DESIGN
    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             advance = 1'b1;
    logic             cmd_valid = 1'b0;
    logic [15:0]      cmd_seed = '0;
    logic [1:0]       cmd_lag = '0;
    logic [1:0]       cmd_ar_shift = '0;
    logic [1:0]       cmd_scale_shift = '0;
    logic [23:0][7:0] cmd_coeff = '0;
    logic             cmd_busy;
    logic             frame_end;
    logic             frame_idle;
    logic             generating;
    logic             template_valid;
    logic [15:0]      template_seed;
    logic             gen_done;
    logic             invalidate = 1'b0;
    logic             gauss_req = 1'b0;
    logic             gauss_write = 1'b0;
    logic [10:0]      gauss_index = '0;
    logic [11:0]      gauss_wdata = '0;
    logic             gauss_ack;
    logic [11:0]      gauss_rdata;
    logic             unit_fetch_ce;
    logic [9:0]       unit_fetch_word;
    logic [1:0][63:0] fetch_data;
    logic             bist_sel = 1'b0;
    logic             bist_ce = 1'b0;
    logic             bist_we = 1'b0;
    logic [7:0]       bist_addr = '0;
    logic             bist_wbit = 1'b0;
    logic [1:0][63:0] gauss_bist_rdata;
    logic [3:0][63:0] tmpl_bist_rdata;
    logic             grain_apply = 1'b0;
    logic             fetch_ce;
    logic [9:0]       fetch_word;
    logic [3:0][9:0]  grain;

    logic             direct_mode = 1'b0;
    logic             direct_ce = 1'b0;
    logic [9:0]       direct_word = '0;

    always #0.5 clk = ~clk;

    assign unit_fetch_ce   = direct_mode ? direct_ce : fetch_ce;
    assign unit_fetch_word = direct_mode ? direct_word : fetch_word;

    grain_unit u_unit (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .advance          (advance),
        .cmd_valid        (cmd_valid),
        .cmd_seed         (cmd_seed),
        .cmd_lag          (cmd_lag),
        .cmd_ar_shift     (cmd_ar_shift),
        .cmd_scale_shift  (cmd_scale_shift),
        .cmd_coeff        (cmd_coeff),
        .cmd_busy         (cmd_busy),
        .frame_end        (frame_end),
        .frame_idle       (frame_idle),
        .generating       (generating),
        .template_valid   (template_valid),
        .template_seed    (template_seed),
        .gen_done         (gen_done),
        .invalidate       (invalidate),
        .gauss_req        (gauss_req),
        .gauss_write      (gauss_write),
        .gauss_index      (gauss_index),
        .gauss_wdata      (gauss_wdata),
        .gauss_ack        (gauss_ack),
        .gauss_rdata      (gauss_rdata),
        .fetch_ce         (unit_fetch_ce),
        .fetch_word       (unit_fetch_word),
        .fetch_data       (fetch_data),
        .bist_sel         (bist_sel),
        .bist_ce          (bist_ce),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_wbit        (bist_wbit),
        .gauss_bist_rdata (gauss_bist_rdata),
        .tmpl_bist_rdata  (tmpl_bist_rdata)
    );

    beat_t spine_beat;

    grain_fetch u_fetch (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .advance        (advance),
        .beat_valid     (spine_beat.valid),
        .beat_sof       (spine_beat.sof),
        .beat_x0        (spine_beat.x0),
        .beat_line      (spine_beat.line),
        .grain_apply    (grain_apply),
        .template_valid (template_valid),
        .template_seed  (template_seed),
        .fetch_ce       (fetch_ce),
        .fetch_word     (fetch_word),
        .fetch_data     (fetch_data),
        .grain          (grain)
    );

    // BOOKKEEPING
    int errors = 0;
    int cycle = 0;
    int done_count = 0;
    int done_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (gen_done) begin
            done_count <= done_count + 1;
            done_cycle <= cycle;
        end
        if (cycle > WATCHDOG) begin
            $fatal(1, "watchdog at cycle %0d", cycle);
        end
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $error("%s", message);
        end
    endtask

    function automatic logic [9:0] template_sample(input int which, input int index);
        case (which)
            0:       return template0[index];
            1:       return template1[index];
            2:       return template2[index];
            default: return template3[index];
        endcase
    endfunction

    function automatic logic [7:0] block_random(input logic which, input int index);
        return which ? offsets1[index] : offsets0[index];
    endfunction

    // Expected grain of a beat from the reference offsets and template.
    function automatic logic [3:0][9:0] expected_of(input beat_t beat);
        logic [3:0][9:0] value;
        int x;
        int l;
        int random;
        int ox;
        int oy;
        value = '0;
        if (beat.valid && beat.on) begin
            for (int k = 0; k < 4; k++) begin
                x = int'(beat.x0) + k;
                l = int'(beat.line);
                random = int'(block_random(beat.which, (l >> 5) * 8 + (x >> 5)));
                ox = 9 + 2 * (random >> 4);
                oy = 9 + 2 * (random & 15);
                value[k] = template_sample(int'(beat.which), (oy + (l & 31)) * COLUMNS + ox + (x & 31));
            end
        end
        return value;
    endfunction

    // SPINE MODEL
    // Two advance-enabled input stages ahead of the distribution register, as in the top, with
    // random bubbles and stalls. frame_end pulses in the cycle the last beat is accepted.
    logic  stall_enable = 1'b0;
    int    long_stall = 0;
    logic  offer_valid = 1'b0;
    logic  frame_go = 1'b0;
    logic  next_on = 1'b0;
    logic  next_which = 1'b0;
    logic  source_active = 1'b0;
    logic  source_on = 1'b0;
    logic  source_which = 1'b0;
    int    source_line = 0;
    int    source_beat = 0;
    logic  source_sof;
    logic  source_last;
    beat_t stage0 = '0;
    beat_t stage1 = '0;
    logic [3:0][9:0] expected [3];
    int    filled = 0;

    assign source_sof  = (source_line == 0) && (source_beat == 0);
    assign source_last = (source_line == FRAME_LINES - 1) && (source_beat == LINE_BEATS - 1);
    assign frame_end   = offer_valid && source_last && advance;

    initial begin
        spine_beat = '0;
        frame_idle = 1'b1;
        for (int i = 0; i < 3; i++) begin
            expected[i] = '0;
        end
    end

    always @(negedge clk) begin
        if (long_stall > 0) begin
            advance = 1'b0;
            long_stall--;
        end else if (stall_enable && $urandom_range(0, 99) < 2) begin
            advance = 1'b0;
            long_stall = $urandom_range(10, 40);
        end else begin
            advance = !stall_enable || ($urandom_range(0, 99) >= 25);
        end
        offer_valid = source_active && ($urandom_range(0, 99) >= 10) && !(source_sof && generating);
    end

    always @(posedge clk) begin
        if (frame_go) begin
            source_active <= 1'b1;
            source_line   <= 0;
            source_beat   <= 0;
            source_on     <= next_on;
            source_which  <= next_which;
        end
        if (advance) begin
            if (offer_valid) begin
                stage0 <= '{valid: 1'b1, sof: source_sof, x0: 13'(4 * source_beat), line: 13'(source_line),
                            on: source_on, which: source_which};
                if (source_sof) begin
                    frame_idle <= 1'b0;
                end
                if (source_last) begin
                    source_active <= 1'b0;
                    frame_idle    <= 1'b1;
                end else if (source_beat == LINE_BEATS - 1) begin
                    source_beat <= 0;
                    source_line <= source_line + 1;
                end else begin
                    source_beat <= source_beat + 1;
                end
            end else begin
                stage0 <= '0;
            end
        end

        if (advance) begin
            stage1      <= stage0;
            spine_beat        <= stage1;
            expected[0] <= expected_of(spine_beat);
            expected[1] <= expected[0];
            expected[2] <= expected[1];
            if (filled < 3) begin
                filled <= filled + 1;
            end
        end
    end

    int compared = 0;                      // cycles that compared a nonzero grain

    always @(negedge clk) begin
        if (rst_n && filled == 3 && !direct_mode) begin
            if (grain !== expected[2]) begin
                fail($sformatf("grain %h, expected %h at cycle %0d", grain, expected[2], cycle));
            end else if (expected[2] != '0) begin
                compared++;
            end
        end
    end

    // TASKS
    task automatic gauss_access(input logic write, input int index, input logic [11:0] value,
                                output logic [11:0] data);
        int wait_cycles;
        @(negedge clk);
        gauss_req   = 1'b1;
        gauss_write = write;
        gauss_index = 11'(index);
        gauss_wdata = value;
        @(negedge clk);
        gauss_req = 1'b0;
        wait_cycles = 0;
        while (!gauss_ack) begin
            @(negedge clk);
            wait_cycles++;
            if (wait_cycles > 200) begin
                $fatal(1, "no Gaussian acknowledge for entry %0d", index);
            end
        end
        data = gauss_rdata;
    endtask

    task automatic issue_command(input int number, output int issued);
        @(negedge clk);
        while (generating) begin
            @(negedge clk);
        end
        cmd_valid       = 1'b1;
        cmd_seed        = params[32 * number];
        cmd_lag         = params[32 * number + 1][1:0];
        cmd_ar_shift    = params[32 * number + 2][1:0];
        cmd_scale_shift = params[32 * number + 3][1:0];
        for (int i = 0; i < 24; i++) begin
            cmd_coeff[i] = params[32 * number + 4 + i][7:0];
        end
        issued = cycle;
        @(negedge clk);
        cmd_valid = 1'b0;
    endtask

    task automatic wait_done(input int previous);
        while (done_count == previous) begin
            @(negedge clk);
        end
    endtask

    // Reads every template word through the fetch port and compares all samples.
    task automatic check_template(input int which);
        int mismatches;
        int word;
        int y;
        int x;
        mismatches = 0;
        direct_mode = 1'b1;
        for (int pair = 0; pair < 511; pair++) begin
            @(negedge clk);
            direct_ce   = 1'b1;
            direct_word = 10'(2 * pair);
            @(negedge clk);
            direct_ce = 1'b0;
            for (int half = 0; half < 2; half++) begin
                word = 2 * pair + half;
                y = word / 14;
                for (int f = 0; f < 6; f++) begin
                    x = 6 * (word % 14) + f;
                    if (x < COLUMNS && fetch_data[half][10 * f +: 10] !== template_sample(which, y * COLUMNS + x)) begin
                        mismatches++;
                        if (mismatches <= 5) begin
                            fail($sformatf("template %0d sample (%0d, %0d) is %h, expected %h", which, y, x,
                                           fetch_data[half][10 * f +: 10], template_sample(which, y * COLUMNS + x)));
                        end
                    end
                end
            end
        end
        direct_mode = 1'b0;
        if (mismatches != 0) begin
            fail($sformatf("template %0d: %0d of %0d samples differ", which, mismatches, SAMPLES));
        end else begin
            $display("template %0d: all %0d samples match", which, SAMPLES);
        end
    endtask

    task automatic run_frame(input logic apply, input logic on, input logic which);
        @(negedge clk);
        grain_apply = apply;
        next_on     = on;
        next_which  = which;
        frame_go    = 1'b1;
        @(negedge clk);
        frame_go = 1'b0;
        while (source_active) begin
            @(negedge clk);
        end
    endtask

    task automatic drain_spine();
        repeat (20) begin
            @(negedge clk);
        end
        stall_enable = 1'b0;
        while (long_stall > 0) begin
            @(negedge clk);
        end
        repeat (8) begin
            @(negedge clk);
        end
    endtask

    // SEQUENCE
    logic [11:0] data;
    int          issued;
    int          cycles;
    int          previous;
    int          spare;
    int          frame_end_cycle;

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "build/grain_rtl/cases";
        end
        $readmemh({cases, "/gauss.hex"}, gauss_table);
        $readmemh({cases, "/params.hex"}, params);
        $readmemh({cases, "/template0.hex"}, template0);
        $readmemh({cases, "/template1.hex"}, template1);
        $readmemh({cases, "/template2.hex"}, template2);
        $readmemh({cases, "/template3.hex"}, template3);
        $readmemh({cases, "/offsets0.hex"}, offsets0);
        $readmemh({cases, "/offsets1.hex"}, offsets1);

        repeat (4) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        if (template_valid !== 1'b0 || generating !== 1'b0 || cmd_busy !== 1'b0) begin
            fail("grain unit not idle after reset");
        end

        // Table load and read-back
        for (int i = 0; i < 2048; i++) begin
            gauss_access(1'b1, i, gauss_table[i], data);
        end
        for (int i = 0; i < 64; i++) begin
            spare = $urandom_range(0, 2047);
            gauss_access(1'b0, spare, 12'd0, data);
            if (data !== gauss_table[spare]) begin
                fail($sformatf("Gaussian entry %0d reads %h, expected %h", spare, data, gauss_table[spare]));
            end
        end

        // Lag 3 with no frame in progress
        previous = done_count;
        issue_command(0, issued);
        wait_done(previous);
        cycles = done_cycle - issued;
        $display("generation cycles, lag 3: %0d", cycles);
        if (cycles > CYCLE_LIMIT) begin
            fail($sformatf("lag-3 generation took %0d cycles", cycles));
        end
        @(negedge clk);
        if (!template_valid || template_seed !== params[0] || generating || cmd_busy) begin
            fail("state after the lag-3 generation");
        end
        check_template(0);

        // Lags 1 and 2
        for (int number = 2; number < 4; number++) begin
            previous = done_count;
            issue_command(number, issued);
            wait_done(previous);
            $display("generation cycles, lag %0d: %0d", params[32 * number + 1], done_cycle - issued);
            check_template(number);
        end

        // Lag 3 again, for the frames below
        previous = done_count;
        issue_command(0, issued);
        wait_done(previous);

        // Frame with grain from the lag-3 template. A lag-1 command is given during it and then
        // replaced by the lag-0 command, which runs at the end of the frame.
        stall_enable = 1'b1;
        fork
            run_frame(1'b1, 1'b1, 1'b0);
            begin
                repeat (300) begin
                    @(negedge clk);
                end
                issue_command(2, issued);
                repeat (300) begin
                    @(negedge clk);
                end
                previous = done_count;
                issue_command(1, issued);
                repeat (4) begin
                    @(negedge clk);
                end
                if (!cmd_busy || generating) begin
                    fail("command not pending during the frame");
                end
            end
        join
        frame_end_cycle = cycle;

        // Table write and read-back while the lag-0 generation runs
        while (!generating) begin
            @(negedge clk);
        end
        repeat (100) begin
            @(negedge clk);
        end
        spare = int'(params[32 + 28]);
        gauss_access(1'b1, spare, params[32 + 29][11:0], data);
        gauss_access(1'b0, spare, 12'd0, data);
        if (data !== params[32 + 29][11:0]) begin
            fail($sformatf("entry %0d written during generation reads %h", spare, data));
        end
        for (int k = 0; k < 4; k++) begin
            if ((spare & 3) != k) begin
                gauss_access(1'b0, (spare & ~3) + k, 12'd0, data);
                if (data !== gauss_table[(spare & ~3) + k]) begin
                    fail($sformatf("entry %0d beside the written one reads %h", (spare & ~3) + k, data));
                end
            end
        end
        if (!generating) begin
            fail("table accesses did not overlap the generation");
        end
        gauss_table[spare] = params[32 + 29][11:0];
        wait_done(previous);
        $display("generation cycles, lag 0: %0d after frame_end", done_cycle - frame_end_cycle);
        drain_spine();
        if (template_seed !== params[32]) begin
            fail("template seed after the lag-0 generation");
        end
        check_template(1);

        // Frame from the lag-0 template, then one without grain
        stall_enable = 1'b1;
        run_frame(1'b1, 1'b1, 1'b1);
        run_frame(1'b0, 1'b0, 1'b1);
        drain_spine();

        // MBIST on all six macros, with a table read held until it ends
        @(negedge clk);
        bist_sel = 1'b1;
        fork
            begin
                gauss_access(1'b0, 5, 12'd0, data);
                if (bist_sel) begin
                    fail("Gaussian access completed during MBIST");
                end
                if (data !== gauss_table[5]) begin
                    fail($sformatf("entry 5 after MBIST reads %h", data));
                end
            end
            begin
                for (int pass = 0; pass < 2; pass++) begin
                    @(negedge clk);
                    bist_ce   = 1'b1;
                    bist_we   = 1'b1;
                    bist_addr = 8'd9;
                    bist_wbit = (pass == 0);
                    @(negedge clk);
                    bist_we = 1'b0;
                    @(negedge clk);
                    bist_ce = 1'b0;
                    if (gauss_bist_rdata !== {2{ {64{pass == 0}} }} || tmpl_bist_rdata !== {4{ {64{pass == 0}} }}) begin
                        fail($sformatf("MBIST read-back of pass %0d", pass));
                    end
                end
                repeat (10) begin
                    @(negedge clk);
                end
                bist_sel = 1'b0;
            end
        join
        @(negedge clk);
        invalidate = 1'b1;
        @(negedge clk);
        invalidate = 1'b0;
        if (template_valid) begin
            fail("template still valid after invalidate");
        end

        // A generation cancelled by invalidate, and one stopped by a core reset
        previous = done_count;
        issue_command(0, issued);
        repeat (2000) begin
            @(negedge clk);
        end
        invalidate = 1'b1;
        @(negedge clk);
        invalidate = 1'b0;
        if (generating || cmd_busy || template_valid) begin
            fail("generation not cancelled by invalidate");
        end
        issue_command(0, issued);
        repeat (8000) begin
            @(negedge clk);
        end
        rst_n = 1'b0;
        repeat (3) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        if (generating || cmd_busy || template_valid) begin
            fail("generation not stopped by reset");
        end
        repeat (30000) begin
            @(negedge clk);
        end
        if (done_count != previous || template_valid) begin
            fail("a cancelled generation completed");
        end

        // Frame with GRAIN_APPLY set and no valid template
        stall_enable = 1'b1;
        run_frame(1'b1, 1'b0, 1'b0);
        drain_spine();

        if (compared < 3000) begin
            fail($sformatf("only %0d cycles compared a nonzero grain", compared));
        end
        $display("cycles comparing nonzero grain: %0d of %0d", compared, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
