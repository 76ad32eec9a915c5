// Chroma scaled by the ratio of tone-mapped to input luma, then clipped.
module lane_chroma (
    input  logic [18:1] stage_clk,
    input  logic [9:0]  cb_s0,
    input  logic [9:0]  cr_s0,
    input  logic [9:0]  luma_s8,
    input  logic [11:0] luma12_s13,
    input  logic [9:0]  ratio_floor,     // active from stage 8, never 0
    input  logic [11:0] ratio_max,       // active from stage 15
    input  logic [9:0]  chroma_clip_lo,  // active from stage 17
    input  logic [9:0]  chroma_clip_hi,
    output logic [9:0]  cb_s18,
    output logic [9:0]  cr_s18
);

    // CHROMA PIPELINE
    // Chroma waits for the ratio as an offset from 512, which is its top bit inverted.
    logic [16:0][19:0] chroma_stage;

    assign chroma_stage[0] = {~cr_s0[9], cr_s0[8:0], ~cb_s0[9], cb_s0[8:0]};

    for (genvar k = 1; k <= 16; k++) begin : gen_chroma
        logic [19:0] chroma_q;

        always_ff @(posedge stage_clk[k]) begin
            chroma_q <= chroma_stage[k-1];
        end

        assign chroma_stage[k] = chroma_q;
    end

    // STAGE 9: LEADING ONE AND SEED OF THE INPUT LUMA
    logic [3:0] luma_exponent;
    logic [9:0] luma_mantissa;
    logic [8:0] luma_seed;
    logic [3:0] luma_exponent_s9;
    logic [9:0] luma_mantissa_s9;
    logic [8:0] luma_seed_s9;
    logic       bypass_s9;

    always_comb begin
        luma_exponent = '0;
        for (int i = 0; i < 10; i++) begin
            if (luma_s8[i]) begin
                luma_exponent = 4'(i);
            end
        end
    end

    assign luma_mantissa = luma_s8 << (4'd9 - luma_exponent);

    reciprocal_seed u_seed (
        .index (luma_mantissa[8:3]),
        .seed  (luma_seed)
    );

    always_ff @(posedge stage_clk[9]) begin
        luma_exponent_s9 <= luma_exponent;
        luma_mantissa_s9 <= luma_mantissa;
        luma_seed_s9     <= luma_seed;
        bypass_s9        <= luma_s8 < ratio_floor;
    end

    // STAGE 10: NEWTON PRODUCT HALVES
    // The mantissa has six zero bits below its ten, so the reciprocal steps run 6 bits narrower.
    logic [14:0] newton_low_s10;
    logic [14:0] newton_high_s10;
    logic [8:0]  luma_seed_s10;
    logic [3:0]  luma_exponent_s10;
    logic        bypass_s10;

    always_ff @(posedge stage_clk[10]) begin
        newton_low_s10    <= luma_mantissa_s9 * luma_seed_s9[4:0];
        newton_high_s10   <= luma_mantissa_s9 * {1'b1, luma_seed_s9[8:5]};
        luma_seed_s10     <= luma_seed_s9;
        luma_exponent_s10 <= luma_exponent_s9;
        bypass_s10        <= bypass_s9;
    end

    // STAGE 11: NEWTON CORRECTION
    logic [19:0] correction_s11;
    logic [8:0]  luma_seed_s11;
    logic [3:0]  luma_exponent_s11;
    logic        bypass_s11;

    always_ff @(posedge stage_clk[11]) begin
        correction_s11    <= 20'(21'(1 << 20) - 21'(newton_low_s10) - (21'(newton_high_s10) << 5));
        luma_seed_s11     <= luma_seed_s10;
        luma_exponent_s11 <= luma_exponent_s10;
        bypass_s11        <= bypass_s10;
    end

    // STAGE 12: RECIPROCAL PRODUCT QUARTERS
    logic [3:0][14:0] reciprocal_part_s12;
    logic [3:0]       luma_exponent_s12;
    logic             bypass_s12;

    for (genvar k = 0; k < 4; k++) begin : gen_reciprocal_part
        always_ff @(posedge stage_clk[12]) begin
            reciprocal_part_s12[k] <= {1'b1, luma_seed_s11} * correction_s11[5*k+4:5*k];
        end
    end

    always_ff @(posedge stage_clk[12]) begin
        luma_exponent_s12 <= luma_exponent_s11;
        bypass_s12        <= bypass_s11;
    end

    // STAGE 13: RECIPROCAL
    logic [29:0] reciprocal_product;
    logic [20:0] reciprocal_s13;
    logic [3:0]  luma_exponent_s13;
    logic        bypass_s13;

    always_comb begin
        reciprocal_product = '0;
        for (int k = 0; k < 4; k++) begin
            reciprocal_product = reciprocal_product + (30'(reciprocal_part_s12[k]) << (5 * k));
        end
    end

    always_ff @(posedge stage_clk[13]) begin
        reciprocal_s13    <= 21'(reciprocal_product >> 9);
        luma_exponent_s13 <= luma_exponent_s12;
        bypass_s13        <= bypass_s12;
    end

    // STAGE 14: RATIO PRODUCT HALVES
    logic [26:0] ratio_low_s14;
    logic [26:0] ratio_high_s14;
    logic [3:0]  luma_exponent_s14;
    logic        bypass_s14;

    always_ff @(posedge stage_clk[14]) begin
        ratio_low_s14     <= reciprocal_s13 * luma12_s13[5:0];
        ratio_high_s14    <= reciprocal_s13 * luma12_s13[11:6];
        luma_exponent_s14 <= luma_exponent_s13;
        bypass_s14        <= bypass_s13;
    end

    // STAGE 15: RATIO PRODUCT
    logic [19:0] ratio_product_s15;     // product >> 13
    logic [3:0]  luma_exponent_s15;
    logic        bypass_s15;

    always_ff @(posedge stage_clk[15]) begin
        ratio_product_s15 <= 20'((33'(ratio_low_s14) + (33'(ratio_high_s14) << 6)) >> 13);
        luma_exponent_s15 <= luma_exponent_s14;
        bypass_s15        <= bypass_s14;
    end

    // STAGE 16: RATIO
    // (p + 2^(e+13)) >> (e + 14) is taken as ((p >> 13 >> e) + 1) >> 1, which rounds alike.
    logic [19:0] ratio_truncated;
    logic [19:0] ratio_rounded;
    logic [11:0] ratio_s16;

    assign ratio_truncated = ratio_product_s15 >> luma_exponent_s15;
    assign ratio_rounded   = 20'((21'(ratio_truncated) + 21'd1) >> 1);

    always_ff @(posedge stage_clk[16]) begin
        if (bypass_s15) begin
            ratio_s16 <= 12'd256;
        end else if (ratio_rounded > 20'(ratio_max)) begin
            ratio_s16 <= ratio_max;
        end else begin
            ratio_s16 <= ratio_rounded[11:0];
        end
    end

    // STAGES 17 AND 18: CHROMA PRODUCT, OFFSET, CLIPS
    logic [1:0][9:0] chroma_out;

    for (genvar c = 0; c < 2; c++) begin : gen_channel
        logic signed [9:0]  offset;
        logic signed [16:0] product_low_s17;
        logic signed [16:0] product_high_s17;
        logic signed [23:0] chroma_sum;
        logic signed [15:0] chroma_value;
        logic [9:0]         chroma_range;
        logic [9:0]         chroma_low_clipped;

        assign offset = $signed(chroma_stage[16][10*c+9:10*c]);

        always_ff @(posedge stage_clk[17]) begin
            product_low_s17  <= offset * $signed({1'b0, ratio_s16[5:0]});
            product_high_s17 <= offset * $signed({1'b0, ratio_s16[11:6]});
        end

        // Adding 512 * 256 before the shift gives 512 + floor(product / 256).
        assign chroma_sum   = 24'(product_low_s17) + (24'(product_high_s17) <<< 6) + 24'sd131072;
        assign chroma_value = 16'(chroma_sum >>> 8);

        always_comb begin
            if (chroma_value < 0) begin
                chroma_range = 10'd0;
            end else if (chroma_value > 16'sd1023) begin
                chroma_range = 10'd1023;
            end else begin
                chroma_range = chroma_value[9:0];
            end
        end

        assign chroma_low_clipped = (chroma_range < chroma_clip_lo) ? chroma_clip_lo : chroma_range;
        assign chroma_out[c]      = (chroma_low_clipped > chroma_clip_hi) ? chroma_clip_hi : chroma_low_clipped;
    end

    // OUTPUT REGISTER
    always_ff @(posedge stage_clk[18]) begin
        cb_s18 <= chroma_out[0];
        cr_s18 <= chroma_out[1];
    end

endmodule
