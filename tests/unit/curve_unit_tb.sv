// Unit testbench of the histogram engine, curve builder and frame store against the specification's formulas.
`timescale 1ns/1ps

module curve_unit_tb;

    // CLOCK AND DUT
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    logic             sample_valid = 1'b0;
    logic [9:0]       sample_y = '0;
    logic [3:0]       sample_col = '0;
    logic [3:0]       sample_row = '0;
    logic             row_done = 1'b0;
    logic [9:0]       tile_w = 10'd8;
    logic [9:0]       tile_h = 10'd2;
    logic [15:0]      clip_limit = 16'hFFFF;
    logic             abort_row = 1'b0;
    logic             clear_all = 1'b0;
    logic             clear_busy;
    logic             build_busy;

    logic             build_valid;
    logic [3:0]       build_row;
    logic [3:0]       build_col;
    logic [4:0]       build_segment;
    logic [33:0]      build_word;
    logic             build_ready;

    logic             hist_bist_sel = 1'b0;
    logic             hist_bist_ce = 1'b0;
    logic             hist_bist_we = 1'b0;
    logic [6:0]       hist_bist_addr = '0;
    logic             hist_bist_wbit = 1'b0;
    logic [1:0][63:0] hist_bist_rdata;

    logic             load_read = 1'b0;
    logic [3:0]       load_row = '0;
    logic [7:0]       load_addr = '0;
    logic [33:0]      load_even;
    logic [33:0]      load_odd;

    logic             store_bist_sel = 1'b0;
    logic             store_bist_ce = 1'b0;
    logic             store_bist_we = 1'b0;
    logic [10:0]      store_bist_addr = '0;
    logic             store_bist_wbit = 1'b0;
    logic [2:0][38:0] store_bist_rdata;

    histogram_engine u_engine (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .sample_valid  (sample_valid),
        .sample_y      (sample_y),
        .sample_col    (sample_col),
        .sample_row    (sample_row),
        .row_done      (row_done),
        .tile_w        (tile_w),
        .tile_h        (tile_h),
        .clip_limit    (clip_limit),
        .abort         (abort_row),
        .clear_all     (clear_all),
        .clear_busy    (clear_busy),
        .build_busy    (build_busy),
        .build_valid   (build_valid),
        .build_row     (build_row),
        .build_col     (build_col),
        .build_segment (build_segment),
        .build_word    (build_word),
        .build_ready   (build_ready),
        .bist_sel      (hist_bist_sel),
        .bist_ce       (hist_bist_ce),
        .bist_we       (hist_bist_we),
        .bist_addr     (hist_bist_addr),
        .bist_wbit     (hist_bist_wbit),
        .bist_rdata    (hist_bist_rdata)
    );

    frame_store u_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .load_read     (load_read),
        .load_row      (load_row),
        .load_addr     (load_addr),
        .load_even     (load_even),
        .load_odd      (load_odd),
        .build_valid   (build_valid),
        .build_row     (build_row),
        .build_col     (build_col),
        .build_segment (build_segment),
        .build_word    (build_word),
        .build_ready   (build_ready),
        .bist_sel      (store_bist_sel),
        .bist_ce       (store_bist_ce),
        .bist_we       (store_bist_we),
        .bist_addr     (store_bist_addr),
        .bist_wbit     (store_bist_wbit),
        .bist_rdata    (store_bist_rdata)
    );

    // BOOKKEEPING
    int unsigned errors = 0;
    bit          verbose = 1'b0;
    longint      cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endtask

    // REFERENCE MODEL
    // Bins and sums as the specification gives them, with the 28-bit sum saturating.
    int unsigned model_count [2][16][32];
    longint      model_sum   [2][16];
    logic [33:0] expected    [9][16][32];      // frame store image
    bit          known       [9];              // expected[row] holds what the store holds
    logic [33:0] pending     [9][16][32];      // words of a build in progress
    bit          written     [9][16][32];
    int          outstanding [9];
    longint      build_start [9];
    longint      build_cycles_max = 0;
    longint      build_cycles_last = 0;
    longint      small_frame_cycles = 0;
    int          builds_done = 0;

    function automatic logic [33:0] segment_word(input int unsigned mean, input int unsigned slope,
                                                 input int unsigned level);
        return {mean[9:0], slope[11:0], level[11:0]};
    endfunction

    task automatic model_tile(input int bank, input int col, input int clip, input int width,
                              input int height, output logic [33:0] words [32]);
        longint excess = 0;
        longint total = 0;
        longint share;
        longint cdf [33];
        longint level [33];
        longint clipped [32];
        longint mean;
        longint divisor;

        for (int s = 0; s < 32; s++) begin
            longint count = model_count[bank][col][s];
            if (count > clip) begin
                excess += count - clip;
            end
            clipped[s] = count < clip ? count : clip;
        end
        share = excess >> 5;
        cdf[0] = 0;
        for (int s = 0; s < 32; s++) begin
            cdf[s+1] = cdf[s] + clipped[s] + share;
        end
        total = cdf[32];

        divisor = longint'(width / 4) * height;
        mean = divisor == 0 ? 1023 : model_sum[bank][col] / divisor;
        if (mean > 1023) begin
            mean = 1023;
        end

        if (total == 0) begin
            for (int s = 0; s < 32; s++) begin
                words[s] = segment_word(512, 128, 128 * s);
            end
        end else begin
            for (int s = 0; s < 32; s++) begin
                level[s] = cdf[s] * 4095 / total;
            end
            level[32] = 4095;
            for (int s = 0; s < 32; s++) begin
                words[s] = segment_word(int'(mean), int'(level[s+1] - level[s]), int'(level[s]));
            end
        end
    endtask

    task automatic model_clear(input int bank);
        for (int c = 0; c < 16; c++) begin
            model_sum[bank][c] = 0;
            for (int s = 0; s < 32; s++) begin
                model_count[bank][c][s] = 0;
            end
        end
    endtask

    // STIMULUS
    task automatic put_sample(input int y, input int col, input int row);
        int bank = row & 1;

        sample_valid <= 1'b1;
        sample_y     <= y[9:0];
        sample_col   <= col[3:0];
        sample_row   <= row[3:0];
        if (model_count[bank][col][y >> 5] < 65535) begin
            model_count[bank][col][y >> 5]++;
        end
        model_sum[bank][col] += y;
        if (model_sum[bank][col] > 28'hFFFFFFF) begin
            model_sum[bank][col] = 28'hFFFFFFF;
        end
    endtask

    task automatic idle_sample();
        sample_valid <= 1'b0;
        sample_y     <= 10'($urandom);
        sample_col   <= 4'($urandom);
    endtask

    // The settings go with row_done, which may share its cycle with the row's last sample.
    task automatic end_row(input int row, input int width, input int height, input int clip);
        int bank = row & 1;

        if (outstanding[row] != 0) begin
            fail($sformatf("row %0d requested again before its build ended", row));
        end
        for (int c = 0; c < 16; c++) begin
            logic [33:0] words [32];
            model_tile(bank, c, clip, width, height, words);
            for (int s = 0; s < 32; s++) begin
                pending[row][c][s] = words[s];
                written[row][c][s] = 1'b0;
            end
        end
        outstanding[row] = 512;
        known[row]       = 1'b0;
        build_start[row] = cycle;
        model_clear(bank);

        row_done   <= 1'b1;
        sample_row <= row[3:0];
        tile_w     <= width[9:0];
        tile_h     <= height[9:0];
        clip_limit <= clip[15:0];
    endtask

    // Inputs change a little after the clock edge, so that no flop sees them on the edge they were set at.
    task automatic edge_step();
        @(posedge clk);
        #0.1;
    endtask

    task automatic tick();
        edge_step();
        row_done  <= 1'b0;
        abort_row <= 1'b0;
        clear_all <= 1'b0;
        idle_sample();
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) tick();
    endtask

    function automatic bit builds_open();
        for (int r = 0; r < 9; r++) begin
            if (outstanding[r] != 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A bank takes new samples only after the build that reads it has ended, as the input stage
    // holds an sof beat while the builder is busy and tile rows of one bank are TH lines apart.
    task automatic wait_bank(input int bank);
        bit open = 1'b1;
        while (open) begin
            open = 1'b0;
            for (int r = bank; r < 9; r += 2) begin
                if (outstanding[r] != 0) begin
                    open = 1'b1;
                end
            end
            if (open) begin
                tick();
            end
        end
    endtask

    task automatic wait_builds();
        int guard = 0;
        wait_cycles(4);
        while ((build_busy || builds_open()) && guard < 5000) begin
            tick();
            guard++;
        end
        if (build_busy || builds_open()) begin
            fail("builds still open after 5000 cycles");
        end
    endtask

    task automatic clear_everything();
        clear_all <= 1'b1;
        tick();
        if (!clear_busy) begin
            fail("clear_busy low in the cycle after clear_all");
        end
        while (clear_busy) begin
            tick();
        end
        model_clear(0);
        model_clear(1);
    endtask

    // BUILDER WRITE MONITOR
    always @(posedge clk) begin
        if (rst_n && build_valid && build_ready) begin
            automatic int row = int'(build_row);
            automatic int col = int'(build_col);
            automatic int seg = int'(build_segment);

            if (row > 8 || outstanding[row] == 0) begin
                fail($sformatf("unexpected write row %0d col %0d segment %0d", row, col, seg));
            end else if (written[row][col][seg]) begin
                fail($sformatf("row %0d col %0d segment %0d written twice", row, col, seg));
            end else begin
                written[row][col][seg] = 1'b1;
                if (build_word !== pending[row][col][seg]) begin
                    fail($sformatf("row %0d col %0d segment %0d: word %h, expected %h (mean %0d slope %0d level %0d)",
                                   row, col, seg, build_word, pending[row][col][seg],
                                   pending[row][col][seg][33:24], pending[row][col][seg][23:12],
                                   pending[row][col][seg][11:0]));
                end
                outstanding[row]--;
                if (outstanding[row] == 0) begin
                    automatic longint took = cycle - build_start[row];
                    expected[row] = pending[row];
                    known[row] = 1'b1;
                    builds_done++;
                    build_cycles_last = took;
                    if (verbose) begin
                        $display("row %0d built in %0d cycles at cycle %0d", row, took, cycle);
                    end
                    if (took > build_cycles_max) begin
                        build_cycles_max = took;
                    end
                end
            end
        end
    end

    // STIMULUS COVERAGE
    // Counted inside the engine, to show that every forwarding distance, the saturation and the
    // store's refusal were exercised.
    int unsigned forwarded [4] = '{0, 0, 0, 0};
    int unsigned saturated_bins = 0;
    int unsigned refused_writes = 0;
    int unsigned held_rereads = 0;
    int unsigned queued_rows = 0;

    always @(posedge clk) begin
        if (rst_n && u_engine.lookup_valid_q) begin
            forwarded[u_engine.lookup_forward]++;
        end
        if (rst_n && u_engine.count_valid_q && u_engine.count_old == 16'hFFFF) begin
            saturated_bins++;
        end
        if (rst_n && build_valid && !build_ready) begin
            refused_writes++;
        end
        if (rst_n && u_engine.u_builder.hold && u_engine.u_builder.second_read) begin
            held_rereads++;
        end
        if (rst_n && u_engine.u_builder.pending_q && u_engine.u_builder.running_q) begin
            queued_rows++;
        end
    end

    // LOADER PORT AND CHECK
    // Read data must appear exactly two cycles after load_read.
    logic        read_pipe_valid [2] = '{1'b0, 1'b0};
    logic        read_pipe_check [2];
    logic [3:0]  read_pipe_row   [2];
    logic [7:0]  read_pipe_addr  [2];
    int unsigned load_checks = 0;

    always @(posedge clk) begin
        if (read_pipe_valid[1] && read_pipe_check[1]) begin
            automatic int row = int'(read_pipe_row[1]);
            automatic int i = int'(read_pipe_addr[1][7:5]);
            automatic int s = int'(read_pipe_addr[1][4:0]);

            load_checks++;
            if (load_even !== expected[row][2*i][s] || load_odd !== expected[row][2*i+1][s]) begin
                fail($sformatf("load row %0d address %0d: %h %h, expected %h %h", row, read_pipe_addr[1],
                               load_even, load_odd, expected[row][2*i][s], expected[row][2*i+1][s]));
            end
        end
        read_pipe_valid[1] <= read_pipe_valid[0];
        read_pipe_check[1] <= read_pipe_check[0];
        read_pipe_row[1]   <= read_pipe_row[0];
        read_pipe_addr[1]  <= read_pipe_addr[0];
        read_pipe_valid[0] <= load_read;
        read_pipe_check[0] <= load_read && load_row <= 8 && known[load_row] && outstanding[load_row] == 0;
        read_pipe_row[0]   <= load_row;
        read_pipe_addr[0]  <= load_addr;
    end

    // A refill: 256 reads of one row, two words a cycle. Between refills, short random reads of
    // chatter_row can be turned on, so that the builder is refused in every phase of its schedule.
    bit refill_request = 1'b0;
    int refill_row = 0;
    bit chatter = 1'b0;
    int chatter_row = 0;

    task automatic start_refill(input int row);
        refill_request = 1'b1;
        refill_row = row;
    endtask

    initial begin
        forever begin
            @(posedge clk);
            #0.1;
            load_read <= 1'b0;
            if (chatter && !refill_request && $urandom % 3 == 0) begin
                load_read <= 1'b1;
                load_row  <= chatter_row[3:0];
                load_addr <= 8'($urandom);
            end
            if (refill_request) begin
                refill_request = 1'b0;
                for (int a = 0; a < 256; a++) begin
                    load_read <= 1'b1;
                    load_row  <= refill_row[3:0];
                    load_addr <= a[7:0];
                    @(posedge clk);
                    #0.1;
                end
                load_read <= 1'b0;
            end
        end
    end

    // SCENARIOS
    // One frame of the smallest geometry: 18 lines of 32 beats, two beats a tile, 330 cycles of
    // blanking, refills as the loader would start them.
    task automatic small_frame(input int clip, input int skew);
        // the input stage holds the sof beat until the builder has left the bank of row 0
        while (build_busy) begin
            tick();
        end
        for (int line = 0; line < 18; line++) begin
            int row = line / 2;

            for (int beat = 0; beat < 32; beat++) begin
                int y;
                case (skew)
                    0:       y = int'($urandom % 1024);
                    1:       y = 300 + int'($urandom % 40);
                    default: y = (beat & 1) != 0 ? 1023 : int'($urandom % 64);
                endcase
                put_sample(y, beat / 2, row);
                if (beat == 31 && (line & 1) == 1) begin
                    end_row(row, 8, 2, clip);
                end
                edge_step();
                row_done <= 1'b0;
            end
            idle_sample();

            if ((line & 1) == 0 && row < 8) begin
                start_refill(row + 1);
            end else if (line == 17) begin
                start_refill(0);
            end
            wait_cycles(330);
        end
    endtask

    // Random rows: words hit back to back and at every distance up to four, random gaps, settings
    // per row, and a refill at a random time on the macros that the build writes.
    task automatic random_row(input int row, input int samples);
        int width;
        int height;
        int clip;
        int n = 0;

        width = 8 * (1 + int'($urandom % 127));
        height = 2 * (1 + int'($urandom % 511));
        case ($urandom % 5)
            0:       clip = 16'hFFFF;
            1:       clip = 0;
            2:       clip = 1 + int'($urandom % 4);
            default: clip = 1 + int'($urandom % 200);
        endcase
        if ($urandom % 4 == 0) begin
            width = 8;
            height = 2;
        end

        while (n < samples) begin
            int burst = 1 + int'($urandom % 12);
            int col = int'($urandom % 16);
            int word = int'($urandom % 8);
            for (int k = 0; k < burst && n < samples; k++) begin
                int y = (word << 7) | int'($urandom % 128);
                if ($urandom % 3 == 0) begin
                    y = int'($urandom % 1024);
                end
                put_sample(y, col, row);
                n++;
                tick();
                repeat ($urandom % 4 == 0 ? $urandom % 4 : 0) tick();
            end
        end
        end_row(row, width, height, clip);
        tick();
    endtask

    // A row with samples in every tile, so that no tile takes the identity curve.
    task automatic full_row(input int row, input int clip);
        for (int k = 0; k < 16 * 24; k++) begin
            int col = k / 24;
            int y = (k % 3 == 0) ? int'($urandom % 1024) : ((col * 61 + (k % 5) * 7) % 1024);
            put_sample(y, col, row);
            tick();
        end
        end_row(row, 8 * (1 + int'($urandom % 127)), 2 * (1 + int'($urandom % 511)), clip);
        tick();
    endtask

    // MEMORY TEST PORTS
    task automatic bist_checks();
        // histogram banks: write a word, read it back from both banks
        hist_bist_sel <= 1'b1;
        for (int a = 0; a < 128; a += 37) begin
            for (int v = 0; v < 2; v++) begin
                edge_step();
                hist_bist_ce   <= 1'b1;
                hist_bist_we   <= 1'b1;
                hist_bist_addr <= a[6:0];
                hist_bist_wbit <= v[0];
                edge_step();
                hist_bist_we   <= 1'b0;
                edge_step();
                hist_bist_ce   <= 1'b0;
                @(negedge clk);
                if (hist_bist_rdata[0] !== {64{v[0]}} || hist_bist_rdata[1] !== {64{v[0]}}) begin
                    fail($sformatf("histogram BIST read at %0d: %h %h", a, hist_bist_rdata[0], hist_bist_rdata[1]));
                end
            end
        end
        edge_step();
        hist_bist_sel <= 1'b0;

        // frame store macros
        store_bist_sel <= 1'b1;
        for (int a = 0; a < 2048; a += 555) begin
            for (int v = 0; v < 2; v++) begin
                edge_step();
                store_bist_ce   <= 1'b1;
                store_bist_we   <= 1'b1;
                store_bist_addr <= a[10:0];
                store_bist_wbit <= v[0];
                edge_step();
                store_bist_we   <= 1'b0;
                edge_step();
                store_bist_ce   <= 1'b0;
                @(negedge clk);
                for (int m = 0; m < 3; m++) begin
                    if (store_bist_rdata[m] !== {39{v[0]}}) begin
                        fail($sformatf("frame store BIST read macro %0d at %0d: %h", m, a, store_bist_rdata[m]));
                    end
                end
            end
        end
        edge_step();
        store_bist_sel <= 1'b0;
    endtask

    // Both banks read through the test port must be zero after a clear.
    task automatic check_banks_zero();
        hist_bist_sel <= 1'b1;
        edge_step();
        for (int a = 0; a < 128; a++) begin
            hist_bist_ce   <= 1'b1;
            hist_bist_we   <= 1'b0;
            hist_bist_addr <= a[6:0];
            edge_step();
            if (hist_bist_rdata[0] !== 64'd0 || hist_bist_rdata[1] !== 64'd0) begin
                fail($sformatf("bank word %0d not cleared: %h %h", a, hist_bist_rdata[0], hist_bist_rdata[1]));
            end
        end
        hist_bist_ce  <= 1'b0;
        hist_bist_sel <= 1'b0;
        edge_step();
    endtask

    // MAIN
    initial begin
        static int seed = 1;
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));

        for (int r = 0; r < 9; r++) begin
            known[r] = 1'b0;
            outstanding[r] = 0;
        end
        model_clear(0);
        model_clear(1);

        repeat (4) edge_step();
        rst_n <= 1'b1;
        edge_step();
        clear_everything();

        // memory test ports, then the clear that follows a memory test
        bist_checks();
        clear_everything();
        check_banks_zero();

        // frames of the smallest geometry, with refills
        small_frame(16'hFFFF, 0);
        small_frame(3, 1);
        small_frame(1, 2);
        wait_builds();
        $display("small frames: %0d rows built, longest build %0d cycles from row_done to its last write",
                 builds_done, build_cycles_max);
        small_frame_cycles = build_cycles_max;
        build_cycles_max = 0;

        // a refill that starts with row_done and shares a macro with the even tiles
        for (int r = 0; r < 9; r++) begin
            random_row(r, 64);
            start_refill((r + 2) % 9);
            wait_builds();
            wait_cycles(300);
        end
        $display("builds under a refill from row_done: longest %0d cycles", build_cycles_max);
        build_cycles_max = 0;

        // full rows under random reads of a macro that the build writes
        for (int r = 0; r < 18; r++) begin
            automatic int row = r % 9;
            chatter_row = (row + 1 + (r & 1)) % 9;
            full_row(row, r % 3 == 0 ? 16'hFFFF : 3 + int'($urandom % 20));
            chatter = 1'b1;
            wait_builds();
            chatter = 1'b0;
            wait_cycles(4);
        end
        $display("builds under random loader reads: longest %0d cycles", build_cycles_max);
        build_cycles_max = 0;

        // random rows, the next row filling while the last one builds
        for (int n = 0; n < 27; n++) begin
            automatic int row = n % 9;
            wait_bank(row & 1);
            random_row(row, 100 + int'($urandom % 400));
            if ($urandom % 2 == 0) begin
                wait_cycles(int'($urandom % 300));
                start_refill((row + 2) % 9);
            end
            wait_cycles(600);
        end
        wait_builds();

        // two rows done 100 cycles apart: the second waits for the first build
        wait_bank(0);
        for (int k = 0; k < 300; k++) begin
            put_sample(int'($urandom % 1024), int'($urandom % 16), 2);
            tick();
        end
        end_row(2, 8, 2, 16'hFFFF);
        tick();
        wait_bank(1);
        for (int k = 0; k < 100; k++) begin
            put_sample(int'($urandom % 1024), int'($urandom % 16), 3);
            tick();
        end
        end_row(3, 16, 2, 9);
        tick();
        wait_builds();

        // last sample and row_done in one cycle, on the first word the builder reads
        put_sample(5, 0, 4);
        end_row(4, 8, 2, 16'hFFFF);
        tick();
        wait_builds();

        // early sof: the partial row is cleared, the row being built is not
        for (int k = 0; k < 200; k++) begin
            put_sample(int'($urandom % 1024), int'($urandom % 16), 2);
            tick();
        end
        end_row(2, 8, 2, 20);
        tick();
        for (int k = 0; k < 150; k++) begin
            put_sample(int'($urandom % 1024), int'($urandom % 16), 3);
            tick();
        end
        abort_row <= 1'b1;
        tick();
        if (!clear_busy) begin
            fail("clear_busy low in the cycle after abort");
        end
        while (clear_busy) begin
            tick();
        end
        model_clear(1);
        for (int k = 0; k < 90; k++) begin
            put_sample(int'($urandom % 1024), int'($urandom % 16), 3);
            tick();
        end
        wait_builds();
        end_row(3, 16, 4, 7);
        tick();
        wait_builds();

        // saturated bins and a saturated sum: 270,000 samples of 1023 in one tile
        for (int k = 0; k < 270000; k++) begin
            if (k % 1000 == 999) begin
                put_sample(int'($urandom % 1024), int'($urandom % 16), 6);
            end else begin
                put_sample(1023, 5, 6);
            end
            tick();
        end
        end_row(6, 1016, 1022, 16'hFFFF);
        tick();
        wait_builds();
        for (int k = 0; k < 1000; k++) begin
            put_sample(1023, 7, 1);
            tick();
        end
        end_row(1, 8, 2, 16'hFFFF);
        tick();
        wait_builds();

        // clear_all during a build abandons it; the next builds are whole
        random_row(0, 300);
        wait_cycles(150);
        clear_all <= 1'b1;
        tick();
        outstanding[0] = 0;
        known[0] = 1'b0;
        model_clear(0);
        model_clear(1);
        while (clear_busy) begin
            tick();
        end
        if (build_busy) begin
            fail("builder busy after clear_all");
        end
        check_banks_zero();
        random_row(0, 300);
        wait_builds();
        random_row(5, 300);
        wait_builds();

        // everything that was built reads back through the loader
        for (int r = 0; r < 9; r++) begin
            start_refill(r);
            wait_cycles(262);
        end
        wait_cycles(10);

        for (int r = 0; r < 9; r++) begin
            if (outstanding[r] != 0) begin
                fail($sformatf("row %0d build left %0d words unwritten", r, outstanding[r]));
            end
        end
        $display("rows built %0d, loader words checked %0d; in the remaining cases, the longest time from row_done to the last write %0d cycles (a queued row included)",
                 builds_done, load_checks, build_cycles_max);
        $display("forwarded from distance 1, 2, 3: %0d %0d %0d, read from the bank %0d; saturated updates %0d",
                 forwarded[1], forwarded[2], forwarded[3], forwarded[0], saturated_bins);
        $display("refused writes %0d, reads repeated in a hold %0d, cycles with a row queued behind a build %0d",
                 refused_writes, held_rereads, queued_rows);
        $display("FIGURE build_cycles %0d", small_frame_cycles);
        if (forwarded[1] == 0 || forwarded[2] == 0 || forwarded[3] == 0 || saturated_bins == 0 || refused_writes == 0
            || held_rereads == 0 || queued_rows == 0) begin
            fail("stimulus did not reach every case");
        end
        if (errors == 0 && builds_done > 60 && load_checks > 2000) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
