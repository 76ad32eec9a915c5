// Core start-up after reset and memory test: clears, default curve, settings replay, then pixels.
module core_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    output logic        lane_rst_n,

    // UNITS
    input  logic        clear_busy,
    input  logic        build_busy,
    input  logic        loader_busy,
    input  logic        cmd_busy,
    input  logic        generating,
    output logic        clear_all,
    output logic        default_fill,
    output logic        invalidate,

    // SETTINGS REPLAY
    input  logic        replay_load,
    output logic        replay_apply,
    input  logic        spine_advance,
    output logic        bubble,

    // PIXEL FLOW
    input  logic        frame_active,
    input  logic        pix_in_ready,
    input  logic        beat_kept,
    input  logic        beat_out,
    output logic        run,

    // MEMORY TEST
    input  logic        bist_request,
    input  logic        bist_running,
    output logic        bist_go
);

    typedef enum logic [3:0] {
        START,
        SETTLE_1,
        SETTLE_2,
        CLEAR_WAIT,
        SEND_BUBBLE,
        RUN,
        TEST_PREPARE,
        TEST_SETTLE_1,
        TEST_SETTLE_2,
        TEST_WAIT,
        TEST_END
    } state_t;

    state_t      state;
    logic        restore;          // clears, default curve and template invalidation
    logic        initial_start;    // the clears follow a reset, so the settings replay is awaited
    logic        replay_seen;
    logic [4:0]  in_flight;        // kept beats not yet taken at the output
    logic        test_allowed;
    logic        test_quiet;

    // LANE RESET
    // One spine register, so each partition gets a synchronous reset from a nearby flop.
    always_ff @(posedge clk) begin
        lane_rst_n <= rst_n;
    end

    // BEATS IN FLIGHT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 5'd0;
        end else begin
            in_flight <= in_flight + {4'd0, beat_kept} - {4'd0, beat_out};
        end
    end

    // MEMORY TEST ADMISSION
    // The test starts between frames once the pipeline is empty and the curve builder is idle.
    // Grain commands are kept from starting for one cycle first, so no generation can begin
    // together with the test.
    assign test_allowed = bist_request & ~frame_active & ~pix_in_ready & (in_flight == 5'd0) & ~loader_busy
                          & ~build_busy;
    assign test_quiet   = ~cmd_busy & ~generating;

    // STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= START;
            initial_start <= 1'b1;
        end else begin
            case (state)
                START: begin
                    state <= SETTLE_1;
                end
                SETTLE_1: begin
                    state <= SETTLE_2;
                end
                SETTLE_2: begin
                    state <= CLEAR_WAIT;
                end
                CLEAR_WAIT: begin
                    if (~clear_busy & ~loader_busy) begin
                        if (~initial_start) begin
                            state <= RUN;
                        end else if (replay_seen) begin
                            state <= SEND_BUBBLE;
                        end
                    end
                end
                SEND_BUBBLE: begin
                    if (spine_advance) begin
                        state         <= RUN;
                        initial_start <= 1'b0;
                    end
                end
                RUN: begin
                    if (test_allowed & test_quiet) begin
                        state <= TEST_PREPARE;
                    end
                end
                TEST_PREPARE: begin
                    if (test_quiet) begin
                        state <= TEST_SETTLE_1;
                    end else begin
                        state <= RUN;
                    end
                end
                TEST_SETTLE_1: begin
                    state <= TEST_SETTLE_2;
                end
                TEST_SETTLE_2: begin
                    state <= TEST_WAIT;
                end
                TEST_WAIT: begin
                    if (~bist_running) begin
                        state <= TEST_END;
                    end
                end
                TEST_END: begin
                    state <= SETTLE_1;
                end
                default: begin
                    state <= START;
                end
            endcase
        end
    end

    // SETTINGS REPLAY
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_seen <= 1'b0;
        end else if (replay_apply) begin
            replay_seen <= 1'b1;
        end
    end

    assign replay_apply = replay_load & initial_start;
    assign bubble       = (state == SEND_BUBBLE);
    assign run          = (state == RUN);

    // PULSES
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            restore <= 1'b0;
            bist_go <= 1'b0;
        end else begin
            restore <= (state == START) | (state == TEST_END);
            bist_go <= (state == TEST_PREPARE) & test_quiet;
        end
    end

    assign clear_all    = restore;
    assign default_fill = restore;
    assign invalidate   = restore;

endmodule
