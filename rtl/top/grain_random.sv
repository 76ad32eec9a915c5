// Random number register of the AV1 grain synthesis, one shift of its 16-bit register a step.
module grain_random #(
    parameter int BITS = 8
) (
    input  logic            clk,
    input  logic            load,            // step from load_value instead of the register
    input  logic [15:0]     load_value,
    input  logic            step,
    output logic [BITS-1:0] loaded_number,   // top bits one step after load_value
    output logic [BITS-1:0] number           // top bits one step after the register
);

    logic [15:0] value;
    logic [15:0] loaded_next;
    logic [15:0] register_next;

    function automatic logic [15:0] advanced(input logic [15:0] start);
        return {start[0] ^ start[1] ^ start[3] ^ start[12], start[15:1]};
    endfunction

    assign loaded_next   = advanced(load_value);
    assign register_next = advanced(value);
    assign loaded_number = loaded_next[15 -: BITS];
    assign number        = register_next[15 -: BITS];

    always_ff @(posedge clk) begin
        if (step) begin
            value <= load ? loaded_next : register_next;
        end
    end

endmodule
