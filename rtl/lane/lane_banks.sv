// Four curve banks shared by the stage-1 read, the refill port and the memory test engine.
module lane_banks (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             advance,        // lane copy of in_advance
    input  logic             read_valid,     // input register holds a pixel
    input  logic [4:0]       read_segment,   // Y[9:5] of the input register
    input  logic [2:0]       read_col_even,
    input  logic [2:0]       read_col_odd,
    input  logic             ld_en,
    input  logic             ld_row_parity,
    input  logic [7:0]       ld_addr,
    input  logic [33:0]      ld_data_even,
    input  logic [33:0]      ld_data_odd,
    input  logic             bist_start,
    output logic             bist_done,
    output logic [3:0]       bist_fail,
    output logic [3:0][33:0] bank_data       // stage 1, read the cycle before
);

    // REFILL REGISTERS
    logic        load_en_q;
    logic        load_row_parity_q;
    logic [7:0]  load_addr_q;
    logic [33:0] load_data_even_q;
    logic [33:0] load_data_odd_q;
    logic        load_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_en_q <= 1'b0;
        end else begin
            load_en_q <= ld_en;
        end
    end

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (ld_en),
        .test_enable (test_mode),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        load_row_parity_q <= ld_row_parity;
        load_addr_q       <= ld_addr;
        load_data_even_q  <= ld_data_even;
        load_data_odd_q   <= ld_data_odd;
    end

    // MEMORY TEST ENGINE
    logic        bist_start_q;
    logic        test_active;
    logic [3:0]  test_ce;
    logic        test_we;
    logic [7:0]  test_addr;
    logic [33:0] test_wdata;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_start_q <= 1'b0;
        end else begin
            bist_start_q <= bist_start;
        end
    end

    lane_bist u_bist (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (bist_start_q),
        .active     (test_active),
        .done       (bist_done),    // both from registers of the engine
        .fail       (bist_fail),
        .bank_ce    (test_ce),
        .bank_we    (test_we),
        .bank_addr  (test_addr),
        .bank_wdata (test_wdata),
        .bank_rdata (bank_data)
    );

    // BANK CLOCK
    // The banks stop with the pipeline, so a beat held in stage 1 keeps its read data. A refill or the
    // engine runs the clock regardless, which is why no valid beat may sit in stage 0 or 1 during a refill.
    logic bank_clk;

    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (advance | load_en_q | test_active),
        .test_enable (test_mode),
        .gated_clk   (bank_clk)
    );

    // BANKS
    // Bank b holds tile-row parity b[1] and tile-column parity b[0].
    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic        bank_ce;
        logic        bank_we;
        logic [7:0]  bank_addr;
        logic [33:0] bank_wdata;
        logic [7:0]  read_addr;

        if (b % 2 == 1) begin : gen_odd
            assign read_addr  = {read_col_odd, read_segment};
            assign bank_wdata = test_active ? test_wdata : load_data_odd_q;
        end else begin : gen_even
            assign read_addr  = {read_col_even, read_segment};
            assign bank_wdata = test_active ? test_wdata : load_data_even_q;
        end

        always_comb begin
            if (test_active) begin
                bank_ce   = test_ce[b];
                bank_we   = test_we;
                bank_addr = test_addr;
            end else if (load_en_q) begin
                bank_ce   = load_row_parity_q == 1'(b / 2);
                bank_we   = 1'b1;
                bank_addr = load_addr_q;
            end else begin
                bank_ce   = read_valid;
                bank_we   = 1'b0;
                bank_addr = read_addr;
            end
        end

        sram_256x34 u_sram (
            .clk   (bank_clk),
            .ce    (bank_ce),
            .we    (bank_we),
            .addr  (bank_addr),
            .wdata (bank_wdata),
            .rdata (bank_data[b])
        );
    end

endmodule
