// Multiply-accumulate of the grain autoregressive filter, six of a sample's 24 products a cycle.
module grain_ar_mac (
    input  logic             clk,
    input  logic             test_mode,
    input  logic             enable,
    input  logic [1:0]       group,       // window positions 6 * group to 6 * group + 5
    input  logic [23:0][9:0] window,
    input  logic [23:0][7:0] coeff,
    input  logic [1:0]       shift,       // AR_SHIFT minus 6
    input  logic [9:0]       base,        // unfiltered sample, summed with group 3
    output logic [9:0]       result       // from the sums of groups 0 to 3 of one sample
);

    logic               mac_clk;
    logic [1:0]         sum_group;
    logic signed [17:0] product [6];
    logic signed [22:0] accumulator;
    logic signed [22:0] start_value;
    logic signed [22:0] base_term;
    logic signed [16:0] shifted;

    clock_gate u_mac_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (mac_clk)
    );

    // PRODUCTS
    always_ff @(posedge mac_clk) begin
        for (int i = 0; i < 6; i++) begin
            product[i] <= signed'(window[6 * group + i]) * signed'(coeff[6 * group + i]);
        end
        sum_group <= group;
    end

    // ACCUMULATE
    // Group 0 starts from the rounding constant of the final shift, and group 3 adds the
    // unfiltered sample at the same scale, so one shift gives the filtered sample.
    assign start_value = (sum_group == 2'd0) ? (23'sd32 <<< shift) : accumulator;
    assign base_term   = (sum_group == 2'd3) ? (23'(signed'(base)) <<< (4'(shift) + 4'd6)) : 23'sd0;

    always_ff @(posedge mac_clk) begin
        accumulator <= start_value + base_term
                     + 23'(product[0]) + 23'(product[1]) + 23'(product[2])
                     + 23'(product[3]) + 23'(product[4]) + 23'(product[5]);
    end

    // SHIFT AND CLAMP
    assign shifted = 17'(accumulator >>> (4'(shift) + 4'd6));

    always_comb begin
        if (shifted > 17'sd511) begin
            result = 10'h1ff;
        end else if (shifted < -17'sd512) begin
            result = 10'h200;
        end else begin
            result = shifted[9:0];
        end
    end

endmodule
