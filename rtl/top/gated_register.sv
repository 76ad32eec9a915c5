// Software register with a reset value, held by a clock gate between writes.
module gated_register #(
    parameter int               WIDTH       = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             write,
    input  logic [WIDTH-1:0] wdata,
    output logic [WIDTH-1:0] q
);

    logic write_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (write | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            q <= RESET_VALUE;
        end else begin
            q <= wdata;
        end
    end

endmodule
