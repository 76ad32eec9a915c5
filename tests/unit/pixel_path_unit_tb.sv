`timescale 1ns/1ps
// Pixel path through delphos_tmo: beat order, tags, latency, back-pressure, refills and resets.
module pixel_path_unit_tb;

    localparam int TILE_W   = 16;
    localparam int TILE_H   = 6;
    localparam int BEATS    = 4 * TILE_W;
    localparam int LINES    = 9 * TILE_H;
    localparam int INC_X    = ((1 << 20) + TILE_W - 1) / TILE_W;
    localparam int INC_Y    = ((1 << 20) + TILE_H - 1) / TILE_H;
    localparam int BLANKING = 261;   // idle cycles after an eol in raster mode, so the next beat comes 262 later
    localparam int VBLANK   = 4000;  // before a raster frame: the curve builder must have left row 8's bank

    // The output register takes a beat 22 edges after the edge that accepted it, so the two
    // transfers are 23 sampling edges apart when the output is not stalled.
    localparam int LATENCY  = 23;

    // DUT
    logic          clk = 1'b0;
    logic          hclk = 1'b0;
    logic          rst_n = 1'b0;
    logic          hresetn = 1'b0;
    logic          pix_in_valid = 1'b0;
    logic          pix_in_ready;
    logic [119:0]  pix_in_data = '0;
    logic          pix_in_sof = 1'b0;
    logic          pix_in_eol = 1'b0;
    logic          pix_out_valid;
    logic          pix_out_ready = 1'b0;
    logic [119:0]  pix_out_data;
    logic          pix_out_sof;
    logic          pix_out_eol;
    logic          hsel = 1'b0;
    logic [15:0]   haddr = '0;
    logic [1:0]    htrans = '0;
    logic          hwrite = 1'b0;
    logic [2:0]    hsize = 3'd2;
    logic [31:0]   hwdata = '0;
    logic          hreadyout;
    logic          hresp;
    logic [31:0]   hrdata;
    logic          irq;
    logic [10:0]   scan_out;

    always #0.5 clk = ~clk;
    always #1.0 hclk = ~hclk;

    delphos_tmo u_dut (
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
        .hready        (hreadyout),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (11'd0),
        .scan_out      (scan_out)
    );

    // EXPECTED BEATS
    typedef struct {
        logic          sof;
        logic          eol;
        logic [119:0]  data;
        bit            held;        // early sof, waits in the input stage
        bit            identity;    // default curve: the lanes return the input luma
        int            line;
        int            beat;
        longint        accepted;
    } beat_t;

    beat_t   expected[$];
    longint  cycle = 0;
    int      errors = 0;
    int      beats_in = 0;
    int      beats_out = 0;
    int      lines_stalled = 0;
    bit      curves_ready = 1'b0;
    bit      use_store = 1'b0;
    bit      backpressure = 1'b0;
    bit      long_stalls = 1'b0;
    bit      raster = 1'b0;
    bit      in_reset = 1'b1;
    bit      source_stop = 1'b0;
    int      max_latency = 0;
    event    sof_taken;
    longint  reset_release = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // SOURCE
    task automatic send_beat(input logic sof, input logic eol, input int line, input int beat, input int gap,
                             input bit keep, input bit held, input bit must_flow);
        beat_t       record;
        int          waited;
        logic [119:0] data;
        for (int k = 0; k < 4; k++) begin
            data[30 * k +: 30] = {$urandom} % (1 << 30);
        end
        if (gap > 0) begin
            @(negedge clk);
            pix_in_valid <= 1'b0;
            repeat (gap - 1) @(negedge clk);
        end
        @(negedge clk);
        pix_in_valid <= 1'b1;
        pix_in_sof   <= sof;
        pix_in_eol   <= eol;
        pix_in_data  <= data;
        waited = 0;
        forever begin
            @(posedge clk);
            if (source_stop) begin
                return;
            end
            if (pix_in_ready) begin
                break;
            end
            waited++;
        end
        if (must_flow && waited != 0) begin
            lines_stalled++;
            fail($sformatf("beat %0d of line %0d waited %0d cycles inside a raster line or after its blanking", beat, line, waited));
        end
        if (sof) begin
            ->sof_taken;
        end
        if (keep) begin
            record.sof      = sof;
            record.eol      = eol;
            record.data     = data;
            record.held     = held;
            record.identity = !use_store;
            record.line     = line;
            record.beat     = beat;
            record.accepted = cycle;
            expected.push_back(record);
            beats_in++;
        end
    endtask

    task automatic source_idle();
        @(negedge clk);
        pix_in_valid <= 1'b0;
    endtask

    function automatic int gap_before(input int line, input int beat);
        if (raster) begin
            return (beat != 0) ? 0 : ((line == 0) ? VBLANK : BLANKING);
        end
        return ($urandom % 100 < 30) ? $urandom % 4 : 0;
    endfunction

    // A frame of `lines` full lines and `extra` beats of one more, early-sof flagged on its first beat.
    task automatic send_frame(input int lines, input int extra, input bit early);
        for (int line = 0; line < lines + (extra > 0 ? 1 : 0); line++) begin
            for (int beat = 0; beat < ((line < lines) ? BEATS : extra); beat++) begin
                if (source_stop) begin
                    return;
                end
                send_beat(line == 0 && beat == 0, beat == BEATS - 1, line, beat, gap_before(line, beat), 1'b1,
                          early && line == 0 && beat == 0, raster);
            end
        end
        source_idle();
        if (lines == LINES) begin
            curves_ready = 1'b1;
        end
    endtask

    // SINK
    logic          held_valid = 1'b0;
    logic [121:0]  held_beat;
    int            stall_left = 0;

    always @(negedge clk) begin
        if (!backpressure) begin
            pix_out_ready <= 1'b1;
        end else if (long_stalls) begin
            if (stall_left > 0) begin
                stall_left    <= stall_left - 1;
                pix_out_ready <= 1'b0;
            end else if ($urandom % 100 < 3) begin
                stall_left    <= 20 + $urandom % 80;
                pix_out_ready <= 1'b0;
            end else begin
                pix_out_ready <= 1'b1;
            end
        end else begin
            pix_out_ready <= ($urandom % 100) < 55;
        end
    end

    always @(posedge clk) begin
        if (!in_reset) begin
            if (held_valid && (!pix_out_valid || {pix_out_sof, pix_out_eol, pix_out_data} != held_beat)) begin
                fail("pix_out changed before it was taken");
            end
            held_valid <= pix_out_valid && !pix_out_ready;
            held_beat  <= {pix_out_sof, pix_out_eol, pix_out_data};
            if (pix_out_valid && pix_out_ready) begin
                beats_out++;
                if (expected.size() == 0) begin
                    fail("output beat with none expected");
                end else begin
                    beat_t front;
                    int latency;
                    front = expected.pop_front();
                    latency = int'(cycle - front.accepted);
                    if (pix_out_sof !== front.sof || pix_out_eol !== front.eol) begin
                        fail($sformatf("line %0d beat %0d tags sof %b eol %b, expected %b %b", front.line, front.beat, pix_out_sof, pix_out_eol, front.sof, front.eol));
                    end
                    for (int k = 0; k < 4; k++) begin
                        if (front.identity && pix_out_data[30 * k +: 10] !== front.data[30 * k +: 10]) begin
                            fail($sformatf("line %0d beat %0d pixel %0d luma %h on the default curve, input %h",
                                           front.line, front.beat, k, pix_out_data[30 * k +: 10], front.data[30 * k +: 10]));
                        end
                    end
                    if (!front.held && latency < LATENCY) begin
                        fail($sformatf("latency %0d below %0d", latency, LATENCY));
                    end
                    if (!front.held && !backpressure && latency != LATENCY) begin
                        fail($sformatf("latency %0d without a stall, expected %0d", latency, LATENCY));
                    end
                    if (!front.held && latency > max_latency && !backpressure) begin
                        max_latency = latency;
                    end
                end
            end
        end else begin
            held_valid <= 1'b0;
        end
    end

    // AHB-LITE
    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
        @(negedge hclk);
        hsel   <= 1'b1;
        htrans <= 2'b10;
        hwrite <= 1'b1;
        haddr  <= address;
        hsize  <= 3'd2;
        do @(posedge hclk); while (!hreadyout);
        @(negedge hclk);
        hsel   <= 1'b0;
        htrans <= 2'b00;
        hwdata <= data;
        do @(posedge hclk); while (!hreadyout);
    endtask

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
        @(negedge hclk);
        hsel   <= 1'b1;
        htrans <= 2'b10;
        hwrite <= 1'b0;
        haddr  <= address;
        hsize  <= 3'd2;
        do @(posedge hclk); while (!hreadyout);
        @(negedge hclk);
        hsel   <= 1'b0;
        htrans <= 2'b00;
        do @(posedge hclk); while (!hreadyout);
        data = hrdata;
    endtask

    task automatic wait_drained();
        int guard;
        guard = 0;
        while (expected.size() != 0 && guard < 20000) begin
            @(posedge clk);
            guard++;
        end
        if (expected.size() != 0) begin
            fail($sformatf("%0d beats never came out", expected.size()));
            expected.delete();
        end
    endtask

    // A core reset alone, with beats in flight: both pixel ports idle within three cycles.
    task automatic core_reset_in_traffic();
        source_stop = 1'b1;
        @(negedge clk);
        rst_n <= 1'b0;
        in_reset = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        if (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0) begin
            fail("pixel ports not idle three cycles after rst_n fell");
        end
        expected.delete();
        repeat (20) @(posedge clk);
        @(negedge clk);
        pix_in_valid <= 1'b0;
        rst_n        <= 1'b1;
        reset_release = cycle;
        curves_ready = 1'b0;
        use_store    = 1'b0;
    endtask

    task automatic wait_ready_after_reset();
        int guard;
        guard = 0;
        while (pix_in_ready !== 1'b1 && guard < 5000) begin
            @(posedge clk);
            if (pix_out_valid !== 1'b0) begin
                fail("pix_out_valid before the first beat");
            end
            guard++;
        end
        if (cycle - reset_release < 512) begin
            fail($sformatf("pix_in_ready rose %0d cycles after reset, before the default fill could end", cycle - reset_release));
        end
        if (pix_in_ready !== 1'b1) begin
            fail("pix_in_ready never rose after reset");
        end
        in_reset = 1'b0;
    endtask

    // WATCHDOG
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    // SEQUENCE
    initial begin
        logic [31:0] command;
        repeat (10) @(posedge clk);
        hresetn = 1'b1;
        rst_n   = 1'b1;
        reset_release = cycle;
        repeat (10) @(posedge hclk);

        // settings for small tiles, committed before the first frame
        ahb_write(16'h0040, {6'd0, 10'(TILE_H), 6'd0, 10'(TILE_W)});
        ahb_write(16'h0044, INC_X);
        ahb_write(16'h0048, INC_Y);
        ahb_write(16'h0004, 32'd1);
        do ahb_read(16'h0004, command); while (command[0]);
        wait_ready_after_reset();
        repeat (100) @(posedge clk);

        // beats before the first sof are dropped
        for (int i = 0; i < 5; i++) begin
            send_beat(1'b0, i == 2, 0, 0, 1, 1'b0, 1'b0, 1'b0);
        end
        source_idle();

        // frames with source gaps and no output stall; a grain command waits for the early sof
        use_store = curves_ready;
        send_frame(LINES, 0, 1'b0);
        use_store = curves_ready;
        fork
            send_frame(20, 13, 1'b0);
            begin
                @(sof_taken);
                repeat (500) @(posedge clk);
                ahb_write(16'h0004, 32'd2);
            end
        join
        use_store = curves_ready;
        send_frame(LINES, 0, 1'b1);

        // raster timing: no stall inside a line, the next line 262 cycles after an eol
        raster = 1'b1;
        use_store = curves_ready;
        send_frame(LINES, 0, 1'b0);
        raster = 1'b0;
        wait_drained();

        // back-pressure, short and long stalls, with a grain command and a memory test between frames
        backpressure = 1'b1;
        use_store = curves_ready;
        fork
            send_frame(LINES, 0, 1'b0);
            begin
                @(sof_taken);
                repeat (2000) @(posedge clk);
                ahb_write(16'h0004, 32'd2);
            end
        join
        long_stalls = 1'b1;
        use_store = curves_ready;
        fork
            send_frame(LINES, 0, 1'b0);
            begin
                @(sof_taken);
                repeat (2000) @(posedge clk);
                ahb_write(16'h0004, 32'd4);
            end
        join
        curves_ready = 1'b0;
        wait_drained();

        // the default curve after the memory test, under short stalls
        long_stalls = 1'b0;
        use_store = curves_ready;
        send_frame(LINES, 0, 1'b0);
        wait_drained();
        backpressure = 1'b0;

        // core reset in mid-frame, then a frame on the default curve
        use_store = curves_ready;
        fork
            send_frame(LINES, 0, 1'b0);
            begin
                repeat (1500) @(posedge clk);
                do @(posedge clk); while (!(pix_in_valid && pix_in_ready));
                repeat (5) @(posedge clk);
                core_reset_in_traffic();
            end
        join
        source_stop = 1'b0;
        wait_ready_after_reset();
        repeat (50) @(posedge clk);
        backpressure = 1'b1;
        long_stalls  = 1'b1;
        use_store = curves_ready;
        send_frame(LINES, 0, 1'b0);
        wait_drained();

        $display("beats in %0d, out %0d, latency without stall %0d", beats_in, beats_out, max_latency);
        if (beats_in == 0 || max_latency != LATENCY) begin
            fail("no unstalled beat measured");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
