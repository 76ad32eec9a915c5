// Reciprocal of the weight sum and normalization of the blended luma and slope.
module lane_normalize #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic [13:6]                stage_clk,
    input  logic [2*WEIGHT_BITS-1:0]   weight_sum_s5,
    input  logic [2*WEIGHT_BITS+11:0]  numerator_s7,
    input  logic [2*WEIGHT_BITS+11:0]  slope_sum_s7,
    output logic [11:0]                luma12_s13,
    output logic [11:0]                blended_slope_s13
);

    localparam int W = WEIGHT_BITS;
    localparam int SUM_BITS = 2 * W;

    // STAGE 6: LEADING ONE AND MANTISSA
    // The sum is at least 2^W - 2, so its leading one is never below bit W - 1.
    logic [4:0]          exponent;
    logic [SUM_BITS-1:0] aligned;
    logic [15:0]         mantissa;
    logic [4:0]          exponent_s6;
    logic [15:0]         mantissa_s6;

    always_comb begin
        exponent = '0;
        for (int i = 0; i < SUM_BITS; i++) begin
            if (weight_sum_s5[i]) begin
                exponent = 5'(i);
            end
        end
    end

    assign aligned  = weight_sum_s5 << (5'(SUM_BITS - 1) - exponent);
    assign mantissa = 16'(aligned >> (SUM_BITS - 16));

    always_ff @(posedge stage_clk[6]) begin
        exponent_s6 <= exponent;
        mantissa_s6 <= mantissa;
    end

    // STAGE 7: SEED
    logic [8:0]  seed;            // bit 9 is always set
    logic [8:0]  seed_s7;
    logic [15:0] mantissa_s7;
    logic [4:0]  exponent_s7;

    reciprocal_seed u_seed (
        .index (mantissa_s6[14:9]),
        .seed  (seed)
    );

    always_ff @(posedge stage_clk[7]) begin
        seed_s7     <= seed;
        mantissa_s7 <= mantissa_s6;
        exponent_s7 <= exponent_s6;
    end

    // STAGE 8: NEWTON PRODUCT HALVES, SCALED SUMS
    // N * 2^(15 - e) is below 4095 * 2^16, so 28 bits hold both scaled sums.
    logic [3:0]      scale_shift;
    logic [W+27:0]   numerator_wide;
    logic [W+27:0]   slope_sum_wide;
    logic [20:0]     newton_low_s8;
    logic [20:0]     newton_high_s8;
    logic [8:0]      seed_s8;
    logic [27:0]     numerator_s8;
    logic [27:0]     slope_sum_s8;

    assign scale_shift    = 4'(exponent_s7 - 5'(W - 1));
    assign numerator_wide = (W + 28)'(numerator_s7) << (16 - W);
    assign slope_sum_wide = (W + 28)'(slope_sum_s7) << (16 - W);

    always_ff @(posedge stage_clk[8]) begin
        newton_low_s8  <= mantissa_s7 * seed_s7[4:0];
        newton_high_s8 <= mantissa_s7 * {1'b1, seed_s7[8:5]};
        seed_s8        <= seed_s7;
        numerator_s8   <= 28'(numerator_wide >> scale_shift);
        slope_sum_s8   <= 28'(slope_sum_wide >> scale_shift);
    end

    // STAGE 9: NEWTON CORRECTION
    logic [25:0] correction_s9;
    logic [8:0]  seed_s9;
    logic [27:0] numerator_s9;
    logic [27:0] slope_sum_s9;

    always_ff @(posedge stage_clk[9]) begin
        correction_s9 <= 26'(27'(1 << 26) - 27'(newton_low_s8) - (27'(newton_high_s8) << 5));
        seed_s9       <= seed_s8;
        numerator_s9  <= numerator_s8;
        slope_sum_s9  <= slope_sum_s8;
    end

    // STAGE 10: RECIPROCAL PRODUCT HALVES
    logic [22:0] reciprocal_low_s10;
    logic [22:0] reciprocal_high_s10;
    logic [27:0] numerator_s10;
    logic [27:0] slope_sum_s10;

    always_ff @(posedge stage_clk[10]) begin
        reciprocal_low_s10  <= {1'b1, seed_s9} * correction_s9[12:0];
        reciprocal_high_s10 <= {1'b1, seed_s9} * correction_s9[25:13];
        numerator_s10       <= numerator_s9;
        slope_sum_s10       <= slope_sum_s9;
    end

    // STAGE 11: RECIPROCAL
    logic [20:0] reciprocal;
    logic [20:0] reciprocal_s11;
    logic [27:0] numerator_s11;
    logic [27:0] slope_sum_s11;

    assign reciprocal = 21'((36'(reciprocal_low_s10) + (36'(reciprocal_high_s10) << 13)) >> 15);

    always_ff @(posedge stage_clk[11]) begin
        reciprocal_s11 <= reciprocal;
        numerator_s11  <= numerator_s10;
        slope_sum_s11  <= slope_sum_s10;
    end

    // STAGE 12: NORMALIZATION PRODUCT THIRDS
    logic [2:0][34:0] luma_part_s12;
    logic [2:0][34:0] slope_part_s12;

    for (genvar k = 0; k < 3; k++) begin : gen_part
        always_ff @(posedge stage_clk[12]) begin
            luma_part_s12[k]  <= numerator_s11 * reciprocal_s11[7*k+6:7*k];
            slope_part_s12[k] <= slope_sum_s11 * reciprocal_s11[7*k+6:7*k];
        end
    end

    // STAGE 13: NORMALIZED LUMA AND SLOPE
    logic [48:0] luma_product;
    logic [48:0] slope_product;
    logic [13:0] luma_top;
    logic [13:0] slope_top;

    // Rounded, so that an identity curve gives y12 = 4Y exactly despite the reciprocal's small undershoot.
    assign luma_product  = 49'(luma_part_s12[0]) + (49'(luma_part_s12[1]) << 7) + (49'(luma_part_s12[2]) << 14) + (49'(1) << 34);
    assign slope_product = 49'(slope_part_s12[0]) + (49'(slope_part_s12[1]) << 7) + (49'(slope_part_s12[2]) << 14) + (49'(1) << 34);
    assign luma_top      = 14'(luma_product >> 35);
    assign slope_top     = 14'(slope_product >> 35);

    always_ff @(posedge stage_clk[13]) begin
        luma12_s13        <= (|luma_top[13:12]) ? 12'd4095 : luma_top[11:0];
        blended_slope_s13 <= (|slope_top[13:12]) ? 12'd4095 : slope_top[11:0];
    end

endmodule
