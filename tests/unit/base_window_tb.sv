`timescale 1ns/1ps
// Settings that a tile row's request to the curve builder takes when an early sof follows the row's last eol.
module base_window_tb;

    // FRAMES
    // The cut frame runs with image 1 and is cut after tile row 2. Image 2, transferred during that frame,
    // has another clip limit and tile size and applies at the early sof. Every tile of image 1 has one
    // luma, so each of its histograms is one bin of 64 samples: clip limit 16 spreads an excess of 48 over
    // the bins and 40 spreads none, and the mean divisor is 64 for image 1's tiles and 24 for image 2's.
    localparam int ROW        = 2;
    localparam int TILE_W_1   = 32;
    localparam int TILE_H_1   = 8;
    localparam int CLIP_1     = 16;
    localparam bit HOLD_1     = 1'b1;
    localparam int TILE_W_2   = 16;
    localparam int TILE_H_2   = 6;
    localparam int CLIP_2     = 40;
    localparam bit HOLD_2     = 1'b0;
    localparam int BLANK      = 100;           // idle cycles after each line
    localparam int CUT_LINE   = (ROW + 1) * TILE_H_1 - 1;

    // EXPECTED OUTCOME
    // The committed behaviour of each delay from the row's last eol to the early sof, in cycles. The
    // request takes the settings in the cycle after row_done rises, and the sof loads the next image at
    // the edge that takes it, so only a sof one cycle behind the eol lands in the request.
    localparam int DELAYS = 3;
    localparam bit NEXT_SETTINGS [1:DELAYS] = '{1'b1, 1'b0, 1'b0};
`ifdef CURVE_HOLD
    // Release 2.2 takes the row's hold from a copy one cycle late, so every delay keeps the cut frame's bit,
    // and the frame store takes none of the held row's words.
    localparam bit ROW_HOLD [1:DELAYS] = '{HOLD_1, HOLD_1, HOLD_1};
    localparam int ROW_WRITES = 0;
