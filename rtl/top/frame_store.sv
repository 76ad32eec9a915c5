// Frame store: one frame of tile curves in three 2048x39 macros, read by the loader, written by the builder.
module frame_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             load_read,
    input  logic [3:0]       load_row,
    input  logic [7:0]       load_addr,
    output logic [33:0]      load_even,
    output logic [33:0]      load_odd,

    input  logic             build_valid,
    input  logic [3:0]       build_row,
    input  logic [3:0]       build_col,
    input  logic [4:0]       build_segment,
    input  logic [33:0]      build_word,
    output logic             build_ready,

    input  logic             bist_sel,
    input  logic             bist_ce,
    input  logic             bist_we,
    input  logic [10:0]      bist_addr,
    input  logic             bist_wbit,
    output logic [2:0][38:0] bist_rdata
);

    // Tile (r, c) is in macro (r + (c & 1)) mod 3, block 2 * (r / 3) + (c & 1) of 256 words.
    function automatic logic [1:0] row_macro(input logic [3:0] row);
        case (row)
            4'd1, 4'd4, 4'd7: row_macro = 2'd1;
            4'd2, 4'd5, 4'd8: row_macro = 2'd2;
            default:          row_macro = 2'd0;
        endcase
    endfunction

    function automatic logic [1:0] row_third(input logic [3:0] row);
        case (row)
            4'd3, 4'd4, 4'd5: row_third = 2'd1;
            4'd6, 4'd7, 4'd8: row_third = 2'd2;
            default:          row_third = 2'd0;
        endcase
    endfunction

    function automatic logic [1:0] next_macro(input logic [1:0] macro);
        next_macro = macro == 2'd2 ? 2'd0 : macro + 2'd1;
    endfunction

    // LOADER PORT
    logic [1:0]  even_macro;
    logic [1:0]  odd_macro;
    logic [1:0]  load_third;

    assign even_macro = row_macro(load_row);
    assign odd_macro  = next_macro(even_macro);
    assign load_third = row_third(load_row);

    // BUILDER PORT
    // The builder may write the one macro that a loader read leaves free.
    logic [1:0]  build_macro;
    logic [10:0] build_addr;
    logic        build_write;

    assign build_macro = build_col[0] ? next_macro(row_macro(build_row)) : row_macro(build_row);
    assign build_addr  = {row_third(build_row), build_col[0], build_col[3:1], build_segment};
    assign build_ready = !bist_sel && (!load_read || (build_macro != even_macro && build_macro != odd_macro));
    assign build_write = build_valid && build_ready;

    // MACROS
    logic [38:0] macro_data [3];

    for (genvar m = 0; m < 3; m++) begin : macro
        logic        load_hit;
        logic        ce;
        logic        we;
        logic [10:0] addr;
        logic [38:0] wdata;

        assign load_hit = load_read && (even_macro == m || odd_macro == m);

        always_comb begin
            if (bist_sel) begin
                ce    = bist_ce;
                we    = bist_we;
                addr  = bist_addr;
                wdata = {39{bist_wbit}};
            end else begin
                ce    = load_hit || (build_write && build_macro == m);
                we    = !load_hit;
                addr  = load_hit ? {load_third, odd_macro == m, load_addr} : build_addr;
                wdata = {5'd0, build_word};
            end
        end

        sram_2048x39 u_sram (
            .clk   (clk),
            .ce    (ce),
            .we    (we),
            .addr  (addr),
            .wdata (wdata),
            .rdata (macro_data[m])
        );

        assign bist_rdata[m] = macro_data[m];
    end

    // LOAD OUTPUT
    logic       arrival_q;
    logic [1:0] even_select_q;
    logic [1:0] odd_select_q;
    logic       output_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_q <= 1'b0;
        end else begin
            arrival_q <= load_read && !bist_sel;
        end
    end

    always_ff @(posedge clk) begin
        if (load_read) begin
            even_select_q <= even_macro;
            odd_select_q  <= odd_macro;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (arrival_q),
        .test_enable (test_mode),
        .gated_clk   (output_clock)
    );

    function automatic logic [33:0] pick(input logic [1:0] which, input logic [33:0] data0,
                                         input logic [33:0] data1, input logic [33:0] data2);
        case (which)
            2'd1:    pick = data1;
            2'd2:    pick = data2;
            default: pick = data0;
        endcase
    endfunction

    always_ff @(posedge output_clock) begin
        load_even <= pick(even_select_q, macro_data[0][33:0], macro_data[1][33:0], macro_data[2][33:0]);
        load_odd  <= pick(odd_select_q, macro_data[0][33:0], macro_data[1][33:0], macro_data[2][33:0]);
    end

endmodule
