// Curve builder: clip-limited CDF curves of one tile row from the idle histogram bank.
module curve_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        cancel,            // abandons the row and any request

    input  logic        request,
    input  logic [3:0]  request_row,
    input  logic [15:0] request_clip,
    input  logic [7:0]  request_width,     // samples a tile line, TILE_W / 4
    input  logic [9:0]  request_height,
    output logic        busy,
    output logic        bank,

    output logic        bank_read,
    output logic [6:0]  bank_read_addr,
    input  logic [63:0] bank_read_data,
    output logic        bank_clear,
    output logic [6:0]  bank_clear_addr,

    output logic        sum_take,
    output logic [3:0]  sum_col,
    input  logic [27:0] sum_value,

    output logic        build_valid,
    output logic [3:0]  build_row,
    output logic [3:0]  build_col,
    output logic [4:0]  build_segment,
    output logic [33:0] build_word,
    input  logic        build_ready
);

    // Tiles are taken in the order 0, 2, .. 14, 1, 3, .. 15, so that the even tiles, which share a
    // macro with the next refill of the loader, are written before that refill can start.
    function automatic logic [3:0] column(input logic [3:0] order);
        column = {order[2:0], order[3]};
    endfunction

    logic        pending_q;
    logic        running_q;
    logic        hold;
    logic        idle;
    logic        start;
    logic        step;

    logic        pre_valid_q;
    logic        divider_busy;
    logic        last_pending_q;
    logic        out_valid_q;
    logic        skid_valid_q;
    logic        first_arrival_q;
    logic        clear_pending_q;

    // REQUEST
    assign idle  = !(running_q || pre_valid_q || divider_busy || last_pending_q || out_valid_q || skid_valid_q);
    assign start = pending_q && idle;

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            pending_q <= 1'b0;
        end else if (request) begin
            pending_q <= 1'b1;
        end else if (start) begin
            pending_q <= 1'b0;
        end
    end

    // ROW SETTINGS
    logic [3:0]  row_q;
    logic [15:0] clip_q;
    logic        settings_clock;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_mode),
        .gated_clk   (settings_clock)
    );

    always_ff @(posedge settings_clock) begin
        row_q  <= request_row;
        clip_q <= request_clip;
    end

    assign bank = row_q[0];

    // MEAN DIVISOR
    // Shift and add over the bits of the tile height, done long before the first mean is needed.
    logic [9:0]  multiplier_q;
    logic [17:0] multiplicand_q;
    logic [17:0] divisor_mean_q;
    logic        product_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiplier_q <= 10'd0;
        end else if (start) begin
            multiplier_q <= request_height;
        end else if (multiplier_q != 10'd0) begin
            multiplier_q <= multiplier_q >> 1;
        end
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (start || multiplier_q != 10'd0),
        .test_enable (test_mode),
        .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
        if (start) begin
            multiplicand_q <= {10'd0, request_width};
            divisor_mean_q <= 18'd0;
        end else begin
            multiplicand_q <= multiplicand_q << 1;
            divisor_mean_q <= divisor_mean_q + (multiplier_q[0] ? multiplicand_q : 18'd0);
        end
    end

    // SCHEDULE
    // A period is 32 cycles. Tile n is read twice: in period n at phases 0 mod 4 (first pass: the
    // clipped sum and the excess) and in period n + 1 at phases 3 mod 4 (second pass: the CDF, and
    // the words are cleared). Its divisions, one a cycle, take phases 1 to 31 of period n + 1 and
    // phase 0 of period n + 2: the mean first, then levels 1 to 31.
    logic [4:0] period_q;
    logic [4:0] phase_q;
    logic [9:0] position_next;
    logic       tile_here;                 // period_q - 1 is a tile of the row
    logic       tile_ahead;                // period_q is a tile of the row

    assign step          = running_q && !hold;
    assign position_next = {period_q, phase_q} + 10'd1;
    assign tile_here     = period_q >= 5'd1 && period_q <= 5'd16;
    assign tile_ahead    = period_q <= 5'd15;

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            running_q <= 1'b0;
        end else if (start) begin
            running_q <= 1'b1;
        end else if (step && period_q == 5'd17 && phase_q == 5'd0) begin
            running_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            period_q <= 5'd0;
            phase_q  <= 5'd0;
        end else if (step) begin
            {period_q, phase_q} <= position_next;
        end
    end

    // BANK READS
    // A second-pass read is repeated while the pipeline holds, so the word captured when it moves
    // on comes from the cycle before, whatever the length of the hold.
    logic       first_read;
    logic       second_read;
    logic [4:0] second_period;
    logic [6:0] first_addr;
    logic [6:0] second_addr;

    assign second_period = position_next[9:5];
    assign first_read    = step && phase_q[1:0] == 2'd0 && tile_ahead;
    assign second_read   = running_q && second_period >= 5'd1 && second_period <= 5'd16
                           && ((phase_q[1:0] == 2'd3 && !hold) || (phase_q[1:0] == 2'd0 && hold));
    assign first_addr    = {column(period_q[3:0]), phase_q[4:2]};
    assign second_addr   = {column(second_period[3:0] - 4'd1), position_next[4:2]};

    assign bank_read      = first_read || second_read;
    assign bank_read_addr = first_read ? first_addr : second_addr;

    // FIRST PASS
    logic [63:0] first_word_q;
    logic        first_clock;
    logic        first_process;
    logic        first_fresh;
    logic [20:0] clipped_acc_q;
    logic [20:0] excess_acc_q;
    logic [20:0] clipped_sum;
    logic [20:0] excess_sum;
    logic [15:0] clipped_field [2];
    logic [15:0] excess_field  [2];
    logic        first_sum_clock;

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            first_arrival_q <= 1'b0;
        end else begin
            first_arrival_q <= first_read;
        end
    end

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_arrival_q),
        .test_enable (test_mode),
        .gated_clk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
        first_word_q <= bank_read_data;
    end

    // Two bins a cycle: clipped at phases 2 and 3 mod 4, added at phases 3 and 0 mod 4. Phase 0 of a
    // period ends the tile of the period before.
    logic        clip_step;
    logic        clip_clock;
    logic [31:0] first_pair;
    logic [15:0] clipped_pair_q [2];
    logic [15:0] excess_pair_q  [2];

    assign clip_step  = step && phase_q[1] && tile_ahead;
    assign first_pair = phase_q[0] ? first_word_q[63:32] : first_word_q[31:0];

    for (genvar f = 0; f < 2; f++) begin : clip_pair
        logic [15:0] count;
        logic [16:0] difference;
        logic        over;

        assign count      = first_pair[16*f +: 16];
        assign difference = {1'b0, count} - {1'b0, clip_q};
        assign over       = ~difference[16];
        assign clipped_field[f] = over ? clip_q : count;
        assign excess_field[f]  = over ? difference[15:0] : 16'd0;
    end

    clock_gate u_clip_gate (
        .clk         (clk),
        .enable      (clip_step),
        .test_enable (test_mode),
        .gated_clk   (clip_clock)
    );

    always_ff @(posedge clip_clock) begin
        clipped_pair_q <= clipped_field;
        excess_pair_q  <= excess_field;
    end

    assign first_process = step && (phase_q[1:0] == 2'd3 || phase_q[1:0] == 2'd0)
                           && (phase_q == 5'd0 ? tile_here : tile_ahead);
    assign first_fresh   = phase_q == 5'd3;

    assign clipped_sum = (first_fresh ? 21'd0 : clipped_acc_q) + {5'd0, clipped_pair_q[0]} + {5'd0, clipped_pair_q[1]};
    assign excess_sum  = (first_fresh ? 21'd0 : excess_acc_q) + {5'd0, excess_pair_q[0]} + {5'd0, excess_pair_q[1]};

    clock_gate u_first_sum_gate (
        .clk         (clk),
        .enable      (first_process),
        .test_enable (test_mode),
        .gated_clk   (first_sum_clock)
    );

    always_ff @(posedge first_sum_clock) begin
        clipped_acc_q <= clipped_sum;
        excess_acc_q  <= excess_sum;
    end

    // TILE TOTAL
    // The excess is shared out as excess >> 5 a bin, so the total adds the excess with its low five bits cleared.
    logic [15:0] share_q;
    logic [20:0] total_q;
    logic        empty_q;
    logic        tile_empty;
    logic        share_load;
    logic        total_load;
    logic [20:0] total_sum;
    logic        share_clock;
    logic        total_clock;

    assign tile_empty = clipped_acc_q == 21'd0 && excess_acc_q[20:5] == 16'd0;
    assign share_load = first_process && phase_q == 5'd0;
    assign total_load = step && phase_q == 5'd1 && tile_here;
    assign total_sum  = clipped_acc_q + {excess_acc_q[20:5], 5'd0};

    clock_gate u_share_gate (
        .clk         (clk),
        .enable      (share_load),
        .test_enable (test_mode),
        .gated_clk   (share_clock)
    );

    always_ff @(posedge share_clock) begin
        share_q <= excess_sum[20:5];
    end

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (total_load),
        .test_enable (test_mode),
        .gated_clk   (total_clock)
    );

    always_ff @(posedge total_clock) begin
        total_q <= total_sum;
        empty_q <= tile_empty;
    end

    // SECOND PASS
    logic [15:0] second_word_q [4];
    logic        second_capture;
    logic        second_clock;
    logic [6:0]  clear_addr_q;
    logic [15:0] clipped_bin [4];

    assign second_capture = step && phase_q[1:0] == 2'd0 && tile_here;

    for (genvar f = 0; f < 4; f++) begin : clip_word
        logic [15:0] count;

        assign count          = bank_read_data[16*f +: 16];
        assign clipped_bin[f] = count > clip_q ? clip_q : count;
    end

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_capture),
        .test_enable (test_mode),
        .gated_clk   (second_clock)
    );

    always_ff @(posedge second_clock) begin
        second_word_q <= clipped_bin;
        clear_addr_q  <= {column(period_q[3:0] - 4'd1), phase_q[4:2]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            clear_pending_q <= 1'b0;
        end else begin
            clear_pending_q <= second_capture;
        end
    end

    assign bank_clear      = clear_pending_q;
    assign bank_clear_addr = clear_addr_q;

    // CDF
    logic [20:0] cdf_q;
    logic        cdf_step;
    logic [1:0]  cdf_field;
    logic        cdf_clock;

    assign cdf_step  = step && phase_q != 5'd0 && tile_here;
    assign cdf_field = phase_q[1:0] - 2'd1;

    clock_gate u_cdf_gate (
        .clk         (clk),
        .enable      (cdf_step),
        .test_enable (test_mode),
        .gated_clk   (cdf_clock)
    );

    always_ff @(posedge cdf_clock) begin
        cdf_q <= (phase_q == 5'd1 ? 21'd0 : cdf_q) + {5'd0, second_word_q[cdf_field]} + {5'd0, share_q};
    end

    // ISSUE
    // An empty tile and a saturated mean are issued as divisions by one, so that the quotient is
    // the identity curve's level or mean (512), or the mean's limit (1023).
    logic        issue_last;
    logic        issue_mean;
    logic        issue_level;
    logic        issue;
    logic        overflow;
    logic [4:0]  segment;
    logic [32:0] mean_dividend;
    logic [17:0] mean_divisor;
    logic [32:0] level_dividend;
    logic [20:0] level_divisor;
    logic [32:0] pre_dividend_q;
    logic [20:0] pre_divisor_q;
    logic        pre_empty_q;
    logic        pre_clock;

    assign issue_last  = step && phase_q == 5'd0 && period_q >= 5'd2;
    assign issue_mean  = step && phase_q == 5'd1 && tile_here;
    assign issue_level = step && phase_q >= 5'd2 && tile_here;
    assign issue       = issue_last || issue_mean || issue_level;

    assign sum_take = issue_mean;
    assign sum_col  = column(period_q[3:0] - 4'd1);

    assign overflow      = sum_value[27:10] >= divisor_mean_q;
    assign mean_dividend = tile_empty ? 33'd512 : overflow ? 33'd1023 : {5'd0, sum_value};
    assign mean_divisor  = (tile_empty || overflow) ? 18'd1 : divisor_mean_q;

    assign segment        = phase_q - 5'd1;
    assign level_dividend = empty_q ? {21'd0, segment, 7'd0} : {cdf_q, 12'd0} - {12'd0, cdf_q};
    assign level_divisor  = empty_q ? 21'd1 : total_q;

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            pre_valid_q <= 1'b0;
        end else if (!hold) begin
            pre_valid_q <= issue;
        end
    end

    clock_gate u_pre_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (test_mode),
        .gated_clk   (pre_clock)
    );

    always_ff @(posedge pre_clock) begin
        pre_dividend_q <= issue_mean ? mean_dividend : level_dividend;
        pre_divisor_q  <= issue_mean ? {3'd0, mean_divisor} : level_divisor;
        pre_empty_q    <= issue_mean ? tile_empty : empty_q;
    end

    // DIVIDER
    logic        result_valid;
    logic [11:0] result;
    logic        result_empty;

    divider #(
        .TAG_BITS (1)
    ) u_divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .flush        (cancel),
        .advance      (!hold),
        .in_valid     (pre_valid_q),
        .in_dividend  (pre_dividend_q),
        .in_divisor   (pre_divisor_q),
        .in_tag       (pre_empty_q),
        .out_valid    (result_valid),
        .out_quotient (result),
        .out_tag      (result_empty),
        .busy         (divider_busy)
    );

    // WORDS
    // Results come in tile order: the mean, then levels 1 to 31. Word s is formed when level s + 1
    // arrives, and word 31 in the cycle after level 31, which is the next tile's mean and so has no word.
    logic [4:0]  result_slot_q;
    logic [3:0]  result_tile_q;
    logic [9:0]  mean_q;
    logic [11:0] level_q;
    logic        last_empty_q;
    logic [3:0]  last_tile_q;
    logic        take_result;
    logic        word_from_result;
    logic        word_from_last;
    logic        new_word;
    logic [11:0] next_level;
    logic [11:0] slope;
    logic [33:0] new_data;
    logic [4:0]  new_segment;
    logic [3:0]  new_col;
    logic        result_clock;

    assign take_result      = !hold && result_valid;
    assign word_from_result = take_result && result_slot_q != 5'd0;
    assign word_from_last   = !hold && last_pending_q;
    assign new_word         = word_from_result || word_from_last;

    // Slopes are formed modulo 4096: the identity curve's last level, 4096, is written as 0.
    assign next_level  = word_from_last ? 12'd4095 + {11'd0, last_empty_q} : result;
    assign slope       = next_level - level_q;
    assign new_data    = {mean_q, slope, level_q};
    assign new_segment = word_from_last ? 5'd31 : result_slot_q - 5'd1;
    assign new_col     = column(word_from_last ? last_tile_q : result_tile_q);

    always_ff @(posedge clk) begin
        if (start) begin
            result_slot_q <= 5'd0;
            result_tile_q <= 4'd0;
        end else if (take_result) begin
            result_slot_q <= result_slot_q + 5'd1;
            if (result_slot_q == 5'd31) begin
                result_tile_q <= result_tile_q + 4'd1;
            end
        end
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (take_result),
        .test_enable (test_mode),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        if (result_slot_q == 5'd0) begin
            mean_q  <= result[9:0];
            level_q <= 12'd0;
        end else begin
            level_q <= result;
        end
        if (result_slot_q == 5'd31) begin
            last_empty_q <= result_empty;
            last_tile_q  <= result_tile_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            last_pending_q <= 1'b0;
        end else if (!hold) begin
            last_pending_q <= take_result && result_slot_q == 5'd31;
        end
    end

    // OUTPUT AND SKID
    // The skid register takes the word made in the cycle the store refused, so the hold that
    // stops the pipeline comes from a register.
    logic        accept;
    logic        out_load;
    logic        skid_load;
    logic [3:0]  out_col_q;
    logic [4:0]  out_segment_q;
    logic [33:0] out_word_q;
    logic [3:0]  skid_col_q;
    logic [4:0]  skid_segment_q;
    logic [33:0] skid_word_q;
    logic        out_clock;
    logic        skid_clock;

    assign accept    = build_valid && build_ready;
    assign out_load  = skid_valid_q ? accept : new_word && (!out_valid_q || accept);
    assign skid_load = !skid_valid_q && new_word && out_valid_q && !accept;
    assign hold    = skid_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            out_valid_q  <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid_q <= 1'b1;
            end else if (accept) begin
                out_valid_q <= 1'b0;
            end
            if (skid_load) begin
                skid_valid_q <= 1'b1;
            end else if (accept) begin
                skid_valid_q <= 1'b0;
            end
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_mode),
        .gated_clk   (out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_col_q     <= skid_valid_q ? skid_col_q : new_col;
        out_segment_q <= skid_valid_q ? skid_segment_q : new_segment;
        out_word_q    <= skid_valid_q ? skid_word_q : new_data;
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_mode),
        .gated_clk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_col_q     <= new_col;
        skid_segment_q <= new_segment;
        skid_word_q    <= new_data;
    end

    // No write leaves once a cancel has been registered.
    assign build_valid   = out_valid_q && !cancel;
    assign build_row     = row_q;
    assign build_col     = out_col_q;
    assign build_segment = out_segment_q;
    assign build_word    = out_word_q;

    assign busy = pending_q || !idle;

endmodule
