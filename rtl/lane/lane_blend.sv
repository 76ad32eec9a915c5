// Curve evaluation, range and spatial weights, and the weighted sums of the four tiles.
module lane_blend #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic [7:1]                     stage_clk,
    input  logic [WEIGHT_BITS-1:0]         fx_s0,
    input  logic [WEIGHT_BITS-1:0]         fy_s0,
    input  logic                           edge_x_s0,
    input  logic                           edge_y_s0,
    input  logic                           px_s0,
    input  logic                           py_s0,
    input  logic [9:0]                     luma_s1,
    input  logic [4:0]                     fraction_s2,    // Y[4:0]
    input  logic [3:0][33:0]               bank_data,      // stage 1
    input  logic [15:0][WEIGHT_BITS-1:0]   range_weight,
    input  logic [WEIGHT_BITS-1:0]         range_floor,
    output logic [2*WEIGHT_BITS-1:0]       weight_sum_s5,
    output logic [2*WEIGHT_BITS+11:0]      numerator_s7,
    output logic [2*WEIGHT_BITS+11:0]      slope_sum_s7
);

    localparam int W = WEIGHT_BITS;
    localparam int LOW = (W + 1) / 2;   // spatial weight bits in the low partial product
    localparam int HIGH = W + 1 - LOW;

    // STAGE 1: SPATIAL PRODUCT
    // The four bilinear weights come from the one product fx * fy.
    logic [W-1:0]   fx_effective;
    logic [W-1:0]   fy_effective;
    logic [W-1:0]   fx_s1;
    logic [W-1:0]   fy_s1;
    logic [2*W-1:0] fxy_s1;
    logic           px_s1;
    logic           py_s1;

    assign fx_effective = edge_x_s0 ? '0 : fx_s0;
    assign fy_effective = edge_y_s0 ? '0 : fy_s0;

    always_ff @(posedge stage_clk[1]) begin
        fx_s1  <= fx_effective;
        fy_s1  <= fy_effective;
        fxy_s1 <= fx_effective * fy_effective;
        px_s1  <= px_s0;
        py_s1  <= py_s0;
    end

    // STAGE 2: RANGE DISTANCE, SPATIAL WEIGHTS
    // The bank data arrives late in the cycle, so only the distance is formed from it here.
    logic [W:0] fxy_high;
    logic       fxy_rounds;
    logic [W:0] weight_near_near;
    logic [W:0] weight_near_far;    // near column, far row
    logic [W:0] weight_far_near;
    logic [W:0] weight_far_far;

    assign fxy_high   = (W + 1)'(fxy_s1[2*W-1:W]);
    assign fxy_rounds = |fxy_s1[W-1:0];

    assign weight_near_near = (W + 1)'(1 << W) - (W + 1)'(fx_s1) - (W + 1)'(fy_s1) + fxy_high;
    assign weight_near_far  = (W + 1)'(fy_s1) - fxy_high - (W + 1)'(fxy_rounds);
    assign weight_far_near  = (W + 1)'(fx_s1) - fxy_high - (W + 1)'(fxy_rounds);
    assign weight_far_far   = fxy_high;

    logic [3:0][11:0] level_s2;
    logic [3:0][11:0] slope_s2;
    logic [3:0][3:0]  distance_bin_s2;
    logic [3:0][W:0]  spatial_s2;

    for (genvar b = 0; b < 4; b++) begin : gen_stage2
        logic [9:0]  mean;
        logic [3:0]  distance_bin;
        logic        column_near;
        logic        row_near;
        logic [W:0]  spatial;

        assign mean         = bank_data[b][33:24];
        assign distance_bin = (luma_s1 >= mean) ? 4'((luma_s1 - mean) >> 6) : 4'((mean - luma_s1) >> 6);

        // Bank b is tile-column parity b[0] and tile-row parity b[1].
        assign column_near = 1'(b % 2) == px_s1;
        assign row_near    = 1'(b / 2) == py_s1;

        always_comb begin
            case ({column_near, row_near})
                2'b11:   spatial = weight_near_near;
                2'b10:   spatial = weight_near_far;
                2'b01:   spatial = weight_far_near;
                default: spatial = weight_far_far;
            endcase
        end

        always_ff @(posedge stage_clk[2]) begin
            level_s2[b]        <= bank_data[b][11:0];
            slope_s2[b]        <= bank_data[b][23:12];
            distance_bin_s2[b] <= distance_bin;
            spatial_s2[b]      <= spatial;
        end
    end

    // STAGE 3: CURVE VALUES AND RANGE WEIGHTS
    logic [3:0][11:0]  curve_s3;
    logic [3:0][11:0]  slope_s3;
    logic [3:0][W-1:0] range_s3;
    logic [3:0][W:0]   spatial_s3;

    // level + (slope * f) >> 5 is formed as one product sum, (level * 32 + slope * f) >> 5.
    for (genvar b = 0; b < 4; b++) begin : gen_stage3
        logic [12:0]  curve_sum;
        logic [W-1:0] table_weight;

        assign curve_sum    = 13'(({5'b0, level_s2[b], 5'b0} + 22'(slope_s2[b]) * 22'(fraction_s2)) >> 5);
        assign table_weight = range_weight[distance_bin_s2[b]];

        always_ff @(posedge stage_clk[3]) begin
            curve_s3[b]   <= curve_sum[12] ? 12'd4095 : curve_sum[11:0];
            range_s3[b]   <= (table_weight > range_floor) ? table_weight : range_floor;
            slope_s3[b]   <= slope_s2[b];
            spatial_s3[b] <= spatial_s2[b];
        end
    end

    // STAGE 4: WEIGHT PARTIAL PRODUCTS
    logic [3:0][W+LOW-1:0]  weight_low_s4;
    logic [3:0][W+HIGH-1:0] weight_high_s4;
    logic [3:0][11:0]       curve_s4;
    logic [3:0][11:0]       slope_s4;

    for (genvar b = 0; b < 4; b++) begin : gen_stage4
        always_ff @(posedge stage_clk[4]) begin
            weight_low_s4[b]  <= range_s3[b] * spatial_s3[b][LOW-1:0];
            weight_high_s4[b] <= range_s3[b] * spatial_s3[b][W:LOW];
            curve_s4[b]       <= curve_s3[b];
            slope_s4[b]       <= slope_s3[b];
        end
    end

    // STAGE 5: WEIGHTS AND THEIR SUM
    // A weight is below 2^(2W) because the spatial weights sum to at most 2^W, so the sum needs 2W bits.
    logic [3:0][2*W-1:0] weight;
    logic [3:0][2*W-1:0] weight_s5;
    logic [3:0][11:0]    curve_s5;
    logic [3:0][11:0]    slope_s5;

    for (genvar b = 0; b < 4; b++) begin : gen_weight
        assign weight[b] = (2 * W)'(weight_low_s4[b]) + ((2 * W)'(weight_high_s4[b]) << LOW);
    end

    // The sum takes the eight partial products directly, so no adder of the weights lies on its path.
    logic [2*W-1:0] weight_sum;

    always_comb begin
        weight_sum = '0;
        for (int b = 0; b < 4; b++) begin
            weight_sum = weight_sum + (2 * W)'(weight_low_s4[b]) + ((2 * W)'(weight_high_s4[b]) << LOW);
        end
    end

    always_ff @(posedge stage_clk[5]) begin
        weight_s5     <= weight;
        weight_sum_s5 <= weight_sum;
        curve_s5      <= curve_s4;
        slope_s5      <= slope_s4;
    end

    // STAGE 6: PRODUCT HALVES
    logic [3:0][2*W+5:0] numerator_low_s6;
    logic [3:0][2*W+5:0] numerator_high_s6;
    logic [3:0][2*W+5:0] slope_low_s6;
    logic [3:0][2*W+5:0] slope_high_s6;

    for (genvar b = 0; b < 4; b++) begin : gen_stage6
        always_ff @(posedge stage_clk[6]) begin
            numerator_low_s6[b]  <= weight_s5[b] * curve_s5[b][5:0];
            numerator_high_s6[b] <= weight_s5[b] * curve_s5[b][11:6];
            slope_low_s6[b]      <= weight_s5[b] * slope_s5[b][5:0];
            slope_high_s6[b]     <= weight_s5[b] * slope_s5[b][11:6];
        end
    end

    // STAGE 7: WEIGHTED SUMS
    logic [2*W+11:0] numerator;
    logic [2*W+11:0] slope_sum;

    always_comb begin
        numerator = '0;
        slope_sum = '0;
        for (int b = 0; b < 4; b++) begin
            numerator = numerator + (2 * W + 12)'(numerator_low_s6[b]) + ((2 * W + 12)'(numerator_high_s6[b]) << 6);
            slope_sum = slope_sum + (2 * W + 12)'(slope_low_s6[b]) + ((2 * W + 12)'(slope_high_s6[b]) << 6);
        end
    end

    always_ff @(posedge stage_clk[7]) begin
        numerator_s7 <= numerator;
        slope_sum_s7 <= slope_sum;
    end

endmodule
