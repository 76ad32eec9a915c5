// Restoring divider of the curve builder, pipelined to take one division a cycle.
module divider #(
    parameter int TAG_BITS = 1
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic                flush,
    input  logic                advance,
    input  logic                in_valid,
    input  logic [32:0]         in_dividend,      // below in_divisor * 4096
    input  logic [20:0]         in_divisor,       // at least 1
    input  logic [TAG_BITS-1:0] in_tag,
    output logic                out_valid,
    output logic [11:0]         out_quotient,
    output logic [TAG_BITS-1:0] out_tag,
    output logic                busy
);

    localparam int STAGES = 12;

    // STAGES
    // Each stage holds the partial remainder, below the divisor, and a shift register whose upper
    // bits are dividend bits still to come and whose lower bits are quotient bits.
    for (genvar n = 0; n < STAGES; n++) begin : stage
        logic                valid_in;
        logic [TAG_BITS-1:0] tag_in;
        logic [11:0]         shift_in;
        logic [20:0]         remainder_in;
        logic [20:0]         divisor_in;
        logic [21:0]         window;
        logic                fits;
        logic                stage_clock;

        logic                valid_q;
        logic [TAG_BITS-1:0] tag_q;
        logic [11:0]         shift_q;

        if (n == 0) begin : head
            assign valid_in     = in_valid;
            assign tag_in       = in_tag;
            assign shift_in     = in_dividend[11:0];
            assign remainder_in = in_dividend[32:12];
            assign divisor_in   = in_divisor;
        end else begin : body
            assign valid_in     = stage[n-1].valid_q;
            assign tag_in       = stage[n-1].tag_q;
            assign shift_in     = stage[n-1].shift_q;
            assign remainder_in = stage[n-1].carry.remainder_q;
            assign divisor_in   = stage[n-1].carry.divisor_q;
        end

        assign window = {remainder_in, shift_in[11]};

        clock_gate u_gate (
            .clk         (clk),
            .enable      (advance & valid_in),
            .test_enable (test_mode),
            .gated_clk   (stage_clock)
        );

        always_ff @(posedge stage_clock) begin
            tag_q   <= tag_in;
            shift_q <= {shift_in[10:0], fits};
        end

        // The window is below twice the divisor, so bit 21 of the difference is its borrow.
        // The last stage keeps only the quotient.
        if (n < STAGES - 1) begin : carry
            logic [21:0] trial;
            logic [20:0] remainder_q;
            logic [20:0] divisor_q;

            assign trial = window - {1'b0, divisor_in};
            assign fits  = ~trial[21];

            always_ff @(posedge stage_clock) begin
                remainder_q <= fits ? trial[20:0] : window[20:0];
                divisor_q   <= divisor_in;
            end
        end else begin : tail
            assign fits = window >= {1'b0, divisor_in};
        end

        always_ff @(posedge clk) begin
            if (!rst_n || flush) begin
                valid_q <= 1'b0;
            end else if (advance) begin
                valid_q <= valid_in;
            end
        end
    end

    logic [STAGES-1:0] stage_valid;

    for (genvar n = 0; n < STAGES; n++) begin : gather
        assign stage_valid[n] = stage[n].valid_q;
    end

    assign out_valid    = stage[STAGES-1].valid_q;
    assign out_quotient = stage[STAGES-1].shift_q;
    assign out_tag      = stage[STAGES-1].tag_q;
    assign busy         = |stage_valid;

endmodule
