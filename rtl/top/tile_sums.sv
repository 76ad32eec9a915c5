// Per-tile luma sums of the two histogram banks, for the tile means.
module tile_sums (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        add_valid,
    input  logic        add_bank,
    input  logic [3:0]  add_col,
    input  logic [9:0]  add_value,

    input  logic        take,          // empties the sum that take_value shows
    input  logic        take_bank,
    input  logic [3:0]  take_col,
    output logic [27:0] take_value,

    input  logic [1:0]  empty_bank
);

    logic [27:0] sum  [2][16];
    logic        full [2][16];         // an empty sum reads as zero
    logic [31:0] drop;                 // index 16 * bank + col
    logic [27:0] bank_sum [2];
    logic        bank_full [2];

    // One read mux a bank: the builder takes from the idle bank while samples add to the other.
    for (genvar b = 0; b < 2; b++) begin : reads
        logic [3:0] col;

        assign col          = take && take_bank == b ? take_col : add_col;
        assign bank_sum[b]  = sum[b][col];
        assign bank_full[b] = full[b][col];
    end

    for (genvar b = 0; b < 2; b++) begin : drops
        for (genvar c = 0; c < 16; c++) begin : tile
            assign drop[16*b+c] = empty_bank[b] || (take && take_bank == b && take_col == c);
        end
    end

    // SELECT
    // A sample of the tile that the sample ahead of it is adding to starts from that sample's total,
    // which reaches the register only at the end of this cycle.
    logic        select_valid_q;
    logic        select_bank_q;
    logic [3:0]  select_col_q;
    logic [9:0]  select_value_q;
    logic [27:0] select_base_q;
    logic        select_follows_q;
    logic        select_clock;
    logic        dropped;

    assign dropped = drop[{add_bank, add_col}];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= add_valid;
        end
    end

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (add_valid),
        .test_enable (test_mode),
        .gated_clk   (select_clock)
    );

    always_ff @(posedge select_clock) begin
        select_bank_q    <= add_bank;
        select_col_q     <= add_col;
        select_value_q   <= add_value;
        select_base_q    <= bank_full[add_bank] && !dropped ? bank_sum[add_bank] : 28'd0;
        select_follows_q <= select_valid_q && select_bank_q == add_bank && select_col_q == add_col && !dropped;
    end

    // ACCUMULATE
    logic [27:0] last_total_q;
    logic [27:0] base;
    logic [28:0] total;
    logic [27:0] saturated;
    logic        total_clock;

    assign base      = select_follows_q ? last_total_q : select_base_q;
    assign total     = {1'b0, base} + {19'd0, select_value_q};
    assign saturated = total[28] ? {28{1'b1}} : total[27:0];

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (select_valid_q),
        .test_enable (test_mode),
        .gated_clk   (total_clock)
    );

    always_ff @(posedge total_clock) begin
        last_total_q <= saturated;
    end

    for (genvar b = 0; b < 2; b++) begin : bank
        for (genvar c = 0; c < 16; c++) begin : tile
            logic        load;
            logic        sum_clock;
            logic [27:0] sum_q;
            logic        full_q;

            assign load = select_valid_q && select_bank_q == b && select_col_q == c;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_mode),
                .gated_clk   (sum_clock)
            );

            always_ff @(posedge sum_clock) begin
                sum_q <= saturated;
            end

            // An empty request wins over a sample in the same cycle.
            always_ff @(posedge clk) begin
                if (!rst_n || drop[16*b+c]) begin
                    full_q <= 1'b0;
                end else if (load) begin
                    full_q <= 1'b1;
                end
            end

            assign sum[b][c]  = sum_q;
            assign full[b][c] = full_q;
        end
    end

    // READ
    assign take_value = bank_full[take_bank] ? bank_sum[take_bank] : 28'd0;

endmodule
