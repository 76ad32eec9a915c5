// Grain template generator: command capture, Gaussian pass and autoregressive pass.
module grain_generator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             cmd_valid,
    input  logic [15:0]      cmd_seed,
    input  logic [1:0]       cmd_lag,
    input  logic [1:0]       cmd_ar_shift,
    input  logic [1:0]       cmd_scale_shift,
    input  logic [23:0][7:0] cmd_coeff,
    output logic             cmd_busy,

    input  logic             frame_end,
    input  logic             frame_idle,
    input  logic             advance,
    input  logic             invalidate,
    input  logic             bist_sel,
    output logic             generating,
    output logic             running,        // the generator owns the template macros
    output logic             gen_done,
    output logic             template_valid,
    output logic [15:0]      template_seed,

    input  logic             gauss_pause,
    output logic [1:0]       gauss_ce,
    output logic [7:0]       gauss_addr,
    input  logic [1:0][63:0] gauss_rdata,

    output logic [3:0]       tmpl_ce,
    output logic [3:0]       tmpl_we,
    output logic [3:0][7:0]  tmpl_addr,
    output logic [63:0]      tmpl_wdata,
    input  logic [3:0][59:0] tmpl_rdata
);

    // Advance-enabled cycles after frame_end before the template may be written. The last beat
    // of a frame reaches the spine distribution register within 3 and leaves the fetch within 3 more.
    localparam logic [3:0] DRAIN_CYCLES = 4'd8;
    localparam logic [9:0] LAST_WORD    = 10'd1021;

    typedef enum logic [2:0] {
        IDLE,
        PENDING,
        DRAIN,
        NOISE,          // Gaussian pass
        FILTER          // autoregressive pass
    } state_t;

    // Window slot of coefficient position (lag 3 order) for a smaller lag, 24 where it has none.
    function automatic int lag_position(input int lag, input int slot);
        int row;
        int column;
        row    = (slot < 21) ? slot / 7 - 3 : 0;
        column = (slot < 21) ? slot % 7 - 3 : slot - 24;
        if (row < -lag || column < -lag || column > lag) begin
            return 24;
        end
        return (row + lag) * (2 * lag + 1) + column + lag;
    endfunction

    // Sample of a six-sample word. Indexes 6 and 7 never occur and read field 5.
    function automatic logic [9:0] field_of(input logic [59:0] word, input logic [2:0] index);
        case (index)
            3'd0:    return word[9:0];
            3'd1:    return word[19:10];
            3'd2:    return word[29:20];
            3'd3:    return word[39:30];
            3'd4:    return word[49:40];
            default: return word[59:50];
        endcase
    endfunction

    state_t           state;
    logic       cancel;
    logic       cmd_accept;
    logic       drained;
    logic [3:0] drain_count;
    logic       noise_start;
    logic       noise_end;
    logic       filter_begin;
    logic       filter_end;
    logic       finish;

    logic             param_clk;
    logic [24:0][7:0] coeff_source;
    logic [23:0][7:0] coeff_in;
    logic [15:0]      seed;
    logic             lag_zero;
    logic [1:0]       ar_shift;
    logic [1:0]       scale_shift;
    logic [23:0][7:0] coeff;

    logic               issue;
    logic               issue_done;
    logic               random_load;
    logic [10:0]        seed_index;
    logic [10:0]        next_index;
    logic [10:0]        gauss_index;
    logic [2:0]         noise_field;
    logic [3:0]         noise_column_word;
    logic [6:0]         noise_row;
    logic               row_last_sample;
    logic               word_last_sample;
    logic               noise_read_valid;
    logic [1:0]         noise_read_entry;
    logic               noise_read_macro;
    logic [2:0]         noise_read_field;
    logic               noise_read_last;
    logic [63:0]        gauss_word;
    logic               noise_value_valid;
    logic [11:0]        noise_value;
    logic [2:0]         noise_value_field;
    logic               noise_value_last;
    logic signed [12:0] noise_rounded;
    logic signed [12:0] noise_shifted;
    logic [9:0]         noise_sample;
    logic               noise_write;
    logic [9:0]         noise_word_count;

    logic [6:0]      filter_row;
    logic [9:0]      row_base;    // 14 * filter_row
    logic [6:0]      step;
    logic [1:0]      slot;
    logic [2:0]      feed_field;  // column step, modulo 6
    logic [3:0]      feed_word;   // column step, divided by 6
    logic            prior_fetch;
    logic            current_fetch;
    logic            current_store;
    logic            sample_compute;
    logic            sample_copy;
    logic [2:0]      current_field;
    logic [2:0][9:0] prior_word;
    logic [9:0]      current_word;
    logic [9:0]      store_word;

    logic       port_a_enable;
    logic       port_a_write;
    logic [9:0] port_a_word;
    logic       port_b_enable;
    logic [9:0] port_b_word;
    logic       capture_prior_low;
    logic       capture_prior_high;
    logic       capture_current;
    logic [1:0] read_macro_a;
    logic [1:0] read_macro_b;

    logic                 feed_low_clk;
    logic                 feed_high_clk;
    logic [1:0][59:0]     feed_low;    // next words of rows y-3 and y-2
    logic [59:0]          feed_high;   // next word of row y-1
    logic [2:0][59:0]     feed_register;
    logic                 window_clk;
    logic [2:0][6:0][9:0] prior_window;
    logic                 recent_clk;
    logic [2:0][9:0]      recent;      // filtered samples x - 3 to x - 1 of the current row
    logic                 sample_compute_q;
    logic                 sample_copy_q;
    logic [2:0]           sample_field_q;
    logic                 sample_ready;
    logic [9:0]           unfiltered;  // current row's sample before filtering
    logic [9:0]           sample_value;
    logic [9:0]           mac_result;

    logic [5:0][9:0] word_field;  // word being assembled or filtered
    logic            word_store;
    logic [2:0]      word_store_field;
    logic [9:0]      word_store_value;

    // COMMAND AND START
    assign cancel     = invalidate || bist_sel;
    assign generating = (state == DRAIN) || (state == NOISE) || (state == FILTER);
    assign running    = (state == NOISE) || (state == FILTER);
    assign cmd_busy   = (state != IDLE);
    assign cmd_accept = cmd_valid && !generating && !cancel;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_count <= DRAIN_CYCLES;
        end else if (frame_end) begin
            drain_count <= 4'd0;
        end else if (advance && !drained) begin
            drain_count <= drain_count + 4'd1;
        end
    end

    assign drained     = (drain_count == DRAIN_CYCLES);
    assign noise_start = (state == DRAIN) && drained && !frame_end && !cancel;

    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE,
                PENDING: begin
                    if (cmd_accept || state == PENDING) begin
                        state <= (frame_end || frame_idle) ? DRAIN : PENDING;
                    end
                end
                DRAIN: begin
                    if (noise_start) begin
                        state <= NOISE;
                    end
                end
                NOISE: begin
                    if (noise_end) begin
                        state <= lag_zero ? IDLE : FILTER;
                    end
                end
                FILTER: begin
                    if (filter_end) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // COMPLETION
    assign finish = (noise_end && lag_zero) || filter_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gen_done       <= 1'b0;
            template_valid <= 1'b0;
        end else begin
            gen_done <= finish && !cancel;
            if (invalidate) begin
                template_valid <= 1'b0;
            end else if (finish && !bist_sel) begin
                template_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (finish && !cancel) begin
            template_seed <= seed;
        end
    end

    // PARAMETERS
    // Coefficients are stored in the lag-3 window order, with zero where a smaller lag has none,
    // so one filter datapath serves every lag.
    assign coeff_source = {8'd0, cmd_coeff};

    for (genvar p = 0; p < 24; p++) begin : coeff_map
        always_comb begin
            case (cmd_lag)
                2'd1:    coeff_in[p] = coeff_source[lag_position(1, p)];
                2'd2:    coeff_in[p] = coeff_source[lag_position(2, p)];
                2'd3:    coeff_in[p] = coeff_source[p];
                default: coeff_in[p] = 8'd0;
            endcase
        end
    end

    clock_gate u_param_gate (
        .clk         (clk),
        .enable      (cmd_accept),
        .test_enable (test_mode),
        .gated_clk   (param_clk)
    );

    always_ff @(posedge param_clk) begin
        seed        <= cmd_seed;
        lag_zero    <= (cmd_lag == 2'd0);
        ar_shift    <= cmd_ar_shift;
        scale_shift <= cmd_scale_shift;
        coeff       <= coeff_in;
    end

    // GAUSSIAN PASS: ISSUE
    assign issue       = (state == NOISE) && !issue_done && !gauss_pause;
    assign random_load = (noise_row == 7'd0) && (noise_column_word == 4'd0) && (noise_field == 3'd0);

    grain_random #(
        .BITS (11)
    ) u_random (
        .clk           (clk),
        .load          (random_load),
        .load_value    (seed),
        .step          (issue),
        .loaded_number (seed_index),
        .number        (next_index)
    );

    assign gauss_index = random_load ? seed_index : next_index;

    assign gauss_ce    = {issue && gauss_index[10], issue && !gauss_index[10]};
    assign gauss_addr  = gauss_index[9:2];

    assign row_last_sample  = (noise_column_word == 4'd13) && (noise_field == 3'd3);
    assign word_last_sample = (noise_field == 3'd5) || row_last_sample;

    always_ff @(posedge clk) begin
        if (noise_start) begin
            noise_field       <= 3'd0;
            noise_column_word <= 4'd0;
            noise_row         <= 7'd0;
            issue_done        <= 1'b0;
        end else if (issue) begin
            if (row_last_sample) begin
                noise_field       <= 3'd0;
                noise_column_word <= 4'd0;
                noise_row         <= noise_row + 7'd1;
                issue_done        <= (noise_row == 7'd72);
            end else if (noise_field == 3'd5) begin
                noise_field       <= 3'd0;
                noise_column_word <= noise_column_word + 4'd1;
            end else begin
                noise_field <= noise_field + 3'd1;
            end
        end
    end

    // GAUSSIAN PASS: TABLE READ
    always_ff @(posedge clk) begin
        if (!rst_n || cancel) begin
            noise_read_valid  <= 1'b0;
            noise_value_valid <= 1'b0;
            noise_write       <= 1'b0;
        end else begin
            noise_read_valid  <= issue;
            noise_value_valid <= noise_read_valid;
            noise_write       <= noise_value_valid && noise_value_last;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            noise_read_entry <= gauss_index[1:0];
            noise_read_macro <= gauss_index[10];
            noise_read_field <= noise_field;
            noise_read_last  <= word_last_sample;
        end
    end

    assign gauss_word = gauss_rdata[noise_read_macro];

    always_ff @(posedge clk) begin
        if (noise_read_valid) begin
            noise_value       <= gauss_word[16 * noise_read_entry +: 12];
            noise_value_field <= noise_read_field;
            noise_value_last  <= noise_read_last;
        end
    end

    // GAUSSIAN PASS: SCALE AND WRITE
    assign noise_rounded = 13'(signed'(noise_value)) + (13'sd2 <<< scale_shift);
    assign noise_shifted = noise_rounded >>> (3'(scale_shift) + 3'd2);

    always_comb begin
        if (noise_shifted > 13'sd511) begin
            noise_sample = 10'h1ff;
        end else if (noise_shifted < -13'sd512) begin
            noise_sample = 10'h200;
        end else begin
            noise_sample = noise_shifted[9:0];
        end
    end

    always_ff @(posedge clk) begin
        if (noise_start) begin
            noise_word_count <= 10'd0;
        end else if (noise_write) begin
            noise_word_count <= noise_word_count + 10'd1;
        end
    end

    assign noise_end = (state == NOISE) && noise_write && (noise_word_count == LAST_WORD);

    // FILTER PASS: SCHEDULE
    // A row takes 84 steps of 4 cycles. Step s shifts template column s into the window of the
    // three rows above and filters sample x = s - 4 of the current row. Slot 0 reads the next
    // words of rows y-3 and y-2, slot 1 that of row y-1, slot 2 the current row's unfiltered
    // word, and slot 3 writes its filtered word back. Rows y and y-2 share a macro for a given
    // word, as do y-1 and y-3, so no slot uses one macro twice.
    assign filter_begin = noise_end && !lag_zero;
    assign filter_end   = (state == FILTER) && (slot == 2'd3) && (step == 7'd83) && (filter_row == 7'd72);

    always_ff @(posedge clk) begin
        if (filter_begin) begin
            filter_row <= 7'd3;
            row_base   <= 10'd42;
            step       <= 7'd0;
            slot       <= 2'd0;
            feed_field <= 3'd0;
            feed_word  <= 4'd0;
        end else if (state == FILTER) begin
            slot <= slot + 2'd1;
            if (slot == 2'd3) begin
                if (step == 7'd83) begin
                    step       <= 7'd0;
                    feed_field <= 3'd0;
                    feed_word  <= 4'd0;
                    filter_row <= filter_row + 7'd1;
                    row_base   <= row_base + 10'd14;
                end else begin
                    step <= step + 7'd1;
                    if (feed_field == 3'd5) begin
                        feed_field <= 3'd0;
                        feed_word  <= feed_word + 4'd1;
                    end else begin
                        feed_field <= feed_field + 3'd1;
                    end
                end
            end
        end
    end

    assign prior_fetch    = (feed_field == 3'd0) && (step <= 7'd78);
    assign current_fetch  = (feed_field == 3'd4) && (step <= 7'd82);
    assign current_store  = ((feed_field == 3'd4) && (feed_word != 4'd0) && (step <= 7'd82)) || (step == 7'd83);
    assign sample_compute = (step >= 7'd7) && (step <= 7'd82);
    assign sample_copy    = (step >= 7'd4) && (step <= 7'd6);
    assign current_field  = (feed_field >= 3'd4) ? feed_field - 3'd4 : feed_field + 3'd2;

    assign prior_word[0] = row_base + 10'(feed_word) - 10'd42;
    assign prior_word[1] = row_base + 10'(feed_word) - 10'd28;
    assign prior_word[2] = row_base + 10'(feed_word) - 10'd14;
    assign current_word  = row_base + 10'(feed_word);
    assign store_word    = (step == 7'd83) ? current_word : current_word - 10'd1;

    // TEMPLATE PORTS
    always_comb begin
        port_a_enable = 1'b0;
        port_a_write  = 1'b0;
        port_a_word   = noise_word_count;
        port_b_enable = 1'b0;
        port_b_word   = prior_word[1];
        if (state == NOISE) begin
            port_a_enable = noise_write;
            port_a_write  = 1'b1;
        end else if (state == FILTER) begin
            case (slot)
                2'd0: begin
                    port_a_enable = prior_fetch;
                    port_a_word   = prior_word[0];
                    port_b_enable = prior_fetch;
                end
                2'd1: begin
                    port_a_enable = prior_fetch;
                    port_a_word   = prior_word[2];
                end
                2'd2: begin
                    port_a_enable = current_fetch;
                    port_a_word   = current_word;
                end
                default: begin
                    port_a_enable = current_store;
                    port_a_write  = 1'b1;
                    port_a_word   = store_word;
                end
            endcase
        end
    end

    for (genvar m = 0; m < 4; m++) begin : template_port
        assign tmpl_ce[m]   = (port_a_enable && port_a_word[1:0] == 2'(m))
                           || (port_b_enable && port_b_word[1:0] == 2'(m));
        assign tmpl_we[m]   = port_a_enable && port_a_write && port_a_word[1:0] == 2'(m);
        assign tmpl_addr[m] = (port_b_enable && port_b_word[1:0] == 2'(m)) ? port_b_word[9:2] : port_a_word[9:2];
    end

    assign tmpl_wdata = {4'd0, word_field};

    // FILTER PASS: READ DATA
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_prior_low  <= 1'b0;
            capture_prior_high <= 1'b0;
            capture_current    <= 1'b0;
        end else begin
            capture_prior_low  <= (state == FILTER) && (slot == 2'd0) && prior_fetch;
            capture_prior_high <= (state == FILTER) && (slot == 2'd1) && prior_fetch;
            capture_current    <= (state == FILTER) && (slot == 2'd2) && current_fetch;
        end
    end

    always_ff @(posedge clk) begin
        if (state == FILTER) begin
            read_macro_a <= port_a_word[1:0];
            read_macro_b <= port_b_word[1:0];
        end
    end

    clock_gate u_feed_low_gate (
        .clk         (clk),
        .enable      (capture_prior_low),
        .test_enable (test_mode),
        .gated_clk   (feed_low_clk)
    );

    clock_gate u_feed_high_gate (
        .clk         (clk),
        .enable      (capture_prior_high),
        .test_enable (test_mode),
        .gated_clk   (feed_high_clk)
    );

    always_ff @(posedge feed_low_clk) begin
        feed_low[0] <= tmpl_rdata[read_macro_a];
        feed_low[1] <= tmpl_rdata[read_macro_b];
    end

    always_ff @(posedge feed_high_clk) begin
        feed_high <= tmpl_rdata[read_macro_a];
    end

    assign feed_register = {feed_high, feed_low};

    // FILTER PASS: WINDOW
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      ((state == FILTER) && (slot == 2'd3) && (step <= 7'd81)),
        .test_enable (test_mode),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 6; c++) begin
                prior_window[r][c] <= prior_window[r][c + 1];
            end
            prior_window[r][6] <= field_of(feed_register[r], feed_field);
        end
    end

    // FILTER PASS: SAMPLE
    // The group-3 sum of step s is accumulated in slot 0 of step s + 1 and its result is taken
    // in slot 1, so the step's flags are kept from its slot 3.
    always_ff @(posedge clk) begin
        if (!rst_n || filter_begin) begin
            sample_compute_q <= 1'b0;
            sample_copy_q    <= 1'b0;
        end else if ((state == FILTER) && (slot == 2'd3)) begin
            sample_compute_q <= sample_compute;
            sample_copy_q    <= sample_copy;
        end
    end

    always_ff @(posedge clk) begin
        if ((state == FILTER) && (slot == 2'd3)) begin
            sample_field_q <= current_field;
        end
    end

    assign unfiltered = field_of(word_field, sample_field_q);

    grain_ar_mac u_mac (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (state == FILTER),
        .group     (slot),
        .window    ({recent, prior_window}),
        .coeff     (coeff),
        .shift     (ar_shift),
        .base      (unfiltered),
        .result    (mac_result)
    );

    assign sample_ready = (state == FILTER) && (slot == 2'd1) && (sample_compute_q || sample_copy_q);
    assign sample_value = sample_copy_q ? unfiltered : mac_result;

    clock_gate u_recent_gate (
        .clk         (clk),
        .enable      (sample_ready),
        .test_enable (test_mode),
        .gated_clk   (recent_clk)
    );

    always_ff @(posedge recent_clk) begin
        recent[0] <= recent[1];
        recent[1] <= recent[2];
        recent[2] <= sample_value;
    end

    // WORD REGISTER
    // Assembles the Gaussian pass words, and holds the current row's word in the filter pass,
    // where each filtered sample replaces its unfiltered one before the word is written back.
    always_comb begin
        if (state == FILTER) begin
            word_store       = sample_ready && sample_compute_q;
            word_store_field = sample_field_q;
            word_store_value = mac_result;
        end else begin
            word_store       = noise_value_valid;
            word_store_field = noise_value_field;
            word_store_value = noise_sample;
        end
    end

    for (genvar f = 0; f < 6; f++) begin : word_bank
        logic       field_clk;
        logic [9:0] field_value;

        clock_gate u_field_gate (
            .clk         (clk),
            .enable      (capture_current || (word_store && word_store_field == 3'(f))),
            .test_enable (test_mode),
            .gated_clk   (field_clk)
        );

        always_ff @(posedge field_clk) begin
            if (capture_current) begin
                field_value <= tmpl_rdata[read_macro_a][10 * f +: 10];
            end else begin
                field_value <= word_store_value;
            end
        end

        assign word_field[f] = field_value;
    end

endmodule
