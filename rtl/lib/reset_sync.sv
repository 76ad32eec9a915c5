// Reset synchronizer: an asynchronous active-low pin becomes a synchronous active-low reset.
module reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    output logic rst_sync_n
);

    logic meta;

    // Plain flops: the kit has no scan flop with an asynchronous reset, so assertion
    // also waits two edges and the clock must run during reset.
    always_ff @(posedge clk) begin
        meta       <= rst_pin_n;
        rst_sync_n <= meta;
    end

endmodule
