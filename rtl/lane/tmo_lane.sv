// Lane partition: local tone mapping, chroma scaling and grain for one pixel of every beat.
module tmo_lane #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                   clk,
    input  logic                   rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  logic                   scan_en,         // chains are stitched in the layout
    input  logic [1:0]             scan_in,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                   test_mode,
    output logic [1:0]             scan_out,

    input  logic                   in_advance,
    input  logic                   in_valid,
    input  logic                   in_sof,
    input  logic                   in_eol,
    input  logic                   in_switch,
    input  logic [9:0]             in_y,
    input  logic [9:0]             in_cb,
    input  logic [9:0]             in_cr,
    input  logic [WEIGHT_BITS-1:0] in_fx,
    input  logic [WEIGHT_BITS-1:0] in_fy,
    input  logic                   in_px,
    input  logic                   in_py,
    input  logic                   in_edge_x,
    input  logic                   in_edge_y,
    input  logic [2:0]             in_col_even,
    input  logic [2:0]             in_col_odd,
    input  logic [9:0]             in_grain,        // three enabled cycles behind its beat

    output logic                   out_valid,
    output logic                   out_sof,
    output logic                   out_eol,
    output logic                   out_switch,
    output logic [9:0]             out_y,
    output logic [9:0]             out_cb,
    output logic [9:0]             out_cr,

    input  logic                   ld_en,
    input  logic                   ld_row_parity,
    input  logic [7:0]             ld_addr,
    input  logic [33:0]            ld_data_even,
    input  logic [33:0]            ld_data_odd,

    input  logic                   cfg_valid,
    input  logic [5:0]             cfg_addr,
    input  logic [11:0]            cfg_data,

    input  logic                   bist_start,
    output logic                   bist_done,
    output logic [3:0]             bist_fail
);

    localparam int W = WEIGHT_BITS;
    localparam int LAST = 18;   // output register

    assign scan_out = 2'b00;

    // PIPELINE ENABLE
    // Stage clocks also run in reset, so that the tags of every stage are cleared.
    logic        advance_q;
    logic        stage_enable;
    logic [18:0] stage_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            advance_q <= 1'b0;
        end else begin
            advance_q <= in_advance;
        end
    end

    assign stage_enable = advance_q | ~rst_n;

    for (genvar k = 0; k <= LAST; k++) begin : gen_stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable),
            .test_enable (test_mode),
            .gated_clk   (stage_clk[k])
        );
    end

    // INPUT REGISTER
    logic [9:0]   cb_s0;
    logic [9:0]   cr_s0;
    logic [W-1:0] fx_s0;
    logic [W-1:0] fy_s0;
    logic         px_s0;
    logic         py_s0;
    logic         edge_x_s0;
    logic         edge_y_s0;
    logic [2:0]   col_even_s0;
    logic [2:0]   col_odd_s0;
    logic [9:0]   grain_q;

    always_ff @(posedge stage_clk[0]) begin
        cb_s0       <= in_cb;
        cr_s0       <= in_cr;
        fx_s0       <= in_fx;
        fy_s0       <= in_fy;
        px_s0       <= in_px;
        py_s0       <= in_py;
        edge_x_s0   <= in_edge_x;
        edge_y_s0   <= in_edge_y;
        col_even_s0 <= in_col_even;
        col_odd_s0  <= in_col_odd;
        grain_q     <= in_grain;
    end

    // TAGS
    logic [LAST:0] valid_stage;
    logic [LAST:0] sof_stage;
    logic [LAST:0] eol_stage;
    logic [LAST:0] switch_stage;

    for (genvar k = 0; k <= LAST; k++) begin : gen_tag
        logic valid_q;
        logic sof_q;
        logic eol_q;
        logic switch_q;
        logic valid_in;
        logic sof_in;
        logic eol_in;
        logic switch_in;

        if (k == 0) begin : gen_first
            assign valid_in  = in_valid;
            assign sof_in    = in_sof;
            assign eol_in    = in_eol;
            assign switch_in = in_switch;
        end else begin : gen_next
            assign valid_in  = valid_stage[k-1];
            assign sof_in    = sof_stage[k-1];
            assign eol_in    = eol_stage[k-1];
            assign switch_in = switch_stage[k-1];
        end

        always_ff @(posedge stage_clk[k]) begin
            if (!rst_n) begin
                valid_q  <= 1'b0;
                sof_q    <= 1'b0;
                switch_q <= 1'b0;
            end else begin
                valid_q  <= valid_in;
                sof_q    <= sof_in;
                switch_q <= switch_in;
            end
        end

        always_ff @(posedge stage_clk[k]) begin
            eol_q <= eol_in;
        end

        assign valid_stage[k]  = valid_q;
        assign sof_stage[k]    = sof_q;
        assign eol_stage[k]    = eol_q;
        assign switch_stage[k] = switch_q;
    end

    assign out_valid  = valid_stage[LAST];
    assign out_sof    = sof_stage[LAST];
    assign out_eol    = eol_stage[LAST];
    assign out_switch = switch_stage[LAST];

    // INPUT LUMA PIPELINE
    logic [8:0][9:0] luma_stage;

    for (genvar k = 0; k <= 8; k++) begin : gen_luma
        logic [9:0] luma_q;

        if (k == 0) begin : gen_first
            always_ff @(posedge stage_clk[k]) begin
                luma_q <= in_y;
            end
        end else begin : gen_next
            always_ff @(posedge stage_clk[k]) begin
                luma_q <= luma_stage[k-1];
            end
        end

        assign luma_stage[k] = luma_q;
    end

    // SETTINGS
    // Each copy switches as the sof beat that carries switch enters the stage before its first use.
    logic [15:0][W-1:0] range_weight;
    logic [W-1:0]       range_floor;
    logic [16:0][7:0]   scale_point;
    logic [1:0]         scale_shift;
    logic [9:0]         luma_clip_lo;
    logic [9:0]         luma_clip_hi;
    logic [9:0]         chroma_clip_lo;
    logic [9:0]         chroma_clip_hi;
    logic [9:0]         ratio_floor;
    logic [11:0]        ratio_max;

    lane_settings #(
        .WEIGHT_BITS (W)
    ) u_settings (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .cfg_valid        (cfg_valid),
        .cfg_addr         (cfg_addr),
        .cfg_data         (cfg_data),
        .load_scale       (advance_q & sof_stage[0] & switch_stage[0]),
        .load_range       (advance_q & sof_stage[1] & switch_stage[1]),
        .load_ratio_floor (advance_q & sof_stage[7] & switch_stage[7]),
        .load_ratio_max   (advance_q & sof_stage[14] & switch_stage[14]),
        .load_clip        (advance_q & sof_stage[16] & switch_stage[16]),
        .range_weight     (range_weight),
        .range_floor      (range_floor),
        .scale_point      (scale_point),
        .scale_shift      (scale_shift),
        .luma_clip_lo     (luma_clip_lo),
        .luma_clip_hi     (luma_clip_hi),
        .chroma_clip_lo   (chroma_clip_lo),
        .chroma_clip_hi   (chroma_clip_hi),
        .ratio_floor      (ratio_floor),
        .ratio_max        (ratio_max)
    );

    // CURVE BANKS
    logic [3:0][33:0] bank_data;

    lane_banks u_banks (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .advance       (advance_q),
        .read_valid    (valid_stage[0]),
        .read_segment  (luma_stage[0][9:5]),
        .read_col_even (col_even_s0),
        .read_col_odd  (col_odd_s0),
        .ld_en         (ld_en),
        .ld_row_parity (ld_row_parity),
        .ld_addr       (ld_addr),
        .ld_data_even  (ld_data_even),
        .ld_data_odd   (ld_data_odd),
        .bist_start    (bist_start),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bank_data     (bank_data)
    );

    // BLEND
    logic [2*W-1:0]  weight_sum_s5;
    logic [2*W+11:0] numerator_s7;
    logic [2*W+11:0] slope_sum_s7;

    lane_blend #(
        .WEIGHT_BITS (W)
    ) u_blend (
        .stage_clk     (stage_clk[7:1]),
        .fx_s0         (fx_s0),
        .fy_s0         (fy_s0),
        .edge_x_s0     (edge_x_s0),
        .edge_y_s0     (edge_y_s0),
        .px_s0         (px_s0),
        .py_s0         (py_s0),
        .luma_s1       (luma_stage[1]),
        .fraction_s2   (luma_stage[2][4:0]),
        .bank_data     (bank_data),
        .range_weight  (range_weight),
        .range_floor   (range_floor),
        .weight_sum_s5 (weight_sum_s5),
        .numerator_s7  (numerator_s7),
        .slope_sum_s7  (slope_sum_s7)
    );

    // NORMALIZATION
    logic [11:0] luma12_s13;
    logic [11:0] blended_slope_s13;

    lane_normalize #(
        .WEIGHT_BITS (W)
    ) u_normalize (
        .stage_clk         (stage_clk[13:6]),
        .weight_sum_s5     (weight_sum_s5),
        .numerator_s7      (numerator_s7),
        .slope_sum_s7      (slope_sum_s7),
        .luma12_s13        (luma12_s13),
        .blended_slope_s13 (blended_slope_s13)
    );

    // CHROMA
    lane_chroma u_chroma (
        .stage_clk      (stage_clk[18:1]),
        .cb_s0          (cb_s0),
        .cr_s0          (cr_s0),
        .luma_s8        (luma_stage[8]),
        .luma12_s13     (luma12_s13),
        .ratio_floor    (ratio_floor),
        .ratio_max      (ratio_max),
        .chroma_clip_lo (chroma_clip_lo),
        .chroma_clip_hi (chroma_clip_hi),
        .cb_s18         (out_cb),
        .cr_s18         (out_cr)
    );

    // GRAIN AND LUMA OUTPUT
    lane_grain u_grain (
        .stage_clk         (stage_clk[18:2]),
        .point_index_s1    (luma_stage[1][9:6]),
        .point_fraction_s2 (luma_stage[2][5:0]),
        .grain_q           (grain_q),
        .scale_point       (scale_point),
        .scale_shift       (scale_shift),
        .luma12_s13        (luma12_s13),
        .blended_slope_s13 (blended_slope_s13),
        .luma_clip_lo      (luma_clip_lo),
        .luma_clip_hi      (luma_clip_hi),
        .luma_s18          (out_y)
    );

endmodule
