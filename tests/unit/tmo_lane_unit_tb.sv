`timescale 1ns/1ps
// Unit testbench of tmo_lane against the lane formulas, with stalls, settings switches, refills and BIST.
module tmo_lane_unit_tb #(
    parameter int W = 10                 // the lane's default; the vector file is for 10
);

    localparam int LAST = 18;            // output register stage
    localparam int ENTRIES = 41;
    localparam int VECTOR_WORDS = 4096;
    localparam int BANK_BASE = ENTRIES;
    localparam int BEAT_BASE = ENTRIES + 1024;

    typedef int image_t [ENTRIES];

    typedef struct {
        bit valid;
        bit sof;
        bit eol;
        bit sw;
        int y;
        int cb;
        int cr;
        int fx;
        int fy;
        int px;
        int py;
        int edge_x;
        int edge_y;
        int col_even;
        int col_odd;
        int grain;
        int image;
        int expect_y;
        int expect_cb;
        int expect_cr;
        int file_y;                      // -1 when the beat has no vector-file expectation
        int file_cb;
        int file_cr;
    } beat_t;

    // CLOCK AND DUT
    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    logic         rst_n;
    logic         in_advance;
    logic         in_valid;
    logic         in_sof;
    logic         in_eol;
    logic         in_switch;
    logic [9:0]   in_y;
    logic [9:0]   in_cb;
    logic [9:0]   in_cr;
    logic [W-1:0] in_fx;
    logic [W-1:0] in_fy;
    logic         in_px;
    logic         in_py;
    logic         in_edge_x;
    logic         in_edge_y;
    logic [2:0]   in_col_even;
    logic [2:0]   in_col_odd;
    logic [9:0]   in_grain;
    logic         out_valid;
    logic         out_sof;
    logic         out_eol;
    logic         out_switch;
    logic [9:0]   out_y;
    logic [9:0]   out_cb;
    logic [9:0]   out_cr;
    logic         ld_en;
    logic         ld_row_parity;
    logic [7:0]   ld_addr;
    logic [33:0]  ld_data_even;
    logic [33:0]  ld_data_odd;
    logic         cfg_valid;
    logic [5:0]   cfg_addr;
    logic [11:0]  cfg_data;
    logic         bist_start;
    logic         bist_done;
    logic [3:0]   bist_fail;
    logic [1:0]   scan_out;

    tmo_lane #(
        .WEIGHT_BITS (W)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out),
        .in_advance    (in_advance),
        .in_valid      (in_valid),
        .in_sof        (in_sof),
        .in_eol        (in_eol),
        .in_switch     (in_switch),
        .in_y          (in_y),
        .in_cb         (in_cb),
        .in_cr         (in_cr),
        .in_fx         (in_fx),
        .in_fy         (in_fy),
        .in_px         (in_px),
        .in_py         (in_py),
        .in_edge_x     (in_edge_x),
        .in_edge_y     (in_edge_y),
        .in_col_even   (in_col_even),
        .in_col_odd    (in_col_odd),
        .in_grain      (in_grain),
        .out_valid     (out_valid),
        .out_sof       (out_sof),
        .out_eol       (out_eol),
        .out_switch    (out_switch),
        .out_y         (out_y),
        .out_cb        (out_cb),
        .out_cr        (out_cr),
        .ld_en         (ld_en),
        .ld_row_parity (ld_row_parity),
        .ld_addr       (ld_addr),
        .ld_data_even  (ld_data_even),
        .ld_data_odd   (ld_data_odd),
        .cfg_valid     (cfg_valid),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .bist_start    (bist_start),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // SCOREBOARD STATE
    logic [127:0] vectors [VECTOR_WORDS];
    logic [33:0]  shadow [4][256];
    image_t       images [$];
    image_t       pending;
    int           frame_image;
    beat_t        beat_queue [$];
    beat_t        current;
    beat_t        stage [LAST+1];
    int           grain_history [$];
    bit           spine_advance;
    bit           model_advance;
    bit           checking;
    bit           switch_left;
    int           stall_percent;
    int           stall_run;
    int           errors;
    int           checked_beats;
    int           file_beats;
    int           switches_seen;

    // REFERENCE MODEL
    function automatic int entry_mask(int entry);
        if (entry <= 16) begin
            return (1 << W) - 1;
        end
        if (entry <= 33) begin
            return 255;
        end
        if (entry == 34) begin
            return 3;
        end
        if (entry == 40) begin
            return 4095;
        end
        return 1023;
    endfunction

    function automatic image_t reset_image();
        image_t image;
        for (int i = 0; i < ENTRIES; i++) begin
            image[i] = 0;
        end
        for (int i = 0; i < 16; i++) begin
            image[i] = (1 << W) - 1;
        end
        image[16] = 1;
        image[36] = 1023;
        image[38] = 1023;
        image[39] = 16;
        image[40] = 'h400;
        return image;
    endfunction

    function automatic longint clamp(longint value, longint low, longint high);
        longint result;
        result = (value < low) ? low : value;
        return (result > high) ? high : result;
    endfunction

    function automatic void reciprocal(input longint x, output int exponent, output longint result);
        longint mantissa;
        longint seed;
        longint correction;
        exponent = 0;
        for (int i = 0; i < 62; i++) begin
            if (((x >> i) & 1) == 1) begin
                exponent = i;
            end
        end
        mantissa = (exponent <= 15) ? (x << (15 - exponent)) : (x >> (exponent - 15));
        seed = 131072 / (2 * ((mantissa >> 9) & 63) + 129);
        correction = (64'sd1 << 26) - mantissa * seed;
        if (x < 1 || correction <= 0) begin
            $error("reference: reciprocal of %0d out of range", x);
        end
        result = (seed * correction) >> 15;
    endfunction

    function automatic void reference(inout beat_t beat);
        image_t image;
        longint range_floor;
        longint fx_effective;
        longint fy_effective;
        longint weight_sum;
        longint numerator;
        longint slope_sum;
        longint spatial_sum;
        longint scaled_numerator;
        longint scaled_slope;
        longint luma12;
        longint blended_slope;
        longint luma10;
        longint reciprocal_sum;
        longint reciprocal_luma;
        longint ratio;
        longint chroma [2];
        longint points [17];
        longint scale;
        longint grain_scaled;
        longint grain_term;
        int     exponent;
        int     shift;

        image = images[beat.image];
        range_floor  = (image[16] > 1) ? image[16] : 1;
        fx_effective = beat.edge_x ? 0 : beat.fx;
        fy_effective = beat.edge_y ? 0 : beat.fy;
        weight_sum   = 0;
        numerator    = 0;
        slope_sum    = 0;
        spatial_sum  = 0;
        for (int p = 0; p < 2; p++) begin
            for (int q = 0; q < 2; q++) begin
                logic [33:0] word;
                longint level;
                longint slope;
                longint mean;
                longint curve;
                longint range_weight;
                longint weight_x;
                longint weight_y;
                longint spatial;
                longint weight;
                word  = shadow[2 * p + q][((q == 1 ? beat.col_odd : beat.col_even) << 5) | (beat.y >> 5)];
                level = longint'(word[11:0]);
                slope = longint'(word[23:12]);
                mean  = longint'(word[33:24]);
                curve = level + ((slope * (beat.y & 31)) >> 5);
                curve = (curve > 4095) ? 4095 : curve;
                range_weight = image[(beat.y > mean ? beat.y - mean : mean - beat.y) >> 6];
                range_weight = (range_weight > range_floor) ? range_weight : range_floor;
                weight_x = (q == beat.px) ? (1 << W) - fx_effective : fx_effective;
                weight_y = (p == beat.py) ? (1 << W) - fy_effective : fy_effective;
                spatial  = (weight_x * weight_y) >> W;
                weight   = range_weight * spatial;
                weight_sum  += weight;
                numerator   += weight * curve;
                slope_sum   += weight * slope;
                spatial_sum += spatial;
            end
        end
        if (weight_sum < range_floor * spatial_sum) begin
            $error("reference: weight sum %0d below the floor times %0d", weight_sum, spatial_sum);
        end

        reciprocal(weight_sum, exponent, reciprocal_sum);
        shift = exponent - 15;
        scaled_numerator = (shift >= 0) ? (numerator >> shift) : (numerator << -shift);
        scaled_slope     = (shift >= 0) ? (slope_sum >> shift) : (slope_sum << -shift);
        luma12        = clamp((scaled_numerator * reciprocal_sum + (64'sd1 << 34)) >> 35, 0, 4095);
        blended_slope = clamp((scaled_slope * reciprocal_sum + (64'sd1 << 34)) >> 35, 0, 4095);
        luma10        = clamp((luma12 + 2) >> 2, 0, 1023);

        if (beat.y < ((image[39] > 1) ? image[39] : 1)) begin
            ratio = 256;
        end else begin
            reciprocal(beat.y, exponent, reciprocal_luma);
            ratio = clamp((luma12 * reciprocal_luma + (64'sd1 << (exponent + 13))) >> (exponent + 14), 0, image[40]);
        end
        chroma[0] = 512 + (((beat.cb - 512) * ratio) >>> 8);
        chroma[1] = 512 + (((beat.cr - 512) * ratio) >>> 8);
        for (int c = 0; c < 2; c++) begin
            chroma[c] = clamp(clamp(chroma[c], 0, 1023), image[37], image[38]);
        end

        for (int i = 0; i < 17; i++) begin
            points[i] = image[17 + i];
        end
        scale = points[beat.y >> 6] + (((points[(beat.y >> 6) + 1] - points[beat.y >> 6]) * (beat.y & 63)) >>> 6);
        grain_scaled = (beat.grain * scale + (64'sd1 << (7 + image[34]))) >>> (8 + image[34]);
        grain_term   = (grain_scaled * blended_slope) >>> 7;

        beat.expect_y  = int'(clamp(clamp(luma10 + grain_term, 0, 1023), image[35], image[36]));
        beat.expect_cb = int'(chroma[0]);
        beat.expect_cr = int'(chroma[1]);
    endfunction

    // STIMULUS HELPERS
    function automatic int to_weight_bits(int value);
        return (W >= 10) ? (value << (W - 10)) : (value >> (10 - W));
    endfunction

    function automatic beat_t bubble();
        beat_t beat;
        beat = '{default: 0};
        beat.y        = $urandom_range(1023);
        beat.cb       = $urandom_range(1023);
        beat.cr       = $urandom_range(1023);
        beat.grain    = int'($urandom_range(1023)) - 512;
        beat.col_even = $urandom_range(7);
        beat.col_odd  = $urandom_range(7);
        beat.image    = frame_image;
        beat.file_y   = -1;
        return beat;
    endfunction

    function automatic beat_t random_beat();
        beat_t beat;
        int pick;
        beat = bubble();
        beat.valid = 1'b1;
        beat.eol   = ($urandom_range(15) == 0);
        pick = $urandom_range(9);
        if (pick == 0) begin
            beat.y = 0;
        end else if (pick == 1) begin
            beat.y = 1;
        end else if (pick == 2) begin
            beat.y = 1023;
        end
        beat.fx     = $urandom_range((1 << W) - 1);
        beat.fy     = $urandom_range((1 << W) - 1);
        beat.px     = $urandom_range(1);
        beat.py     = $urandom_range(1);
        beat.edge_x = ($urandom_range(7) == 0);
        beat.edge_y = ($urandom_range(7) == 0);
        pick = $urandom_range(7);
        if (pick == 0) begin
            beat.grain = -512;
        end else if (pick == 1) begin
            beat.grain = 511;
        end else if (pick < 6) begin
            beat.grain = int'($urandom_range(160)) - 80;
        end
        return beat;
    endfunction

    function automatic beat_t vector_beat(int index);
        logic [127:0] word;
        beat_t beat;
        word = vectors[BEAT_BASE + index];
        beat = bubble();
        beat.valid    = 1'b1;
        beat.y        = int'(word[9:0]);
        beat.cb       = int'(word[19:10]);
        beat.cr       = int'(word[29:20]);
        beat.fx       = int'(word[39:30]);
        beat.fy       = int'(word[49:40]);
        beat.px       = int'(word[50]);
        beat.py       = int'(word[51]);
        beat.edge_x   = int'(word[52]);
        beat.edge_y   = int'(word[53]);
        beat.col_even = int'(word[56:54]);
        beat.col_odd  = int'(word[59:57]);
        beat.grain    = int'($signed(word[69:60]));
        beat.file_y   = int'(word[79:70]);
        beat.file_cb  = int'(word[89:80]);
        beat.file_cr  = int'(word[99:90]);
        return beat;
    endfunction

    task automatic enqueue(beat_t beat);
        if (beat.sof && beat.sw) begin
            images.push_back(pending);
            frame_image = images.size() - 1;
        end
        beat.image = frame_image;
        beat_queue.push_back(beat);
    endtask

    // A valid sof beat sits in mid-range with moderate grain, so that a copy switched one stage off shows.
    task automatic start_frame(bit valid, bit take_switch);
        beat_t beat;
        beat = valid ? random_beat() : bubble();
        if (valid) begin
            beat.y      = $urandom_range(800, 100);
            beat.grain  = int'($urandom_range(240)) - 120;
            beat.edge_x = 0;
            beat.edge_y = 0;
        end
        beat.sof = 1'b1;
        beat.sw  = take_switch;
        enqueue(beat);
    endtask

    task automatic cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_flushed();
        bit busy;
        do begin
            @(negedge clk);
            busy = beat_queue.size() > 0 || current.valid;
            for (int k = 0; k <= LAST; k++) begin
                busy |= stage[k].valid;
            end
        end while (busy);
    endtask

    // Every entry goes out on the bus, with writes to unused addresses mixed in.
    task automatic write_image(image_t image);
        for (int i = 0; i < ENTRIES; i++) begin
            @(negedge clk);
            cfg_valid = 1'b1;
            cfg_addr  = 6'(i);
            cfg_data  = 12'(image[i]);
            pending[i] = image[i] & entry_mask(i);
            if ($urandom_range(3) == 0) begin
                @(negedge clk);
                cfg_addr = 6'($urandom_range(63, ENTRIES));
                cfg_data = 12'($urandom);
            end
            if ($urandom_range(3) == 0) begin
                @(negedge clk);
                cfg_valid = 1'b0;
                cfg_addr  = 6'($urandom_range(ENTRIES - 1));
                cfg_data  = 12'($urandom);
            end
        end
        @(negedge clk);
        cfg_valid = 1'b0;
    endtask

    function automatic image_t random_image();
        image_t image;
        for (int i = 0; i < ENTRIES; i++) begin
            image[i] = int'($urandom_range(4095));
        end
        for (int i = 0; i < 16; i++) begin
            if ($urandom_range(3) == 0) begin
                image[i] = 0;
            end
        end
        for (int i = 17; i < 34; i++) begin
            image[i] = ($urandom_range(7) == 0) ? 255 : $urandom_range(96);
        end
        if ($urandom_range(2) == 0) begin
            image[16] = 0;
        end
        if ($urandom_range(3) == 0) begin
            image[39] = 0;
        end
        if ($urandom_range(3) != 0) begin
            image[35] = $urandom_range(200);
            image[36] = $urandom_range(1023, 800);
            image[37] = $urandom_range(200);
            image[38] = $urandom_range(1023, 800);
        end
        return image;
    endfunction

    // Slopes are mostly those of real curves, so that grain and chroma are seldom clipped away.
    function automatic logic [33:0] random_word();
        logic [11:0] slope;
        int pick;
        pick = $urandom_range(9);
        if (pick < 7) begin
            slope = 12'($urandom_range(256));
        end else if (pick < 9) begin
            slope = 12'($urandom_range(1023));
        end else begin
            slope = 12'($urandom);
        end
        return {10'($urandom), slope, 12'($urandom)};
    endfunction

    // The refill waits until no valid beat can be in lane stage 0 or 1 while a word is written.
    task automatic refill(int parity, bit from_vectors);
        bit busy;
        do begin
            @(negedge clk);
            busy = beat_queue.size() > 0 || current.valid || stage[0].valid || stage[1].valid;
        end while (busy);
        for (int address = 0; address < 256; address++) begin
            logic [33:0] even_word;
            logic [33:0] odd_word;
            if (from_vectors) begin
                even_word = vectors[BANK_BASE + 256 * (2 * parity) + address][33:0];
                odd_word  = vectors[BANK_BASE + 256 * (2 * parity + 1) + address][33:0];
            end else begin
                even_word = random_word();
                odd_word  = random_word();
            end
            ld_en         = 1'b1;
            ld_row_parity = parity[0];
            ld_addr       = 8'(address);
            ld_data_even  = even_word;
            ld_data_odd   = odd_word;
            shadow[2 * parity][address]     = even_word;
            shadow[2 * parity + 1][address] = odd_word;
            @(negedge clk);
        end
        ld_en        = 1'b0;
        ld_addr      = 8'($urandom);
        ld_data_even = {$urandom, $urandom};
        ld_data_odd  = {$urandom, $urandom};
    endtask

    task automatic reset_lane(int length);
        @(negedge clk);
        rst_n      = 1'b0;
        ld_en      = 1'b0;
        cfg_valid  = 1'b0;
        bist_start = 1'b0;
        beat_queue.delete();
        pending = reset_image();
        images.push_back(pending);
        frame_image = images.size() - 1;
        cycles(length);
        rst_n = 1'b1;
    endtask

    // SPINE
    // The beat on the in_ ports changes after every enabled cycle; in_grain belongs to the beat three changes back.
    always @(negedge clk) begin
        if (!rst_n) begin
            spine_advance = 1'b0;
            in_advance    = 1'b0;
            current       = bubble();
        end else begin
            if (spine_advance) begin
                if (beat_queue.size() > 0) begin
                    current = beat_queue.pop_front();
                end else begin
                    current = bubble();
                end
                if (current.valid) begin
                    reference(current);
                end
                grain_history.push_back(current.grain);
                in_grain = (grain_history.size() >= 4) ? 10'(grain_history[grain_history.size() - 4]) : 10'($urandom);
                if (grain_history.size() > 8) begin
                    void'(grain_history.pop_front());
                end
            end
            if (stall_run > 0) begin
                spine_advance = 1'b0;
                stall_run--;
            end else begin
                spine_advance = ($urandom_range(99) >= stall_percent);
                if (!spine_advance && $urandom_range(15) == 0) begin
                    stall_run = $urandom_range(24);
                end
            end
            in_advance = spine_advance;
        end
        in_valid    = current.valid;
        in_sof      = current.sof;
        in_eol      = current.eol;
        in_switch   = current.sw;
        in_y        = 10'(current.y);
        in_cb       = 10'(current.cb);
        in_cr       = 10'(current.cr);
        in_fx       = W'(current.fx);
        in_fy       = W'(current.fy);
        in_px       = current.px[0];
        in_py       = current.py[0];
        in_edge_x   = current.edge_x[0];
        in_edge_y   = current.edge_y[0];
        in_col_even = 3'(current.col_even);
        in_col_odd  = 3'(current.col_odd);
    end

    // LANE PIPELINE MODEL
    always @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k <= LAST; k++) begin
                stage[k].valid = 1'b0;
                stage[k].sof   = 1'b0;
                stage[k].sw    = 1'b0;
            end
            model_advance = 1'b0;
        end else begin
            if (model_advance) begin
                for (int k = LAST; k > 0; k--) begin
                    stage[k] = stage[k-1];
                end
                stage[0] = current;
                if (stage[LAST].valid) begin
                    checked_beats++;
                    if (stage[LAST].file_y >= 0) begin
                        file_beats++;
                    end
                end
                if (stage[LAST].sof && stage[LAST].sw) begin
                    switch_left = 1'b1;
                    switches_seen++;
                end
            end
            model_advance = in_advance;
        end
    end

    // CHECKER
    task automatic mismatch(string what, int got, int expected);
        errors++;
        if (errors <= 20) begin
            $display("%t MISMATCH %s: got %0d, expected %0d (Y %0d Cb %0d Cr %0d fx %0d fy %0d p %0d%0d edges %0d%0d cols %0d %0d grain %0d image %0d)",
                     $time, what, got, expected, stage[LAST].y, stage[LAST].cb, stage[LAST].cr, stage[LAST].fx,
                     stage[LAST].fy, stage[LAST].px, stage[LAST].py, stage[LAST].edge_x, stage[LAST].edge_y,
                     stage[LAST].col_even, stage[LAST].col_odd, stage[LAST].grain, stage[LAST].image);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if (out_valid !== stage[LAST].valid) begin
                mismatch("out_valid", int'(out_valid), int'(stage[LAST].valid));
            end
            if (out_sof !== stage[LAST].sof) begin
                mismatch("out_sof", int'(out_sof), int'(stage[LAST].sof));
            end
            if (out_switch !== stage[LAST].sw) begin
                mismatch("out_switch", int'(out_switch), int'(stage[LAST].sw));
            end
            if (stage[LAST].valid) begin
                if (out_eol !== stage[LAST].eol) begin
                    mismatch("out_eol", int'(out_eol), int'(stage[LAST].eol));
                end
                if (out_y !== 10'(stage[LAST].expect_y)) begin
                    mismatch("out_y", int'(out_y), stage[LAST].expect_y);
                end
                if (out_cb !== 10'(stage[LAST].expect_cb)) begin
                    mismatch("out_cb", int'(out_cb), stage[LAST].expect_cb);
                end
                if (out_cr !== 10'(stage[LAST].expect_cr)) begin
                    mismatch("out_cr", int'(out_cr), stage[LAST].expect_cr);
                end
                if (stage[LAST].file_y >= 0) begin
                    if (stage[LAST].file_y != stage[LAST].expect_y) begin
                        mismatch("vector file luma against testbench model", stage[LAST].file_y, stage[LAST].expect_y);
                    end
                    if (stage[LAST].file_cb != stage[LAST].expect_cb) begin
                        mismatch("vector file Cb against testbench model", stage[LAST].file_cb, stage[LAST].expect_cb);
                    end
                    if (stage[LAST].file_cr != stage[LAST].expect_cr) begin
                        mismatch("vector file Cr against testbench model", stage[LAST].file_cr, stage[LAST].expect_cr);
                    end
                end
            end
        end
    end

    // BIST
    task automatic run_bist(logic [3:0] expected_fail);
        int waited;
        wait_flushed();
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        cycles(3);
        if (bist_done !== 1'b0) begin
            mismatch("bist_done after start", int'(bist_done), 0);
        end
        waited = 0;
        while (bist_done !== 1'b1 && waited < 100000) begin
            @(negedge clk);
            waited++;
        end
        cycles(4);
        if (bist_done !== 1'b1) begin
            mismatch("bist_done", int'(bist_done), 1);
        end
        if (bist_fail !== expected_fail) begin
            mismatch("bist_fail", int'(bist_fail), int'(expected_fail));
        end
        $display("%t BIST ended after %0d cycles, fail %b", $time, waited, bist_fail);
    endtask

    // TEST SEQUENCE
    initial begin
        beat_t beat;
        image_t image;
        image_t other;
        int vector_count;
        int reset_count;

        $readmemh("tests/cases/tmo_lane_directed.hex", vectors);
        errors        = 0;
        checked_beats = 0;
        file_beats    = 0;
        switches_seen = 0;
        checking      = 1'b0;
        stall_percent = 20;
        stall_run     = 0;
        rst_n         = 1'b0;
        in_advance    = 1'b0;
        ld_en         = 1'b0;
        ld_row_parity = 1'b0;
        ld_addr       = '0;
        ld_data_even  = '0;
        ld_data_odd   = '0;
        cfg_valid     = 1'b0;
        cfg_addr      = '0;
        cfg_data      = '0;
        bist_start    = 1'b0;
        for (int b = 0; b < 4; b++) begin
            for (int a = 0; a < 256; a++) begin
                shadow[b][a] = 'x;
            end
        end

        // Reset values of every settings copy, directed banks
        reset_lane(3);
        cycles(1);
        checking = 1'b1;
        if (bist_done !== 1'b0 || bist_fail !== 4'b0) begin
            mismatch("memory test outputs after reset", int'({bist_done, bist_fail}), 0);
        end
        refill(0, 1'b1);
        refill(1, 1'b1);
        reset_count = 0;
        for (int i = 0; vectors[BEAT_BASE + i][127] === 1'b1; i++) begin
            if (vectors[BEAT_BASE + i][126] === 1'b1) begin
                beat = vector_beat(i);
                if (W != 10) begin
                    beat.fx     = to_weight_bits(beat.fx);
                    beat.fy     = to_weight_bits(beat.fy);
                    beat.file_y = -1;
                end
                enqueue(beat);
                reset_count++;
            end
        end
        for (int i = 0; i < 300; i++) begin
            enqueue(random_beat());
        end
        wait_flushed();

        // Directed image and vectors, opened by a switch bubble
        for (int i = 0; i < ENTRIES; i++) begin
            image[i] = int'(vectors[i][11:0]);
        end
        if (W != 10) begin
            for (int i = 0; i <= 16; i++) begin
                image[i] = to_weight_bits(image[i]);
            end
        end
        write_image(image);
        beat = bubble();
        beat.sof = 1'b1;
        beat.sw  = 1'b1;
        enqueue(beat);
        vector_count = 0;
        for (int i = 0; vectors[BEAT_BASE + i][127] === 1'b1; i++) begin
            if (vectors[BEAT_BASE + i][126] === 1'b1) begin
                continue;
            end
            beat = vector_beat(i);
            if (W != 10) begin
                beat.fx     = to_weight_bits(beat.fx);
                beat.fy     = to_weight_bits(beat.fy);
                beat.file_y = -1;
            end
            enqueue(beat);
            vector_count++;
        end
        wait_flushed();
        vector_count += reset_count;
        if (W != 10) begin
            $display("vector-file expectations not compared: they are computed for W = 10, this run has W = %0d", W);
        end else if (file_beats != vector_count || vector_count < 350) begin
            mismatch("vector beats checked", file_beats, vector_count);
        end

        // Switches between two images on the directed banks, every entry changed
        for (int i = 0; i < ENTRIES; i++) begin
            other[i] = image[i];
        end
        for (int i = 0; i < 16; i++) begin
            other[i] = 1000 - 60 * i;
        end
        other[16] = 200;
        for (int i = 17; i < 34; i++) begin
            other[i] = 10 + 7 * (i - 17);
        end
        other[34] = 1;
        other[35] = 120;
        other[36] = 870;
        other[37] = 100;
        other[38] = 900;
        other[39] = 300;
        other[40] = 'h40;
        for (int frame = 0; frame < 8; frame++) begin
            stall_percent = 10 + 10 * frame;
            switch_left = 1'b0;
            write_image(frame % 2 == 0 ? other : image);
            start_frame(1'b1, 1'b1);
            for (int i = 0; i < 40; i++) begin
                enqueue(random_beat());
            end
            while (!switch_left) begin
                @(negedge clk);
            end
        end
        wait_flushed();

        // Random frames: switches at sof, pending rewritten mid-frame, refills, stalls
        write_image(random_image());
        for (int frame = 0; frame < 8; frame++) begin
            bit take_switch;
            take_switch = (frame % 4) != 3;
            stall_percent = (frame % 3 == 0) ? 60 : 15;
            switch_left = 1'b0;
            start_frame(frame % 2 == 0, take_switch);
            for (int i = 0; i < 120; i++) begin
                enqueue($urandom_range(5) == 0 ? bubble() : random_beat());
            end
            if (take_switch) begin
                while (!switch_left) begin
                    @(negedge clk);
                end
            end
            write_image(random_image());
            for (int i = 0; i < 80; i++) begin
                enqueue(random_beat());
            end
            refill($urandom_range(1), 1'b0);
            for (int i = 0; i < 150; i++) begin
                enqueue($urandom_range(7) == 0 ? bubble() : random_beat());
            end
        end
        wait_flushed();

        // Memory test, clean and with a stuck bit in bank 2
        run_bist(4'b0000);
        sram_fault_pkg::owner[0]       = "";
        sram_fault_pkg::tail[0]        = "gen_bank[2].u_sram.u_macro";
        sram_fault_pkg::address[0]     = 77;
        sram_fault_pkg::bit_index[0]   = 30;
        sram_fault_pkg::stuck_value[0] = 1'b1;
        sram_fault_pkg::count          = 1;
        sram_fault_pkg::enable         = 1'b1;
        run_bist(4'b0100);
        sram_fault_pkg::enable = 1'b0;

        // Pixels again after the memory test
        refill(0, 1'b0);
        refill(1, 1'b0);
        start_frame(1'b1, 1'b1);
        for (int i = 0; i < 200; i++) begin
            enqueue(random_beat());
        end
        cycles(60);

        // Reset in mid-traffic with a switch beat inside the lane: the settings return to their reset values
        start_frame(1'b1, 1'b1);
        for (int i = 0; i < 40; i++) begin
            enqueue(random_beat());
        end
        stall_percent = 0;
        do begin
            @(negedge clk);
        end while (!(stage[6].sof && stage[6].sw));
        reset_lane(1);
        stall_percent = 20;
        cycles(2);
        for (int i = 0; i < 200; i++) begin
            enqueue(random_beat());
        end
        wait_flushed();
        cycles(5);

        $display("checked %0d beats (%0d with vector-file expectations), %0d switches, %0d errors",
                 checked_beats, file_beats, switches_seen, errors);
        if (errors == 0 && checked_beats > 3000 && switches_seen >= 16) begin
            $display("BENCH PASS");
        end else begin
            $error("lane unit test failed");
            $display("BENCH FAIL");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #500000;
        $error("watchdog: the test did not finish");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
