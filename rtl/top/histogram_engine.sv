// Histogram engine: tile histograms of two tile rows in ping-pong banks, tile sums and curve builder.
module histogram_engine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             sample_valid,
    input  logic [9:0]       sample_y,
    input  logic [3:0]       sample_col,
    input  logic [3:0]       sample_row,
    input  logic             row_done,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [9:0]       tile_w,           // a multiple of 8: bits 1:0 are not used
    // verilator lint_on UNUSEDSIGNAL
    input  logic [9:0]       tile_h,
    input  logic [15:0]      clip_limit,
    // verilator lint_off SYMRSVDWORD
    input  logic             abort,
    // verilator lint_on SYMRSVDWORD
    input  logic             clear_all,
    output logic             clear_busy,
    output logic             build_busy,

    output logic             build_valid,
    output logic [3:0]       build_row,
    output logic [3:0]       build_col,
    output logic [4:0]       build_segment,
    output logic [33:0]      build_word,
    input  logic             build_ready,

    input  logic             bist_sel,
    input  logic             bist_ce,
    input  logic             bist_we,
    input  logic [6:0]       bist_addr,
    input  logic             bist_wbit,
    output logic [1:0][63:0] bist_rdata
);

    // INPUT REGISTERS
    logic       sample_valid_q;
    logic [9:0] sample_y_q;
    logic [3:0] sample_col_q;
    logic       sample_bank_q;
    logic       sample_clock;
    logic       row_done_q;
    logic       abort_q;
    logic       clear_all_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid_q <= 1'b0;
            row_done_q     <= 1'b0;
            abort_q        <= 1'b0;
            clear_all_q    <= 1'b0;
        end else begin
            sample_valid_q <= sample_valid;
            row_done_q     <= row_done;
            abort_q        <= abort;
            clear_all_q    <= clear_all;
        end
    end

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (test_mode),
        .gated_clk   (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
        sample_y_q    <= sample_y;
        sample_col_q  <= sample_col;
        sample_bank_q <= sample_row[0];
    end

    // ROW REQUEST
    // Settings are taken with row_done. The request reaches the builder two cycles after the input
    // register, once the last sample of the row has been written back to its bank.
    logic [3:0]  request_row_q;
    logic [15:0] request_clip_q;
    logic [7:0]  request_width_q;
    logic [9:0]  request_height_q;
    logic [1:0]  request_delay_q;
    logic        request_clock;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (row_done),
        .test_enable (test_mode),
        .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_row_q    <= sample_row;
        request_clip_q   <= clip_limit;
        request_width_q  <= tile_w[9:2];
        request_height_q <= tile_h;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_delay_q <= 2'b00;
        end else begin
            request_delay_q <= {request_delay_q[0], row_done_q};
        end
    end

    // PARTIAL ROW
    // The bank that an early sof clears is the one the next samples go to: that of the last
    // sample, or the other one once its row is done.
    logic partial_bank_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_bank_q <= 1'b0;
        end else if (row_done_q) begin
            partial_bank_q <= ~request_row_q[0];
        end else if (sample_valid_q) begin
            partial_bank_q <= sample_bank_q;
        end
    end

    // CLEAR ENGINE
    // A new request restarts the count, so a bank added to a clear in progress is still cleared whole.
    logic [1:0] clear_request;
    logic [1:0] clear_mask_next;
    logic [1:0] clear_mask_q;
    logic [6:0] clear_count_q;
    logic       clear_busy_q;

    assign clear_request = (clear_all_q ? 2'b11 : 2'b00)
                         | (abort_q ? (partial_bank_q ? 2'b10 : 2'b01) : 2'b00);

    always_comb begin
        if (clear_request != 2'b00) begin
            clear_mask_next = clear_mask_q | clear_request;
        end else if (clear_count_q == 7'd127) begin
            clear_mask_next = 2'b00;
        end else begin
            clear_mask_next = clear_mask_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_mask_q <= 2'b00;
            clear_busy_q <= 1'b0;
        end else begin
            clear_mask_q <= clear_mask_next;
            clear_busy_q <= clear_all || abort || clear_mask_next != 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_request != 2'b00) begin
            clear_count_q <= 7'd0;
        end else if (clear_mask_q != 2'b00) begin
            clear_count_q <= clear_count_q + 7'd1;
        end
    end

    // High from the cycle after clear_all or abort until the last word is written.
    assign clear_busy = clear_busy_q;

    // TILE SUMS
    logic        builder_bank;
    logic        sum_take;
    logic [3:0]  sum_col;
    logic [27:0] sum_value;

    tile_sums u_sums (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .add_valid  (sample_valid_q),
        .add_bank   (sample_bank_q),
        .add_col    (sample_col_q),
        .add_value  (sample_y_q),
        .take       (sum_take),
        .take_bank  (builder_bank),
        .take_col   (sum_col),
        .take_value (sum_value),
        .empty_bank (clear_request)
    );

    // CURVE BUILDER
    // build_busy is high from the cycle after row_done until the row's last word has been written.
    logic        builder_busy;
    logic        build_busy_q;
    logic        builder_read;
    logic [6:0]  builder_read_addr;
    logic [63:0] builder_read_data;
    logic        builder_clear;
    logic [6:0]  builder_clear_addr;

    curve_builder u_builder (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .cancel          (clear_all_q),
        .request         (request_delay_q[1]),
        .request_row     (request_row_q),
        .request_clip    (request_clip_q),
        .request_width   (request_width_q),
        .request_height  (request_height_q),
        .busy            (builder_busy),
        .bank            (builder_bank),
        .bank_read       (builder_read),
        .bank_read_addr  (builder_read_addr),
        .bank_read_data  (builder_read_data),
        .bank_clear      (builder_clear),
        .bank_clear_addr (builder_clear_addr),
        .sum_take        (sum_take),
        .sum_col         (sum_col),
        .sum_value       (sum_value),
        .build_valid     (build_valid),
        .build_row       (build_row),
        .build_col       (build_col),
        .build_segment   (build_segment),
        .build_word      (build_word),
        .build_ready     (build_ready)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            build_busy_q <= 1'b0;
        end else begin
            build_busy_q <= row_done || row_done_q || request_delay_q != 2'b00 || builder_busy;
        end
    end

    assign build_busy = build_busy_q;

    // BIN UPDATE
    // Read, increment and write back take four cycles, so a sample's read misses the writes of up
    // to three samples before it. Those words are taken from the write register and the two
    // registers of recent writes instead, the latest first.
    logic [6:0]  sample_addr;
    logic [63:0] bank_data [2];

    logic        lookup_valid_q;
    logic        lookup_bank_q;
    logic [6:0]  lookup_addr_q;
    logic [1:0]  lookup_field_q;
    logic        lookup_clock;
    logic [1:0]  lookup_forward;

    logic        count_valid_q;
    logic        count_bank_q;
    logic [6:0]  count_addr_q;
    logic [1:0]  count_field_q;
    logic [1:0]  count_forward_q;
    logic [63:0] count_word_q;
    logic        count_clock;
    logic [63:0] count_base;
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [63:0] count_updated;

    logic        store_valid_q;
    logic        store_bank_q;
    logic [6:0]  store_addr_q;
    logic [63:0] store_word_q;
    logic        store_clock;

    logic        recent_valid_q;           // the newer of the two recent writes
    logic        recent_bank    [2];
    logic [6:0]  recent_addr    [2];
    logic [63:0] recent_word    [2];

    assign sample_addr = {sample_col_q, sample_y_q[9:7]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid_q    <= 1'b0;
            count_valid_q     <= 1'b0;
            store_valid_q     <= 1'b0;
            recent_valid_q    <= 1'b0;
        end else begin
            lookup_valid_q    <= sample_valid_q;
            count_valid_q     <= lookup_valid_q;
            store_valid_q     <= count_valid_q;
            recent_valid_q    <= store_valid_q;
        end
    end

    // lookup: the bank returns the word
    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (sample_valid_q),
        .test_enable (test_mode),
        .gated_clk   (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
        lookup_bank_q  <= sample_bank_q;
        lookup_addr_q  <= sample_addr;
        lookup_field_q <= sample_y_q[6:5];
    end

    always_comb begin
        if (count_valid_q && count_bank_q == lookup_bank_q && count_addr_q == lookup_addr_q) begin
            lookup_forward = 2'd1;
        end else if (store_valid_q && store_bank_q == lookup_bank_q && store_addr_q == lookup_addr_q) begin
            lookup_forward = 2'd2;
        end else if (recent_valid_q && recent_bank[0] == lookup_bank_q && recent_addr[0] == lookup_addr_q) begin
            lookup_forward = 2'd3;
        end else begin
            lookup_forward = 2'd0;
        end
    end

    // count: select the latest copy of the word and add one to the bin
    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (lookup_valid_q),
        .test_enable (test_mode),
        .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
        count_bank_q    <= lookup_bank_q;
        count_addr_q    <= lookup_addr_q;
        count_field_q   <= lookup_field_q;
        count_forward_q <= lookup_forward;
        count_word_q    <= bank_data[lookup_bank_q];
    end

    always_comb begin
        case (count_forward_q)
            2'd1:    count_base = store_word_q;
            2'd2:    count_base = recent_word[0];
            2'd3:    count_base = recent_word[1];
            default: count_base = count_word_q;
        endcase
    end

    assign count_old = count_base[16*count_field_q +: 16];
    assign count_new = count_old == 16'hFFFF ? count_old : count_old + 16'd1;

    // One constant slice a field: a part-select at a variable offset is read back wrongly from the
    // netlist form that the mutation check simulates.
    always_comb begin
        count_updated = count_base;
        for (int field = 0; field < 4; field++) begin
            if (count_field_q == 2'(field)) begin
                count_updated[16*field +: 16] = count_new;
            end
        end
    end

    // store: write back
    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (count_valid_q),
        .test_enable (test_mode),
        .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
        store_bank_q <= count_bank_q;
        store_addr_q <= count_addr_q;
        store_word_q <= count_updated;
    end

    for (genvar n = 0; n < 2; n++) begin : recent
        logic        recent_clock;
        logic        bank_q;
        logic [6:0]  addr_q;
        logic [63:0] word_q;

        clock_gate u_recent_gate (
            .clk         (clk),
            .enable      (n == 0 ? store_valid_q : recent_valid_q),
            .test_enable (test_mode),
            .gated_clk   (recent_clock)
        );

        always_ff @(posedge recent_clock) begin
            bank_q <= n == 0 ? store_bank_q : recent_bank[0];
            addr_q <= n == 0 ? store_addr_q : recent_addr[0];
            word_q <= n == 0 ? store_word_q : recent_word[0];
        end

        assign recent_bank[n] = bank_q;
        assign recent_addr[n] = addr_q;
        assign recent_word[n] = word_q;
    end

    // BANKS
    // Samples go to the bank of their tile row while the builder reads and clears the other one.
    // While a bank is being cleared, sample write-backs to it are dropped.
    for (genvar b = 0; b < 2; b++) begin : bank
        logic        builder_reads;
        logic        builder_clears;
        logic        sample_writes;
        logic        read_enable;
        logic [6:0]  read_addr;
        logic        write_enable;
        logic [6:0]  write_addr;
        logic [63:0] write_data;

        assign builder_reads  = builder_read && builder_bank == b;
        assign builder_clears = builder_clear && builder_bank == b;
        assign sample_writes  = store_valid_q && store_bank_q == b && !clear_mask_q[b];

        always_comb begin
            if (bist_sel) begin
                read_enable  = bist_ce && !bist_we;
                read_addr    = bist_addr;
                write_enable = bist_ce && bist_we;
                write_addr   = bist_addr;
                write_data   = {64{bist_wbit}};
            end else begin
                read_enable  = builder_reads || (sample_valid_q && sample_bank_q == b);
                read_addr    = builder_reads ? builder_read_addr : sample_addr;
                write_enable = clear_mask_q[b] || builder_clears || sample_writes;
                write_addr   = clear_mask_q[b] ? clear_count_q : builder_clears ? builder_clear_addr : store_addr_q;
                write_data   = (clear_mask_q[b] || builder_clears) ? 64'd0 : store_word_q;
            end
        end

        regfile_128x64 u_regfile (
            .clk          (clk),
            .read_enable  (read_enable),
            .read_addr    (read_addr),
            .read_data    (bank_data[b]),
            .write_enable (write_enable),
            .write_addr   (write_addr),
            .write_mask   ({64{1'b1}}),
            .write_data   (write_data)
        );

        assign bist_rdata[b] = bank_data[b];
    end

    assign builder_read_data = bank_data[builder_bank];

endmodule
