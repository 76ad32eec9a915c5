// Status events and levels from the core to the fabric.
module status_crossing (
    // CORE SIDE
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] core_event,       // pulses: SOF_EARLY, BIST_DONE, GRAIN_DONE, APPLIED
    input  logic       core_reset,       // register in the core
    input  logic       template_valid,
    input  logic       grain_level,      // register in the core
    input  logic       bist_level,       // register in the core

    // FABRIC SIDE
    input  logic       hclk,
    input  logic       hrst_n,
    output logic [3:0] event_set,        // pulses into STATUS
    output logic       fail_capture,     // BIST_FAIL may be taken from the core
    output logic       core_reset_sync,
    output logic       template_valid_sync,
    output logic       grain_level_sync,
    output logic       bist_level_sync
);

    // CORE TOGGLES
    logic [3:0] event_toggle;
    logic       template_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_toggle     <= 4'd0;
            template_valid_q <= 1'b0;
        end else begin
            event_toggle     <= event_toggle ^ core_event;
            template_valid_q <= template_valid;
        end
    end

    // LEVELS
    // The core reset level starts high so that nothing is launched before the real level is known.
    sync_bit #(.RESET_VALUE(1'b1)) u_core_reset_sync (
        .clk(hclk), .rst_n(hrst_n), .d(core_reset), .q(core_reset_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_template_valid_sync (
        .clk(hclk), .rst_n(hrst_n), .d(template_valid_q), .q(template_valid_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_grain_level_sync (
        .clk(hclk), .rst_n(hrst_n), .d(grain_level), .q(grain_level_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_bist_level_sync (
        .clk(hclk), .rst_n(hrst_n), .d(bist_level), .q(bist_level_sync)
    );

    // EVENTS
    // The toggle synchronizers and the edge detector run through a fabric reset, so a reset
    // never shows a toggle as new. A core reset clears the toggles: that edge is masked by the
    // core reset level, which arrives within a cycle of it, hence the extra delay stage.
    logic [3:0] toggle_sync;
    logic [3:0] toggle_delayed;
    logic [3:0] toggle_seen;
    logic [3:0] toggle_edge;

    for (genvar i = 0; i < 4; i++) begin : gen_event_sync
        sync_bit #(.RESET_VALUE(1'b0)) u_toggle_sync (
            .clk(hclk), .rst_n(1'b1), .d(event_toggle[i]), .q(toggle_sync[i])
        );
    end

    always_ff @(posedge hclk) begin
        toggle_delayed <= toggle_sync;
        toggle_seen    <= toggle_delayed;
    end

    assign toggle_edge  = (toggle_delayed ^ toggle_seen) & {4{!core_reset_sync}};
    assign event_set    = toggle_edge;
    assign fail_capture = toggle_edge[1];

endmodule
