module tb_delphos_tmo;

    timeunit 1ns;
    timeprecision 1ps;

    // LIMITS
    localparam int MAX_BEATS = 65536;
    localparam int MAX_OPS = 8192;
    localparam longint NOMINAL_LATENCY = 22;  // edges from the one accepting a beat to the one putting it on pix_out
    localparam longint RESET_SEQUENCE = 522;  // edges from rst_n high to pix_in_ready high
    localparam int RESET_GRACE = 3;           // edges after a reset pin falls before the ports must be idle
    localparam longint BEAT_TIMEOUT = 200000; // core cycles that one offered beat may wait
    localparam longint OUTPUT_GAP_LIMIT = 20000; // quiet core cycles at the end before missing beats fail
    localparam int AHB_WAIT_LIMIT = 200000;   // hclk cycles of wait states in one transfer
    localparam int POLL_LIMIT = 100000;
    localparam longint END_WATCH = 2 * NOMINAL_LATENCY; // edges watched for a stray beat after the last one
    localparam int VIRUS_MIN_LINES = 16;      // whole lines in the power window of the virus
    localparam real HCLK_PERIOD_NS = 2.0;
    localparam int START_CORE_RESET = 16;     // clk cycles of rst_n low at time 0
    localparam int START_FABRIC_RESET = 8;    // hclk cycles of hresetn low at time 0

    // REGISTER ADDRESSES
    localparam logic [15:0] ADDR_COMMAND = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
    localparam logic [15:0] ADDR_GAUSSIAN = 16'h2000;
    localparam logic [15:0] ADDR_GAUSSIAN_END = 16'h4000;

    // HTRANS
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    // DUT PORTS
    logic         clk = 1'b0;                 // initialised here so that time 0 brings no edge
    logic         rst_n;
    logic         hclk = 1'b0;
    logic         hresetn;
    logic         pix_in_valid;
    logic         pix_in_ready;
    logic [119:0] pix_in_data;
    logic         pix_in_sof;
    logic         pix_in_eol;
    logic         pix_out_valid;
    logic         pix_out_ready;
    logic [119:0] pix_out_data;
    logic         pix_out_sof;
    logic         pix_out_eol;
    logic         hsel;
    logic [15:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         irq;
    logic         scan_en;
    logic         test_mode;
    logic [10:0]  scan_in;
    logic [10:0]  scan_out;

    // Single slave on the bus, so the bus ready is the slave's own.
    assign hready = hreadyout;

    delphos_tmo dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .pix_in_valid  (pix_in_valid),
        .pix_in_ready  (pix_in_ready),
        .pix_in_data   (pix_in_data),
        .pix_in_sof    (pix_in_sof),
        .pix_in_eol    (pix_in_eol),
        .pix_out_valid (pix_out_valid),
        .pix_out_ready (pix_out_ready),
        .pix_out_data  (pix_out_data),
        .pix_out_sof   (pix_out_sof),
        .pix_out_eol   (pix_out_eol),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CASE DATA
    string        run_name;
    string        case_folder;
    logic [31:0]  params [0:15];
    logic [121:0] source_beat [0:MAX_BEATS-1];     // {sof, eol, data}
    logic [121:0] expected_beat [0:MAX_BEATS-1];   // {sof, eol, data}
    logic [95:0]  op_word [0:MAX_OPS-1];
    int           source_count;
    int           expected_count;
    int           op_count;
    int           hblank_cycles;
    int           vblank_cycles;
    logic [1:0]   stall_mode;
    bit           gap_mode;
    bit           is_workload;
    bit           is_virus;
    bit           steady_source;              // workload or virus: no junk in idle cycles, no refusal in a line
    int           window_first;               // first beat of the virus window
    int           window_end;                 // first beat after it
    int           window_lines;
    longint       cycle_limit;
    real          clk_period_ns;
    real          hclk_phase_ns;

    // RUN STATE
    bit           failed;
    longint       core_cycle;
    int           core_reset_edges;
    bit           core_armed;
    int           core_reset_request;
    int           core_reset_countdown;
    bit           accepted_last_edge;
    int           source_index;
    int           op_index;
    bit [31:0]    source_random;
    bit [31:0]    sink_random;
    int           sink_hold;

    // CHECKER STATE
    int           expected_index;
    int           output_count;
    int           accepted_count;
    longint       offered_cycles;
    bit           traffic_started;
    real          traffic_start_ns;
    real          traffic_end_ns;
    bit           window_open;
    bit           window_closed;
    longint       window_start_cycle;
    longint       window_end_cycle;
    longint       window_offered;
    real          virus_start_ns;
    real          virus_end_ns;
    longint       previous_output_cycle;
    longint       accept_cycle_queue [$];
    bit           accept_sof_queue [$];
    longint       accept_low_queue [$];        // ready_low_edges at the acceptance
    longint       ready_low_edges;             // edges with pix_in_ready low so far
    bit           awaiting_present;
    longint       present_cycle;               // edge that put the beat on pix_out
    longint       present_low;
    int           latency_max;
    int           unstalled_count;
    int           timed_count;
    bit           held_valid;
    logic [121:0] held_beat;
    longint       quiet_edges;
    logic         core_reset_last;
    longint       reset_rise_cycle;            // -1 when no reset sequence is being timed

    // FABRIC STATE
    int           fabric_reset_edges;
    int           fabric_high_edges;
    bit           fabric_armed;
    int           fabric_reset_request;
    int           fabric_reset_countdown;
    logic         bus_ready;
    logic         bus_resp;
    logic [31:0]  bus_rdata;
    logic         bus_irq;
    bit           expect_error;
    bit           open_valid;                 // a data phase is in progress
    int           open_op;
    bit           open_write;
    logic [15:0]  open_address;
    logic [31:0]  open_data;                  // write data, or the value a read must return
    bit           open_compare;
    bit           open_want_error;
    bit           open_want_wait;
    bit           open_busy;                  // the data phase of a BUSY cycle is in progress
    bit           burst_open;                 // a SEQ or BUSY may follow
    bit           burst_write;
    logic [2:0]   burst_size;
    logic [15:0]  burst_next;
    logic [31:0]  last_rdata;
    logic         last_error;

    // BUS MONITOR STATE
    bit           watch_open;                 // a data phase seen on the bus
    bit           watch_write;
    logic [15:0]  watch_address;
    logic [3:0]   status_known;               // STATUS event bits certainly set
    logic [3:0]   irq_enable;                 // IRQ_ENABLE as the design holds it
    bit           irq_may_fall;               // a STATUS or IRQ_ENABLE write ended at the previous edge
    logic         irq_last;

    // FAILURE AND RANDOM CHOICES
    function automatic void fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("run %s: %s", run_name, message);
            $display("run %s stopped at core cycle %0d (%.3f ns): %0d beats accepted, %0d of %0d expected beats output",
                     run_name, core_cycle, $realtime, accepted_count, expected_index, expected_count);
            $display("BENCH FAIL");
            $fatal(1, "stopped at the first failure");
        end
    endfunction

    function automatic bit [31:0] xorshift(input bit [31:0] state);
        bit [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    function automatic bit [31:0] next_source_random();
        source_random = xorshift(source_random);
        return source_random;
    endfunction

    function automatic bit [31:0] next_sink_random();
        sink_random = xorshift(sink_random);
        return sink_random;
    endfunction

    // CASE LOADING
    function automatic int count_words(input string path);
        int    handle;
        int    count;
        int    length;
        int    position;
        byte   character;
        string line;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return -1;
        end
        count = 0;
        while ($fgets(line, handle) != 0) begin
            length = line.len();
            position = 0;
            while (position < length && (line.getc(position) == " " || line.getc(position) == "\t")) begin
                position++;
            end
            if (position < length) begin
                character = line.getc(position);
                if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
                    || (character >= "A" && character <= "F")) begin
                    count++;
                end
            end
        end
        $fclose(handle);
        return count;
    endfunction

    function automatic int load_words(input string name, input int limit);
        int count;
        count = count_words({case_folder, "/", name});
        if (count < 0) begin
            fail($sformatf("case file %s/%s is missing", case_folder, name));
            return 0;
        end
        if (count > limit) begin
            fail($sformatf("%s/%s holds %0d words, more than the bench takes (%0d)", case_folder, name, count, limit));
            return 0;
        end
        return count;
    endfunction

    task automatic load_case();
        int     count;
        int     eol_count;
        int     sof_count;
        longint idle_sum;
        if (!$value$plusargs("test=%s", run_name)) begin
            run_name = "none";
            fail("no +test=<run> given");
            return;
        end
        case_folder = {"tests/cases/", run_name};

        count = load_words("params.hex", 16);
        if (failed) begin
            return;
        end
        if (count < 12) begin
            fail($sformatf("params.hex holds %0d words, 12 or more are needed", count));
            return;
        end
        $readmemh({case_folder, "/params.hex"}, params, 0, count - 1);
        for (int i = count; i < 16; i++) begin
            params[i] = 32'h0;
        end
        if ($isunknown(params[0]) || $isunknown(params[11])) begin
            fail("params.hex could not be read");
            return;
        end

        source_count = load_words("input.hex", MAX_BEATS);
        expected_count = load_words("expected.hex", MAX_BEATS);
        op_count = load_words("ops.hex", MAX_OPS);
        if (failed) begin
            return;
        end
        if (source_count != int'(params[5]) || expected_count != int'(params[6]) || op_count != int'(params[7])) begin
            fail($sformatf("word counts %0d, %0d, %0d of input, expected and ops differ from params.hex (%0d, %0d, %0d)",
                           source_count, expected_count, op_count, params[5], params[6], params[7]));
            return;
        end
        if (source_count > 0) begin
            $readmemh({case_folder, "/input.hex"}, source_beat, 0, source_count - 1);
        end
        if (expected_count > 0) begin
            $readmemh({case_folder, "/expected.hex"}, expected_beat, 0, expected_count - 1);
        end
        if (op_count > 0) begin
            $readmemh({case_folder, "/ops.hex"}, op_word, 0, op_count - 1);
        end
        if (params[8] > 3 || params[9] > 1 || params[11] > 2) begin
            fail($sformatf("params.hex modes out of range: back-pressure %0d, gaps %0d, source %0d",
                           params[8], params[9], params[11]));
            return;
        end

        hblank_cycles = int'(params[3]);
        vblank_cycles = int'(params[4]);
        stall_mode = params[8][1:0];
        gap_mode = params[9][0];
        is_workload = (params[11] == 1);
        is_virus = (params[11] == 2);
        steady_source = is_workload || is_virus;
        source_random = params[10] ^ 32'h5EED_0001;
        sink_random = params[10] ^ 32'h5EED_0002;
        if (source_random == 0) begin
            source_random = 32'h1;
        end
        if (sink_random == 0) begin
            sink_random = 32'h2;
        end

        if (is_virus) begin
            check_window();
            if (failed) begin
                return;
            end
        end

        // Watchdog budget: twice the nominal length of the run, with room for MBIST and table loads.
        eol_count = 0;
        sof_count = 0;
        for (int i = 0; i < source_count; i++) begin
            eol_count += int'(source_beat[i][120]);
            sof_count += int'(source_beat[i][121]);
        end
        idle_sum = 0;
        for (int i = 0; i < op_count; i++) begin
            if (op_word[i][63:56] == 8'h04 || op_word[i][63:56] == 8'h06) begin
                idle_sum += longint'(op_word[i][31:0]);
            end
            if (op_word[i][63:56] == 8'h05) begin
                idle_sum += 2 * longint'(op_word[i][31:0]);
            end
        end
        cycle_limit = 2 * (longint'(source_count) + longint'(expected_count)
                           + longint'(eol_count) * (longint'(hblank_cycles) + 300)
                           + longint'(sof_count) * (longint'(vblank_cycles) + 45000)
                           + longint'(op_count) * 100 + idle_sum + 100000);
    endtask

    // The power window of the virus must hold whole lines with their horizontal blanking and nothing else, so
    // its length is known before the run.
    task automatic check_window();
        window_first = int'(params[12]);
        window_end = int'(params[13]);
        if (!(window_first > 0 && window_first < window_end && window_end < source_count)) begin
            fail($sformatf("virus window from beat %0d to beat %0d does not lie inside the %0d input beats",
                           window_first, window_end, source_count));
            return;
        end
        if (!source_beat[window_first - 1][120] || !source_beat[window_end - 1][120]) begin
            fail($sformatf("virus window from beat %0d to beat %0d does not start and end at line starts",
                           window_first, window_end));
            return;
        end
        window_lines = 0;
        for (int i = window_first; i <= window_end; i++) begin
            if (source_beat[i][121]) begin
                fail($sformatf("virus window holds the sof of beat %0d, and so vertical blanking", i));
                return;
            end
            if (i < window_end) begin
                window_lines += int'(source_beat[i][120]);
            end
        end
        if (window_lines < VIRUS_MIN_LINES) begin
            fail($sformatf("virus window holds %0d lines, fewer than %0d", window_lines, VIRUS_MIN_LINES));
            return;
        end
        for (int i = 0; i < op_count; i++) begin
            if (int'(op_word[i][95:64]) > window_first && int'(op_word[i][95:64]) <= window_end) begin
                fail($sformatf("op %0d falls inside the virus window, at beat %0d", i, op_word[i][95:64]));
                return;
            end
        end
        if (params[8] != 0 || params[9] != 0) begin
            fail("the virus runs with output stalls or source gaps");
            return;
        end
    endtask

    // MAIN SEQUENCE
    // Every variable is set here at time 0, because gate-level runs start the testbench's own
    // uninitialised variables at random values.
    initial begin : MAIN
        failed = 1'b0;
        run_name = "";
        core_cycle = 0;
        core_reset_edges = 0;
        core_armed = 1'b0;
        core_reset_request = 0;
        core_reset_countdown = START_CORE_RESET;
        accepted_last_edge = 1'b0;
        source_index = 0;
        op_index = 0;
        sink_hold = 0;
        expected_index = 0;
        output_count = 0;
        accepted_count = 0;
        offered_cycles = 0;
        traffic_started = 1'b0;
        traffic_start_ns = 0.0;
        traffic_end_ns = 0.0;
        is_workload = 1'b0;
        is_virus = 1'b0;
        steady_source = 1'b0;
        window_first = 0;
        window_end = 0;
        window_lines = 0;
        window_open = 1'b0;
        window_closed = 1'b0;
        window_start_cycle = 0;
        window_end_cycle = 0;
        window_offered = 0;
        virus_start_ns = 0.0;
        virus_end_ns = 0.0;
        previous_output_cycle = -1000;
        accept_cycle_queue.delete();
        accept_sof_queue.delete();
        accept_low_queue.delete();
        ready_low_edges = 0;
        awaiting_present = 1'b1;
        present_cycle = 0;
        present_low = 0;
        latency_max = 0;
        unstalled_count = 0;
        timed_count = 0;
        held_valid = 1'b0;
        held_beat = '0;
        quiet_edges = 0;
        core_reset_last = 1'b0;
        reset_rise_cycle = -1;
        fabric_reset_edges = 0;
        fabric_high_edges = 0;
        fabric_armed = 1'b0;
        fabric_reset_request = 0;
        fabric_reset_countdown = START_FABRIC_RESET;
        bus_ready = 1'b0;
        bus_resp = 1'b0;
        bus_rdata = '0;
        bus_irq = 1'b0;
        expect_error = 1'b0;
        open_valid = 1'b0;
        open_op = 0;
        open_write = 1'b0;
        open_address = '0;
        open_data = '0;
        open_compare = 1'b0;
        open_want_error = 1'b0;
        open_want_wait = 1'b0;
        open_busy = 1'b0;
        burst_open = 1'b0;
        burst_write = 1'b0;
        burst_size = 3'b010;
        burst_next = '0;
        last_rdata = '0;
        last_error = 1'b0;
        watch_open = 1'b0;
        watch_write = 1'b0;
        watch_address = '0;
        status_known = 4'h0;
        irq_enable = 4'h0;
        irq_may_fall = 1'b0;
        irq_last = 1'b0;
        source_random = 32'h1;
        sink_random = 32'h2;

        rst_n = 1'b0;
        hresetn = 1'b0;
        pix_in_valid = 1'b0;
        pix_in_data = '0;
        pix_in_sof = 1'b0;
        pix_in_eol = 1'b0;
        pix_out_ready = 1'b1;
        hsel = 1'b0;
        haddr = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        hwdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;

        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.0;
        end
        load_case();

        // The first hclk edge falls between 0.137 and 1.832 ns, never on a clk edge at 1.0 ns.
        if (!failed) begin
            hclk_phase_ns = 0.137 + 0.113 * real'(params[10] % 16);
            fork
                forever begin
                    #(clk_period_ns / 2.0);
                    clk = ~clk;
                end
                begin
                    #(hclk_phase_ns);
                    forever begin
                        hclk = ~hclk;
                        #(HCLK_PERIOD_NS / 2.0);
                    end
                end
            join_none

            run_source();
            finish_run();
        end
    end

    // RESET TIMERS
    // A request is taken on the timer's own edge, so the pin is low for exactly the requested cycles.
    always @(negedge clk) begin : CORE_RESET_TIMER
        if (core_reset_request > 0) begin
            rst_n = 1'b0;
            core_reset_countdown = core_reset_request;
            core_reset_request = 0;
        end else if (core_reset_countdown > 0) begin
            core_reset_countdown--;
            if (core_reset_countdown == 0) begin
                rst_n = 1'b1;
            end
        end
    end

    always @(negedge hclk) begin : FABRIC_RESET_TIMER
        if (fabric_reset_request > 0) begin
            hresetn = 1'b0;
            fabric_reset_countdown = fabric_reset_request;
            fabric_reset_request = 0;
        end else if (fabric_reset_countdown > 0) begin
            fabric_reset_countdown--;
            if (fabric_reset_countdown == 0) begin
                hresetn = 1'b1;
            end
        end
    end

    // OUTPUT SINK
    always @(negedge clk) begin : SINK
        bit [31:0] choice;
        choice = next_sink_random();
        if (sink_hold > 0) begin
            sink_hold--;
            pix_out_ready = 1'b0;
        end else if (stall_mode[1] && choice[8:0] == 9'd0) begin
            sink_hold = 15 + int'(choice[15:9]);
            pix_out_ready = 1'b0;
        end else if (stall_mode[0] && choice[18:16] == 3'd0) begin
            pix_out_ready = 1'b0;
        end else begin
            pix_out_ready = 1'b1;
        end
    end

    // CORE MONITOR
    // Ports are sampled at the rising edge, before the design's registers update.
    always @(posedge clk) begin : CORE_MONITOR
        longint low_before;
        core_cycle++;
        if (core_cycle > cycle_limit) begin
            fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
        end

        // edges with pix_in_ready low, read off between the acceptance of a beat and its appearance
        low_before = ready_low_edges;
        if (pix_in_ready !== 1'b1) begin
            ready_low_edges++;
        end

        if (rst_n) begin
            if (core_reset_edges != 0) begin
                accept_cycle_queue.delete();
                accept_sof_queue.delete();
                accept_low_queue.delete();
            end
            core_reset_edges = 0;
        end else begin
            core_reset_edges++;
            if (core_reset_edges > RESET_GRACE) begin
                core_armed = 1'b1;
            end
        end

        accepted_last_edge = 1'b0;
        if (core_armed) begin
            if ($isunknown(pix_in_ready) || $isunknown(pix_out_valid)) begin
                fail($sformatf("pix_in_ready (%b) or pix_out_valid (%b) unknown at core cycle %0d",
                               pix_in_ready, pix_out_valid, core_cycle));
            end
            if (core_reset_edges > RESET_GRACE && (pix_in_ready || pix_out_valid)) begin
                fail($sformatf("pix_in_ready (%b) or pix_out_valid (%b) still high %0d cycles after rst_n fell",
                               pix_in_ready, pix_out_valid, core_reset_edges - 1));
            end

            // reset sequence
            if (rst_n && !core_reset_last) begin
                reset_rise_cycle = core_cycle;
            end
            if (reset_rise_cycle >= 0 && pix_in_ready) begin
                if (core_cycle - reset_rise_cycle != RESET_SEQUENCE) begin
                    fail($sformatf("pix_in_ready rose %0d cycles after rst_n rose, not %0d",
                                   core_cycle - reset_rise_cycle, RESET_SEQUENCE));
                end
                reset_rise_cycle = -1;
            end else if (reset_rise_cycle >= 0 && core_cycle - reset_rise_cycle > RESET_SEQUENCE) begin
                fail($sformatf("pix_in_ready still low %0d cycles after rst_n rose", core_cycle - reset_rise_cycle));
            end

            // output held while refused
            if (rst_n && held_valid) begin
                if (!pix_out_valid) begin
                    fail($sformatf("pix_out_valid fell at core cycle %0d before beat %0d was taken",
                                   core_cycle, expected_index));
                end else if ({pix_out_sof, pix_out_eol, pix_out_data} !== held_beat) begin
                    fail($sformatf("pix_out data or tags changed at core cycle %0d before beat %0d was taken",
                                   core_cycle, expected_index));
                end
            end
            held_valid = pix_out_valid && !pix_out_ready;
            held_beat = {pix_out_sof, pix_out_eol, pix_out_data};

            // input side
            if (pix_in_valid && traffic_started) begin
                offered_cycles++;
            end
            if (steady_source && rst_n && pix_in_valid && !pix_in_sof && !pix_in_ready) begin
                fail($sformatf("pix_in_ready low at core cycle %0d while beat %0d of a line was offered in the %s",
                               core_cycle, source_index, run_name));
            end

            // virus window, from the edge taking its first beat to the edge taking the beat after it
            if (is_virus && pix_in_valid && pix_in_ready && source_index == window_first && !window_closed) begin
                window_open = 1'b1;
                window_start_cycle = core_cycle;
                virus_start_ns = $realtime;
            end
            if (is_virus && pix_in_valid && pix_in_ready && source_index == window_end && window_open) begin
                window_open = 1'b0;
                window_closed = 1'b1;
                window_end_cycle = core_cycle;
                virus_end_ns = $realtime;
            end
            if (window_open && pix_in_valid) begin
                window_offered++;
            end
            if (pix_in_valid && pix_in_ready) begin
                accepted_last_edge = 1'b1;
                if (!traffic_started) begin
                    traffic_started = 1'b1;
                    offered_cycles = 1;
                    traffic_start_ns = $realtime;
                end
                accepted_count++;
                accept_cycle_queue.push_back(core_cycle);
                accept_sof_queue.push_back(pix_in_sof);
                accept_low_queue.push_back(ready_low_edges);
            end

            // output side
            if (pix_out_valid && awaiting_present) begin
                awaiting_present = 1'b0;
                present_cycle = core_cycle - 1;
                present_low = low_before;
            end
            if (pix_out_valid && pix_out_ready) begin
                check_output();
                awaiting_present = 1'b1;
                quiet_edges = 0;
            end else if (pix_out_valid) begin
                quiet_edges = 0;
            end else begin
                awaiting_present = 1'b1;
                quiet_edges++;
            end
        end
        core_reset_last = rst_n;
    end

    // CHECKER
    task automatic report_mismatch(input logic [121:0] expected, input logic [121:0] seen);
        $display("MISMATCH run %s beat %0d at core cycle %0d", run_name, expected_index, core_cycle);
        $display("  expected sof %b eol %b data %030h", expected[121], expected[120], expected[119:0]);
        $display("  seen     sof %b eol %b data %030h", seen[121], seen[120], seen[119:0]);
        for (int k = 0; k < 4; k++) begin
            if (seen[30*k +: 30] !== expected[30*k +: 30]) begin
                $display("  pixel %0d: expected Y %0d Cb %0d Cr %0d, seen Y %0d Cb %0d Cr %0d", k,
                         expected[30*k +: 10], expected[30*k+10 +: 10], expected[30*k+20 +: 10],
                         seen[30*k +: 10], seen[30*k+10 +: 10], seen[30*k+20 +: 10]);
            end
        end
    endtask

    task automatic check_output();
        logic [121:0] seen;
        longint       accepted_at;
        longint       latency;
        longint       held_edges;
        longint       explained;
        seen = {pix_out_sof, pix_out_eol, pix_out_data};
        if (failed) begin
            return;
        end
        if (expected_index >= expected_count) begin
            $display("  seen sof %b eol %b data %030h", seen[121], seen[120], seen[119:0]);
            fail($sformatf("output beat at core cycle %0d is beyond the %0d expected beats", core_cycle, expected_count));
            return;
        end
        if (seen !== expected_beat[expected_index]) begin
            report_mismatch(expected_beat[expected_index], seen);
            fail($sformatf("output beat %0d differs from expected.hex", expected_index));
            return;
        end
        expected_index++;
        output_count++;
        traffic_end_ns = $realtime;

        // Discarded beats all come before an sof, so an output sof drops them from the queue.
        if (pix_out_sof) begin
            while (accept_sof_queue.size() > 0 && !accept_sof_queue[0]) begin
                void'(accept_cycle_queue.pop_front());
                void'(accept_sof_queue.pop_front());
                void'(accept_low_queue.pop_front());
            end
        end
        if (accept_cycle_queue.size() == 0) begin
            fail($sformatf("output beat %0d has no accepted beat left to be timed against", expected_index - 1));
            return;
        end
        accepted_at = accept_cycle_queue.pop_front();
        void'(accept_sof_queue.pop_front());
        held_edges = present_low - accept_low_queue.pop_front();

        // LATENCY
        // A beat is put on pix_out 22 edges after its acceptance. The pipeline holds only while
        // pix_in_ready is low, so each edge with pix_in_ready low may add one. A beat that arrives
        // while the one before it waits at the port is put on pix_out at the edge that takes that one.
        latency = present_cycle - accepted_at;
        explained = accepted_at + NOMINAL_LATENCY + held_edges;
        if (latency < NOMINAL_LATENCY) begin
            fail($sformatf("beat %0d was put on pix_out %0d cycles after its acceptance, before the latency of %0d",
                           expected_index - 1, latency, NOMINAL_LATENCY));
        end
        if (present_cycle > explained && present_cycle > previous_output_cycle) begin
            fail({$sformatf("beat %0d was put on pix_out %0d cycles after its acceptance, later than %0d with %0d ",
                            expected_index - 1, latency, NOMINAL_LATENCY, held_edges),
                  $sformatf("edges of pix_in_ready low, and %0d edges after the beat before it was taken",
                            present_cycle - previous_output_cycle)});
        end
        timed_count++;
        if (held_edges == 0 && previous_output_cycle <= accepted_at + NOMINAL_LATENCY) begin
            unstalled_count++;
            if (latency > longint'(latency_max)) begin
                latency_max = int'(latency);
            end
        end
        previous_output_cycle = core_cycle;
    endtask

    // FABRIC MONITOR
    always @(posedge hclk) begin : FABRIC_MONITOR
        if (hresetn) begin
            fabric_reset_edges = 0;
            if (fabric_high_edges < 1000000) begin
                fabric_high_edges++;
            end
        end else begin
            fabric_high_edges = 0;
            fabric_reset_edges++;
            if (fabric_reset_edges > RESET_GRACE) begin
                fabric_armed = 1'b1;
            end
        end

        if (fabric_armed) begin
            if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq)) begin
                fail($sformatf("hreadyout (%b), hresp (%b) or irq (%b) unknown at %.3f ns",
                               hreadyout, hresp, irq, $realtime));
            end
            if (fabric_reset_edges > RESET_GRACE && !hreadyout) begin
                fail($sformatf("hreadyout low at %.3f ns while hresetn is low", $realtime));
            end
            if (fabric_reset_edges > RESET_GRACE && irq) begin
                fail($sformatf("irq high at %.3f ns while hresetn is low", $realtime));
            end
        end

        // INTERRUPT
        // irq and the STATUS read data come from the same edge, so they agree exactly. Between reads,
        // irq may rise with an event at any edge but fall only behind a write to STATUS or IRQ_ENABLE.
        if (fabric_armed && hresetn) begin
            if (watch_open && hreadyout && !hresp && !watch_write && watch_address == ADDR_STATUS) begin
                if (irq !== |(hrdata[3:0] & irq_enable)) begin
                    fail($sformatf("irq is %b at %.3f ns with STATUS read as 0x%08h and IRQ_ENABLE 0x%h",
                                   irq, $realtime, hrdata, irq_enable));
                end
                status_known = hrdata[3:0];
            end else if (!irq && (status_known & irq_enable) != 4'h0) begin
                fail($sformatf("irq low at %.3f ns while STATUS bits 0x%h are set and enabled (IRQ_ENABLE 0x%h)",
                               $realtime, status_known, irq_enable));
            end
            if (irq_last && !irq && !irq_may_fall) begin
                fail($sformatf("irq fell at %.3f ns with no STATUS or IRQ_ENABLE write ending at the edge before",
                               $realtime));
            end
            if (!irq_last && irq && irq_enable == 4'h0) begin
                fail($sformatf("irq rose at %.3f ns with IRQ_ENABLE 0", $realtime));
            end

            // data phase ending at this edge, then the address phase taken at it
            irq_may_fall = 1'b0;
            if (watch_open && hreadyout) begin
                if (watch_write && !hresp && watch_address == ADDR_STATUS) begin
                    status_known = status_known & ~hwdata[3:0];
                    irq_may_fall = 1'b1;
                end
                if (watch_write && !hresp && watch_address == ADDR_IRQ_ENABLE) begin
                    irq_enable = hwdata[3:0];
                    irq_may_fall = 1'b1;
                end
                watch_open = 1'b0;
            end
            if (hready && hsel && htrans[1]) begin
                watch_open = 1'b1;
                watch_write = hwrite;
                watch_address = haddr;
            end
            irq_last = irq;
        end else begin
            watch_open = 1'b0;
            status_known = 4'h0;
            irq_enable = 4'h0;
            irq_may_fall = 1'b0;
            irq_last = 1'b0;
        end

        bus_ready = hreadyout;
        bus_resp = hresp;
        bus_rdata = hrdata;
        bus_irq = irq;
    end

    // AHB-LITE MASTER
    // Each step at a falling edge of hclk. The monitor captures the slave outputs at the rising edge
    // before it. A write or a plain read leaves its data phase open, so the next transfer's address
    // phase overlaps it as on a real bus, and a SEQ transfer or a BUSY cycle can follow it.
    function automatic string response_name(input logic error);
        return error ? "ERROR" : "OKAY";
    endfunction

    function automatic string access_name(input bit write);
        return write ? "write" : "read";
    endfunction

    function automatic logic [2:0] size_of(input logic [7:0] attr);
        case (attr[1:0])
            2'd1:    return 3'b000;
            2'd2:    return 3'b001;
            default: return 3'b010;
        endcase
    endfunction

    function automatic int size_bytes(input logic [2:0] size);
        return 1 << size;
    endfunction

    task automatic close_transfer(input logic wait_resp, input int waits);
        if (bus_resp && !wait_resp) begin
            fail($sformatf("ERROR response to 0x%04h without its first cycle (hresp high, hreadyout low)",
                           open_address));
        end
        if (!bus_resp && wait_resp) begin
            fail($sformatf("hresp high in a wait state of an OKAY response to 0x%04h", open_address));
        end
        if (bus_resp !== open_want_error) begin
            fail($sformatf("AHB %s of 0x%04h got %s, expected %s", access_name(open_write), open_address,
                           response_name(bus_resp), response_name(open_want_error)));
        end
        if (open_want_wait && waits == 0) begin
            fail($sformatf("op %0d: %s of 0x%04h had no wait state behind the transfer in flight", open_op,
                           access_name(open_write), open_address));
        end
        if (!bus_resp && !open_write && open_compare && bus_rdata !== open_data) begin
            fail($sformatf("op %0d: read of 0x%04h returned 0x%08h, expected 0x%08h", open_op, open_address,
                           bus_rdata, open_data));
        end
        last_rdata = bus_rdata;
        last_error = bus_resp;
        open_valid = 1'b0;
    endtask

    // Waits for the rising edge with hready high, which ends the open data phase if there is one.
    // The data phase of a BUSY cycle must end at the first edge, with OKAY.
    task automatic wait_ready(input logic [15:0] address);
        int   waits;
        logic wait_resp;
        waits = 0;
        wait_resp = 1'b0;
        forever begin
            @(negedge hclk);
            if (open_busy && (!bus_ready || bus_resp)) begin
                fail($sformatf("BUSY cycle at 0x%04h got a wait state or ERROR", burst_next));
            end
            open_busy = 1'b0;
            if (bus_ready) begin
                break;
            end
            wait_resp = bus_resp;
            waits++;
            if (waits > AHB_WAIT_LIMIT) begin
                fail($sformatf("AHB transfer to 0x%04h still waiting after %0d hclk cycles", address, AHB_WAIT_LIMIT));
            end
        end
        if (open_valid) begin
            close_transfer(wait_resp, waits);
        end
    endtask

    // Between transfers the bus stays parked on the slave with IDLE, as a decoder selecting it by address
    // would leave it. A slave that takes an IDLE cycle for a transfer then rewrites the last register.
    task automatic park_bus();
        hsel = 1'b1;
        htrans = IDLE;
        hwrite = 1'b1;
    endtask

    task automatic ahb_finish();
        if (open_valid || open_busy) begin
            park_bus();
            wait_ready(open_address);
            hwdata = ~hwdata;
        end
        burst_open = 1'b0;
    endtask

    task automatic ahb_start(input int op, input bit write, input logic [15:0] address, input logic [31:0] data,
                             input bit compare, input bit first_cycle, input logic [7:0] attr);
        bit         want_error;
        bit         sequential;
        logic [2:0] size;
        want_error = expect_error;
        expect_error = 1'b0;
        sequential = attr[2];
        size = size_of(attr);
        if (sequential && !(burst_open && burst_write == write && burst_size == size && burst_next == address)) begin
            fail($sformatf("ops.hex: op %0d is a SEQ transfer to 0x%04h that continues no open burst", op, address));
        end
        if (first_cycle) begin
            ahb_finish();
            if (hresetn) begin
                fail($sformatf("op %0d found hresetn already high, with no fabric reset to follow", op));
            end
            @(posedge hresetn);
        end else if (!open_valid && !open_busy) begin
            do begin
                @(negedge hclk);
            end while (!(hresetn && fabric_high_edges > RESET_GRACE));
        end

        // address phase
        hsel = 1'b1;
        htrans = sequential ? SEQ : NONSEQ;
        haddr = address;
        hwrite = write;
        hsize = size;
        wait_ready(address);

        // data phase
        park_bus();
        hwdata = write ? data : 32'h0;
        open_valid = 1'b1;
        open_op = op;
        open_write = write;
        open_address = address;
        open_data = data;
        open_compare = compare;
        open_want_error = want_error;
        open_want_wait = attr[3];
        burst_open = 1'b1;
        burst_write = write;
        burst_size = size;
        burst_next = address + 16'(size_bytes(size));
    endtask

    // BUSY cycles inside a burst carry the address and control of the transfer that follows them.
    // Their data phases carry inverted write data, which a slave that takes them for a write stores.
    task automatic ahb_busy(input int op, input logic [15:0] address, input int cycles);
        if (!(burst_open && burst_next == address) || cycles < 1) begin
            fail($sformatf("ops.hex: op %0d has BUSY at 0x%04h outside an open burst", op, address));
        end
        repeat (cycles) begin
            hsel = 1'b1;
            htrans = BUSY;
            haddr = address;
            hwrite = burst_write;
            hsize = burst_size;
            wait_ready(address);
            hwdata = ~open_data;
            open_busy = 1'b1;
        end
    endtask

    task automatic bus_read(input int op, input logic [15:0] address, output logic [31:0] data, output logic error);
        ahb_start(op, 1'b0, address, 32'h0, 1'b0, 1'b0, 8'h00);
        ahb_finish();
        data = last_rdata;
        error = last_error;
    endtask

    // MEMORY FAULTS
    // Macro numbers follow the bit order of BIST_FAIL. A macro is named by the block that holds it and
    // by the end of its name inside that block.
    function automatic string macro_owner(input int number);
        if (number < 3) begin
            return "u_frame_store";
        end else if (number < 5) begin
            return "u_histogram";
        end else if (number < 11) begin
            return "u_grain";
        end
        return $sformatf("u_lane%0d", (number - 11) / 4);
    endfunction

    function automatic string macro_tail(input int number);
        if (number < 3) begin
            return $sformatf("macro[%0d].u_sram.u_macro", number);
        end else if (number < 5) begin
            return $sformatf("bank[%0d].u_regfile.u_macro", number - 3);
        end else if (number < 7) begin
            return $sformatf("gauss_bank[%0d].u_ram.u_macro", number - 5);
        end else if (number < 11) begin
            return $sformatf("template_bank[%0d].u_ram.u_macro", number - 7);
        end
        return $sformatf("gen_bank[%0d].u_sram.u_macro", (number - 11) % 4);
    endfunction

    // Each op 08 arms one more fault, and all of them stay armed to the end of the run.
    task automatic inject_fault(input logic [15:0] macro, input logic [31:0] data);
        int slot;
        slot = int'(sram_fault_pkg::count);
        if (macro > 26) begin
            fail($sformatf("op 08 names macro %0d, beyond the 27 macros", macro));
            return;
        end
        if (slot >= sram_fault_pkg::SLOTS) begin
            fail($sformatf("op 08 arms more than the %0d faults that the SRAM models hold", sram_fault_pkg::SLOTS));
            return;
        end
        sram_fault_pkg::owner[slot] = macro_owner(int'(macro));
        sram_fault_pkg::tail[slot] = macro_tail(int'(macro));
        sram_fault_pkg::address[slot] = int'(data[15:1]);
        sram_fault_pkg::bit_index[slot] = int'(data[31:16]);
        sram_fault_pkg::stuck_value[slot] = data[0];
        sram_fault_pkg::count = slot + 1;
        sram_fault_pkg::enable = 1'b1;
        $display("run %s: bit %0d of word %0d in %s, %s stuck at %0d", run_name, data[31:16], data[15:1],
                 sram_fault_pkg::owner[slot], sram_fault_pkg::tail[slot], data[0]);
    endtask

    // OPS
    function automatic bit is_gaussian(input logic [15:0] address);
        return address >= ADDR_GAUSSIAN && address < ADDR_GAUSSIAN_END;
    endfunction

    task automatic run_op(input int index);
        logic [7:0]  code;
        logic [7:0]  attr;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] value;
        logic        error;
        int          polls;
        bit          polled;
        code = op_word[index][63:56];
        attr = op_word[index][55:48];
        address = op_word[index][47:32];
        data = op_word[index][31:0];
        if (attr != 8'h00 && !(code inside {8'h01, 8'h02})) begin
            fail($sformatf("ops.hex: op %0d has attributes 0x%02h, which only ops 01 and 02 take", index, attr));
        end
        // A core reset may meet a Gaussian access that is still waiting.
        if (!(code inside {8'h01, 8'h02, 8'h03, 8'h07, 8'h09, 8'h0B, 8'h0F})
            && !(code == 8'h04 && open_valid && is_gaussian(open_address))) begin
            ahb_finish();
        end
        case (code)
            8'h01: begin
                ahb_start(index, 1'b1, address, data, 1'b0, 1'b0, attr);
            end
            8'h02: begin
                if (address == ADDR_STATUS) begin
                    ahb_start(index, 1'b0, address, data, 1'b1, 1'b0, attr);
                    ahb_finish();
                end else begin
                    ahb_start(index, 1'b0, address, data, 1'b1, 1'b0, attr);
                end
            end
            8'h03: begin
                polls = 0;
                do begin
                    bus_read(index, ADDR_COMMAND, value, error);
                    polls++;
                    if (polls > POLL_LIMIT) begin
                        fail($sformatf("op %0d: COMMAND still reads 0x%08h after %0d polls", index, value, POLL_LIMIT));
                    end
                end while (error || value[2:0] !== 3'b000);
            end
            8'h04: begin
                core_reset_request = (data == 0) ? 1 : int'(data);
                wait (core_reset_request == 0);
            end
            8'h05: begin
                fabric_reset_request = (data == 0) ? 1 : int'(data);
                wait (fabric_reset_request == 0);
            end
            8'h06: begin
                repeat (data) @(negedge clk);
            end
            8'h07: begin
                // back-to-back reads, so that every hclk edge of the poll shows STATUS next to irq
                polls = 0;
                polled = 1'b0;
                do begin
                    ahb_start(index, 1'b0, ADDR_STATUS, 32'h0, 1'b0, 1'b0, 8'h00);
                    polled = polls > 0 && !last_error && (last_rdata & data) == data;
                    polls++;
                    if (polls > POLL_LIMIT) begin
                        fail($sformatf("op %0d: STATUS still reads 0x%08h after %0d polls, waiting for 0x%08h",
                                       index, last_rdata, POLL_LIMIT, data));
                    end
                end while (!polled);
                ahb_finish();
            end
            8'h08: begin
                inject_fault(address, data);
            end
            8'h09: begin
                expect_error = 1'b1;
            end
            8'h0A: begin
                // Outputs may still leave for RESET_GRACE edges after rst_n falls.
                wait (rst_n || core_reset_edges > RESET_GRACE);
                if (expected_index > int'(data)) begin
                    fail($sformatf("op %0d: %0d beats were output before the reset, past the next segment at %0d",
                                   index, expected_index, data));
                end
                if (int'(data) > expected_count) begin
                    fail($sformatf("op %0d: segment start %0d is beyond expected.hex", index, data));
                end
                expected_index = int'(data);
            end
            8'h0B: begin
                ahb_start(index, 1'b1, address, data, 1'b0, 1'b1, 8'h00);
            end
            8'h0C: begin
                drain(index, int'(data));
            end
            8'h0D: begin
                sram_fault_pkg::count = 0;
                sram_fault_pkg::enable = 1'b0;
            end
            8'h0E: begin
                clear_until_irq(index, data[3:0]);
            end
            8'h0F: begin
                ahb_busy(index, address, int'(data));
            end
            default: begin
                fail($sformatf("op %0d has unknown code 0x%02h", index, code));
            end
        endcase
    endtask

    // Waits until the output has reached beat `count` of expected.hex, which the model gives as the
    // number of beats that the input so far produces.
    task automatic drain(input int index, input int count);
        longint started;
        if (count > expected_count) begin
            fail($sformatf("op %0d: drain to beat %0d is beyond expected.hex", index, count));
        end
        started = core_cycle;
        while (expected_index < count) begin
            @(negedge clk);
            if (core_cycle - started > BEAT_TIMEOUT) begin
                fail($sformatf("op %0d: drain still waits at output beat %0d of %0d after %0d cycles", index,
                               expected_index, count, BEAT_TIMEOUT));
            end
        end
    endtask

    // A write to STATUS in every hclk cycle, so that the event of a bit meets a clear of it. The bit
    // must stay set for that cycle, which irq shows. One more write clears it.
    task automatic clear_until_irq(input int index, input logic [3:0] bits);
        int cycles;
        if (bits == 4'h0 || irq_enable != bits) begin
            fail($sformatf("op %0d: STATUS clears until irq need IRQ_ENABLE 0x%h, not 0x%h", index, bits, irq_enable));
        end
        if (bus_irq) begin
            fail($sformatf("op %0d: irq already high before the STATUS clears began", index));
        end
        cycles = 0;
        do begin
            ahb_start(index, 1'b1, ADDR_STATUS, {28'h0, bits}, 1'b0, 1'b0, 8'h00);
            cycles++;
            if (cycles > POLL_LIMIT) begin
                fail($sformatf("op %0d: irq still low after %0d STATUS clears, so the event was lost", index, cycles));
            end
        end while (!bus_irq);
        ahb_start(index, 1'b1, ADDR_STATUS, {28'h0, bits}, 1'b0, 1'b0, 8'h00);
        ahb_finish();
    endtask

    function automatic int op_when(input int index);
        return int'(op_word[index][95:64]);
    endfunction

    task automatic run_ops_before(input int beat);
        bit ran;
        ran = 1'b0;
        while (op_index < op_count && op_when(op_index) <= beat) begin
            if (op_when(op_index) < beat) begin
                fail($sformatf("ops.hex: op %0d is due before beat %0d, after an op due at beat %0d",
                               op_index, op_when(op_index), beat));
            end
            run_op(op_index);
            op_index++;
            ran = 1'b1;
        end
        if (ran) begin
            ahb_finish();
            @(negedge clk);
        end
    endtask

    // PIXEL SOURCE
    // The source drives at falling edges of clk and learns of an acceptance from the monitor.
    task automatic drive_idle();
        bit [31:0] junk;
        pix_in_valid = 1'b0;
        if (!steady_source) begin
            junk = next_source_random();
            pix_in_data = {4{junk[29:0]}};
            pix_in_sof = junk[30];
            pix_in_eol = junk[31];
        end
    endtask

    task automatic offer_beat(input int index);
        longint    offered_at;
        bit [31:0] choice;
        pix_in_data = source_beat[index][119:0];
        pix_in_eol = source_beat[index][120];
        pix_in_sof = source_beat[index][121];
        pix_in_valid = 1'b1;
        offered_at = core_cycle;
        forever begin
            @(negedge clk);
            if (accepted_last_edge) begin
                break;
            end
            if (core_cycle - offered_at > BEAT_TIMEOUT) begin
                fail($sformatf("input beat %0d offered for %0d core cycles and not accepted", index, BEAT_TIMEOUT));
            end
            // Withdraw the offer now and then: valid may fall without a transfer.
            choice = next_source_random();
            if (gap_mode && choice[3:0] == 4'd0) begin
                drive_idle();
                @(negedge clk);
                pix_in_data = source_beat[index][119:0];
                pix_in_eol = source_beat[index][120];
                pix_in_sof = source_beat[index][121];
                pix_in_valid = 1'b1;
            end
        end
    endtask

    task automatic run_source();
        bit [31:0] choice;
        int        idle;
        wait (rst_n && hresetn);
        @(negedge clk);
        for (source_index = 0; source_index < source_count; source_index++) begin
            if (source_index > 0 && source_beat[source_index - 1][120]) begin
                idle = source_beat[source_index][121] ? vblank_cycles : hblank_cycles;
                repeat (idle) @(negedge clk);
            end
            run_ops_before(source_index);
            if (gap_mode && source_index > 0 && !source_beat[source_index - 1][120]) begin
                choice = next_source_random();
                if (choice[2:0] == 3'd0) begin
                    repeat (1 + int'(choice[5:4])) @(negedge clk);
                end
            end
            offer_beat(source_index);
            drive_idle();
        end
        run_ops_before(source_count);
        if (op_index != op_count) begin
            fail($sformatf("ops.hex: op %0d is due at beat %0d, after the last of %0d beats",
                           op_index, op_when(op_index), source_count));
        end
    endtask

    // END OF RUN
    task automatic report_window();
        longint nominal;
        longint cycles;
        if (!window_closed) begin
            fail($sformatf("the virus window from beat %0d to beat %0d was not passed", window_first, window_end));
            return;
        end
        nominal = longint'(window_end) - longint'(window_first) + longint'(window_lines) * longint'(hblank_cycles);
        cycles = window_end_cycle - window_start_cycle;
        if (cycles != nominal) begin
            fail($sformatf("virus window lasted %0d core cycles, not the %0d of its %0d lines and their blanking",
                           cycles, nominal, window_lines));
            return;
        end
        $display("run %s: window of %0d lines from beat %0d to beat %0d, %0d core cycles, %0d offering a beat (%.2f%%)",
                 run_name, window_lines, window_first, window_end, cycles, window_offered,
                 100.0 * real'(window_offered) / real'(cycles));
        $display("FIGURE virus_start_ns %.1f", virus_start_ns);
        $display("FIGURE virus_end_ns %.1f", virus_end_ns);
    endtask

    task automatic finish_run();
        longint started;
        real    throughput;
        wait (rst_n && hresetn && core_reset_countdown == 0 && fabric_reset_countdown == 0);
        started = core_cycle;
        while (expected_index < expected_count || reset_rise_cycle >= 0) begin
            @(negedge clk);
            if (quiet_edges > OUTPUT_GAP_LIMIT || core_cycle - started > BEAT_TIMEOUT) begin
                fail($sformatf("output stopped at beat %0d of %0d expected", expected_index, expected_count));
            end
        end

        // Every accepted beat is out or was dropped as discarded, so a beat from now on is a stray one.
        if (accept_cycle_queue.size() != 0) begin
            fail($sformatf("%0d accepted beats were neither output nor discarded", accept_cycle_queue.size()));
        end
        repeat (int'(END_WATCH)) @(negedge clk);

        if (failed) begin
            return;
        end
        $display("run %s: %0d beats offered, %0d accepted, %0d output, %0d ops, %0d core cycles",
                 run_name, source_count, accepted_count, output_count, op_count, core_cycle);
        $display("run %s: %0d output beats timed, %0d of them with no stall", run_name, timed_count, unstalled_count);
        $display("FIGURE cycles %0d", core_cycle);
        if (is_workload) begin
            if (offered_cycles == 0 || unstalled_count == 0) begin
                fail("the workload accepted no beat or output none without a stall, so its figures cannot be formed");
                return;
            end
            throughput = 4.0 * real'(accepted_count) / real'(offered_cycles) / clk_period_ns;
            $display("run %s: %0d beats accepted in %0d cycles with a beat offered, %0d unstalled beats timed",
                     run_name, accepted_count, offered_cycles, unstalled_count);
            $display("FIGURE gpixels_per_s %.4f", throughput);
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE traffic_start_ns %.1f", traffic_start_ns);
            $display("FIGURE traffic_end_ns %.1f", traffic_end_ns);
        end
        if (is_virus) begin
            report_window();
            if (failed) begin
                return;
            end
        end
        $display("BENCH PASS");
        $finish;
    endtask

endmodule