`else
    localparam int ROW_WRITES = 16 * 32;
`endif

    localparam logic [15:0] ADDR_COMMAND    = 16'h0004;
    localparam logic [15:0] ADDR_TILE_SIZE  = 16'h0040;
    localparam logic [15:0] ADDR_INC_X      = 16'h0044;
    localparam logic [15:0] ADDR_INC_Y      = 16'h0048;
    localparam logic [15:0] ADDR_CLIP_LIMIT = 16'h004C;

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
    logic [119:0]  pix_out_data;
    logic          pix_out_sof;
    logic          pix_out_eol;
    logic          hsel = 1'b0;
    logic [15:0]   haddr = '0;
    logic [1:0]    htrans = '0;
    logic          hwrite = 1'b0;
    logic [31:0]   hwdata = '0;
    logic          hreadyout;
    logic          hresp;
    logic [31:0]   hrdata;
    logic          irq;
    logic [10:0]   scan_out;

    always #0.5 clk = ~clk;
    always #1.013 hclk = ~hclk;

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
        .pix_out_ready (1'b1),
        .pix_out_data  (pix_out_data),
        .pix_out_sof   (pix_out_sof),
        .pix_out_eol   (pix_out_eol),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (3'd2),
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

    // CHECKS
    int     errors = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // AHB-LITE
    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
        @(negedge hclk);
        hsel   <= 1'b1;
        htrans <= 2'b10;
        hwrite <= 1'b1;
        haddr  <= address;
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
        do @(posedge hclk); while (!hreadyout);
        @(negedge hclk);
        hsel   <= 1'b0;
        htrans <= 2'b00;
        do @(posedge hclk); while (!hreadyout);
        data = hrdata;
    endtask

    // An image and its transfer to the core, which has ended when COMMAND[0] reads 0.
    task automatic commit_image(input int tile_w, input int tile_h, input int clip, input bit hold);
        logic [31:0] command;
        ahb_write(ADDR_TILE_SIZE, {6'd0, 10'(tile_h), 6'd0, 10'(tile_w)});
        ahb_write(ADDR_INC_X, ((1 << 21) + tile_w - 1) / tile_w);
        ahb_write(ADDR_INC_Y, ((1 << 21) + tile_h - 1) / tile_h);
        ahb_write(ADDR_CLIP_LIMIT, {15'd0, hold, 16'(clip)});
        ahb_write(ADDR_COMMAND, 32'd1);
        do ahb_read(ADDR_COMMAND, command); while (command[0]);
    endtask

    // SOURCE
    // Every pixel of a beat carries the luma of its tile column in all three components.
    function automatic logic [9:0] tile_luma(input int column);
        return 10'(100 + 10 * column);
    endfunction

    task automatic send_beat(input logic sof, input logic eol, input logic [9:0] luma, output longint taken);
        @(negedge clk);
        pix_in_valid <= 1'b1;
        pix_in_sof   <= sof;
        pix_in_eol   <= eol;
        pix_in_data  <= {4{luma, luma, luma}};
        do @(posedge clk); while (!pix_in_ready);
        taken = cycle;
    endtask

    task automatic source_idle(input int cycles);
        @(negedge clk);
        pix_in_valid <= 1'b0;
        pix_in_sof   <= 1'b0;
        pix_in_eol   <= 1'b0;
        repeat (cycles) @(posedge clk);
    endtask

    // Lines first to last of a frame of tile width tile_w, from beat first of the first line. Returns the
    // edge that took the last beat.
    task automatic send_lines(input int tile_w, input int first_line, input int last_line, input int first,
                              output longint taken);
        for (int line = first_line; line <= last_line; line++) begin
            for (int beat = (line == first_line) ? first : 0; beat < 4 * tile_w; beat++) begin
                send_beat(line == 0 && beat == 0, beat == 4 * tile_w - 1, tile_luma(4 * beat / tile_w), taken);
            end
            if (line != last_line) begin
                source_idle(BLANK);
            end
        end
    endtask

    task automatic wait_idle(input int cycles);
        int quiet;
        quiet = 0;
        while (quiet < cycles) begin
            @(posedge clk);
            quiet = (pix_in_ready && !pix_out_valid && !u_dut.u_histogram.build_busy) ? quiet + 1 : 0;
        end
    endtask

    // BUILDER WORDS OF THE ROW
    // The first 512 words that the builder offers for tile row ROW after the cut are kept by tile and
    // segment, whether or not the frame store writes them. The next frame's own row ROW comes far later.
    logic [33:0] built [16][32];
    int          built_count = 0;
    int          built_writes = 0;         // words that a frame-store macro wrote
    bit          capture = 1'b0;

    always @(posedge clk) begin
        if (capture && built_count < 16 * 32 && u_dut.u_histogram.build_valid && u_dut.u_histogram.build_ready
            && u_dut.u_histogram.build_row == 4'(ROW)) begin
            built[u_dut.u_histogram.build_col][u_dut.u_histogram.build_segment] = u_dut.u_histogram.build_word;
            built_count++;
            built_writes += int'(u_dut.u_frame_store.macro[0].ce && u_dut.u_frame_store.macro[0].we)
                            + int'(u_dut.u_frame_store.macro[1].ce && u_dut.u_frame_store.macro[1].we)
                            + int'(u_dut.u_frame_store.macro[2].ce && u_dut.u_frame_store.macro[2].we);
        end
    end

    int row_requests = 0;
    bit request_window = 1'b0;

    always @(posedge clk) begin
        if (request_window && u_dut.u_input.row_done) begin
            row_requests++;
        end
    end

    // The curve builder's word for segment s of a tile whose samples all have one luma, by the steps of
    // the specification (Curve builder).
    function automatic logic [33:0] tile_word(input int samples, input int luma, input int clip, input int width,
                                              input int height, input int segment);
        int counts [32];
        int excess;
        int total;
        int cdf;
        int level [33];
        int sum;
        int divisor;
        int mean;
        excess = 0;
        total = 0;
        for (int s = 0; s < 32; s++) begin
            counts[s] = (s == luma / 32) ? samples : 0;
            if (counts[s] > clip) begin
                excess += counts[s] - clip;
                counts[s] = clip;
            end
        end
        for (int s = 0; s < 32; s++) begin
            counts[s] += excess >> 5;
            total += counts[s];
        end
        cdf = 0;
        for (int s = 0; s < 32; s++) begin
            level[s] = total == 0 ? 128 * s : cdf * 4095 / total;
            cdf += counts[s];
        end
        level[32] = total == 0 ? 4096 : 4095;
        sum = samples * luma;
        divisor = width * height;
        if (total == 0) begin
            mean = 512;
        end else if ((sum >> 10) >= divisor) begin
            mean = 1023;
        end else begin
            mean = sum / divisor;
        end
        return {10'(mean), 12'(level[segment + 1] - level[segment]), 12'(level[segment])};
    endfunction

    // 0 when every word of the row is that of image 1's settings, 1 when of image 2's, else -1.
    function automatic int builder_settings(output string mismatch);
        bit own;
        bit next;
        int samples;
        logic [33:0] own_word;
        logic [33:0] next_word;
        own = 1'b1;
        next = 1'b1;
        mismatch = "";
        samples = (TILE_W_1 / 4) * TILE_H_1;
        for (int column = 0; column < 16; column++) begin
            for (int segment = 0; segment < 32; segment++) begin
                own_word = tile_word(samples, tile_luma(column), CLIP_1, TILE_W_1 / 4, TILE_H_1, segment);
                next_word = tile_word(samples, tile_luma(column), CLIP_2, TILE_W_2 / 4, TILE_H_2, segment);
                own &= built[column][segment] === own_word;
                next &= built[column][segment] === next_word;
                if (mismatch == "" && built[column][segment] !== own_word && built[column][segment] !== next_word) begin
                    mismatch = $sformatf("tile %0d segment %0d: word 0x%09h, 0x%09h by image 1, 0x%09h by image 2",
                                         column, segment, built[column][segment], own_word, next_word);
                end
            end
        end
        return own ? 0 : next ? 1 : -1;
    endfunction

    function automatic string settings_name(input int source);
        return source == 0 ? "its own frame's" : source == 1 ? "the next frame's" : "neither frame's";
    endfunction

    // ONE CUT
    // A frame of image 1 cut by an early sof taken `delay` cycles after the eol that ends tile row ROW,
    // then a whole frame of image 2.
    task automatic cut_after_row(input int delay);
        longint eol_edge;
        longint sof_edge;
        longint taken;
        int     request_source;
        int     word_source;
        string  mismatch;
        logic [15:0] clip;
        logic [7:0]  width;
        logic [9:0]  height;

        commit_image(TILE_W_1, TILE_H_1, CLIP_1, HOLD_1);
        repeat (200) @(posedge clk);
        built_count = 0;
        built_writes = 0;
        row_requests = 0;
        foreach (built[column, segment]) begin
            built[column][segment] = 'x;
        end

        // the frame of image 1, with image 2 transferred during its first lines
        fork
            send_lines(TILE_W_1, 0, CUT_LINE, 0, eol_edge);
            begin
                repeat (300) @(posedge clk);
                commit_image(TILE_W_2, TILE_H_2, CLIP_2, HOLD_2);
            end
        join
        if (u_dut.u_input.clip_limit !== 16'(CLIP_1) || u_dut.u_input.tile_w !== 10'(TILE_W_1)) begin
            fail($sformatf("delay %0d: the cut frame runs with clip %0d and tile width %0d, not image 1's",
                           delay, u_dut.u_input.clip_limit, u_dut.u_input.tile_w));
        end
        capture = 1'b1;

        // the early sof, after delay - 1 cycles without a beat
        request_window = 1'b1;
        if (delay > 1) begin
            @(negedge clk);
            pix_in_valid <= 1'b0;
            repeat (delay - 2) @(negedge clk);
        end
        if (u_dut.image_ready !== 1'b1) begin
            fail($sformatf("delay %0d: image 2 is not ready at the early sof", delay));
        end
        send_beat(1'b1, 1'b0, tile_luma(0), sof_edge);
        if (sof_edge - eol_edge != delay) begin
            fail($sformatf("delay %0d: the sof was taken %0d cycles after the eol of line %0d", delay,
                           sof_edge - eol_edge, CUT_LINE));
        end

        // the request of the row
        repeat (20) @(posedge clk);
        request_window = 1'b0;
        clip   = u_dut.u_histogram.request_clip_q;
        width  = u_dut.u_histogram.request_width_q;
        height = u_dut.u_histogram.request_height_q;
        if (row_requests != 1 || u_dut.u_histogram.request_row_q !== 4'(ROW)) begin
            fail($sformatf("delay %0d: %0d row requests around the cut, the last for row %0d, expected one for row %0d",
                           delay, row_requests, u_dut.u_histogram.request_row_q, ROW));
        end
        if (u_dut.u_input.clip_limit !== 16'(CLIP_2) || u_dut.u_input.tile_w !== 10'(TILE_W_2)) begin
            fail($sformatf("delay %0d: image 2 did not apply at the early sof", delay));
        end
        if (clip === 16'(CLIP_1) && width === 8'(TILE_W_1 / 4) && height === 10'(TILE_H_1)) begin
            request_source = 0;
        end else if (clip === 16'(CLIP_2) && width === 8'(TILE_W_2 / 4) && height === 10'(TILE_H_2)) begin
            request_source = 1;
        end else begin
            request_source = -1;
        end
        $display("delay %0d: sof taken %0d cycle%s after the eol that ends tile row %0d; the request took clip %0d, width %0d, height %0d, %s settings",
                 delay, sof_edge - eol_edge, sof_edge - eol_edge == 1 ? "" : "s", ROW, clip, width, height,
                 settings_name(request_source));
`ifdef CURVE_HOLD
        $display("delay %0d: the row's build_hold is %b, %s value", delay, u_dut.u_histogram.build_hold,
                 u_dut.u_histogram.build_hold === HOLD_1 ? "the cut frame's" : "the next frame's");
        if (u_dut.u_histogram.build_hold !== ROW_HOLD[delay]) begin
            fail($sformatf("delay %0d: build_hold %b, expected %b", delay, u_dut.u_histogram.build_hold, ROW_HOLD[delay]));
        end
`endif

        // the rest of the frame of image 2, during which the builder finishes the row
        send_lines(TILE_W_2, 0, 9 * TILE_H_2 - 1, 1, taken);
        source_idle(0);
        capture = 1'b0;
        if (built_count != 16 * 32) begin
            fail($sformatf("delay %0d: the builder offered %0d words for row %0d, not 512", delay, built_count, ROW));
        end
        word_source = builder_settings(mismatch);
        $display("delay %0d: the builder's words for row %0d are those of %s settings%s", delay, ROW,
                 settings_name(word_source), mismatch == "" ? "" : {" (", mismatch, ")"});
        $display("delay %0d: the frame store wrote %0d of the row's %0d words", delay, built_writes, built_count);
        if (built_writes != ROW_WRITES) begin
            fail($sformatf("delay %0d: the frame store wrote %0d words of row %0d, expected %0d", delay, built_writes,
                           ROW, ROW_WRITES));
        end
        if (request_source != word_source) begin
            fail($sformatf("delay %0d: the request and the builder's words disagree", delay));
        end
        if (request_source == 1) begin
            $display("delay %0d: row built with the next frame's clip limit and tile size", delay);
        end else if (request_source == 0) begin
            $display("delay %0d: row built with its own frame's clip limit and tile size", delay);
        end
        if (request_source != int'(NEXT_SETTINGS[delay])) begin
            fail($sformatf("delay %0d: row built with %s settings, expected %s", delay, settings_name(request_source),
                           settings_name(int'(NEXT_SETTINGS[delay]))));
        end
        wait_idle(500);
    endtask

    // WATCHDOG
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $error("base window bench timed out");
        $finish;
    end

    // SEQUENCE
    initial begin
        repeat (10) @(posedge clk);
        hresetn = 1'b1;
        rst_n   = 1'b1;
        wait_idle(100);
        for (int delay = 1; delay <= DELAYS; delay++) begin
            cut_after_row(delay);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("base window bench failed");
        end
        $finish;
    end

endmodule
