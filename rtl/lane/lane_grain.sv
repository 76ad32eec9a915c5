// Grain scaling, luma output with grain added, and the luma clips.
module lane_grain (
    input  logic [18:2]      stage_clk,
    input  logic [3:0]       point_index_s1,   // Y[9:6]
    input  logic [5:0]       point_fraction_s2,  // Y[5:0]
    input  logic [9:0]       grain_q,          // pairs with the beat in stage 3
    input  logic [16:0][7:0] scale_point,      // active from stage 1
    input  logic [1:0]       scale_shift,
    input  logic [11:0]      luma12_s13,
    input  logic [11:0]      blended_slope_s13,
    input  logic [9:0]       luma_clip_lo,     // active from stage 17
    input  logic [9:0]       luma_clip_hi,
    output logic [9:0]       luma_s18
);

    // STAGE 2: SCALING POINTS
    logic [7:0]        point;
    logic [7:0]        point_next;
    logic [7:0]        point_s2;
    logic signed [8:0] point_step_s2;
    logic [1:0]        scale_shift_s2;

    assign point      = scale_point[point_index_s1];
    assign point_next = scale_point[5'(point_index_s1) + 5'd1];

    always_ff @(posedge stage_clk[2]) begin
        point_s2       <= point;
        point_step_s2  <= $signed({1'b0, point_next}) - $signed({1'b0, point});
        scale_shift_s2 <= scale_shift;
    end

    // STAGE 3: SCALING FUNCTION
    logic signed [15:0] point_slope;
    logic [7:0]         scale_s3;
    logic [1:0]         scale_shift_s3;

    assign point_slope = point_step_s2 * $signed({1'b0, point_fraction_s2});

    always_ff @(posedge stage_clk[3]) begin
        scale_s3       <= 8'($signed({1'b0, point_s2}) + (point_slope >>> 6));
        scale_shift_s3 <= scale_shift_s2;
    end

    // STAGE 4: GRAIN PRODUCT
    logic signed [17:0] grain_product_s4;
    logic [1:0]         scale_shift_s4;

    always_ff @(posedge stage_clk[4]) begin
        grain_product_s4 <= $signed(grain_q) * $signed({1'b0, scale_s3});
        scale_shift_s4   <= scale_shift_s3;
    end

    // STAGE 5: ROUNDED GRAIN
    logic signed [18:0] grain_rounded;
    logic signed [9:0]  grain_scaled_s5;

    assign grain_rounded = 19'(grain_product_s4) + (19'sd128 <<< scale_shift_s4);

    always_ff @(posedge stage_clk[5]) begin
        grain_scaled_s5 <= 10'(grain_rounded >>> (5'd8 + 5'(scale_shift_s4)));
    end

    // GRAIN PIPELINE
    logic [13:5][9:0] grain_stage;

    assign grain_stage[5] = grain_scaled_s5;

    for (genvar k = 6; k <= 13; k++) begin : gen_grain
        logic [9:0] grain_stage_q;

        always_ff @(posedge stage_clk[k]) begin
            grain_stage_q <= grain_stage[k-1];
        end

        assign grain_stage[k] = grain_stage_q;
    end

    // STAGE 14: OUTPUT LUMA AND GRAIN PRODUCT HALVES
    logic [10:0]        luma_rounded;
    logic [9:0]         luma10_s14;
    logic signed [16:0] grain_low_s14;
    logic signed [16:0] grain_high_s14;

    assign luma_rounded = 11'((13'(luma12_s13) + 13'd2) >> 2);

    always_ff @(posedge stage_clk[14]) begin
        luma10_s14     <= luma_rounded[10] ? 10'd1023 : luma_rounded[9:0];
        grain_low_s14  <= $signed(grain_stage[13]) * $signed({1'b0, blended_slope_s13[5:0]});
        grain_high_s14 <= $signed(grain_stage[13]) * $signed({1'b0, blended_slope_s13[11:6]});
    end

    // STAGE 15: GRAIN ADDED
    // Adding y10 * 128 before the shift gives y10 + floor(grain * slope / 128).
    logic signed [23:0] luma_sum;
    logic signed [16:0] luma_value;
    logic [9:0]         luma_s15;

    assign luma_sum   = 24'(grain_low_s14) + (24'(grain_high_s14) <<< 6) + $signed({7'b0, luma10_s14, 7'b0});
    assign luma_value = 17'(luma_sum >>> 7);

    always_ff @(posedge stage_clk[15]) begin
        if (luma_value < 0) begin
            luma_s15 <= 10'd0;
        end else if (luma_value > 17'sd1023) begin
            luma_s15 <= 10'd1023;
        end else begin
            luma_s15 <= luma_value[9:0];
        end
    end

    // STAGES 16 AND 17
    logic [9:0] luma_s16;
    logic [9:0] luma_s17;

    always_ff @(posedge stage_clk[16]) begin
        luma_s16 <= luma_s15;
    end

    always_ff @(posedge stage_clk[17]) begin
        luma_s17 <= luma_s16;
    end

    // STAGE 18: LUMA CLIPS AND OUTPUT REGISTER
    logic [9:0] luma_low_clipped;

    assign luma_low_clipped = (luma_s17 < luma_clip_lo) ? luma_clip_lo : luma_s17;

    always_ff @(posedge stage_clk[18]) begin
        luma_s18 <= (luma_low_clipped > luma_clip_hi) ? luma_clip_hi : luma_low_clipped;
    end

endmodule
