// Gaussian table access from AHB, carried to the generator by one request and acknowledge.
module gauss_crossing (
    // FABRIC SIDE
    input  logic        hclk,
    input  logic        hrst_n,
    input  logic        start,            // pulse, with the fields below
    input  logic [10:0] index,
    input  logic        write,
    input  logic [11:0] wdata,
    input  logic        core_reset_sync,
    output logic        idle,
    output logic        done,             // rdata may be taken now
    output logic        error,            // the core was or went into reset
    output logic [11:0] rdata,            // from clk, held while done

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_armed,       // out of reset and clear of stale requests
    input  logic        hold_off,         // MBIST owns the table
    output logic        request_seen,
    output logic        outstanding,      // an access is with the generator
    output logic        gauss_req,
    output logic        gauss_write,
    output logic [10:0] gauss_index,
    output logic [11:0] gauss_wdata,
    input  logic        gauss_ack,
    input  logic [11:0] gauss_rdata
);

    // FABRIC REQUEST
    // The AHB access ends when the acknowledge arrives. The return to zero finishes behind it,
    // and a following access waits in its data phase until the crossing is idle again.
    typedef enum logic [1:0] {
        FABRIC_IDLE,
        FABRIC_REQUEST,
        FABRIC_RETURN
    } fabric_state_t;

    fabric_state_t fabric_state;
    logic          request;
    logic          acknowledge;
    logic          acknowledge_sync;
    logic [10:0]   index_q;
    logic          write_q;
    logic [11:0]   wdata_q;

    // Reset to 1 so that a stale acknowledge is waited for after a fabric reset.
    sync_bit #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign error = fabric_state == FABRIC_REQUEST && core_reset_sync;
    assign done  = fabric_state == FABRIC_REQUEST && acknowledge_sync && !core_reset_sync;
    assign idle  = fabric_state == FABRIC_IDLE && !acknowledge_sync;

    always_ff @(posedge hclk) begin
        if (!hrst_n) begin
            fabric_state <= FABRIC_IDLE;
            request      <= 1'b0;
        end else begin
            case (fabric_state)
                FABRIC_IDLE: begin
                    if (start) begin
                        request      <= 1'b1;
                        fabric_state <= FABRIC_REQUEST;
                    end
                end
                FABRIC_REQUEST: begin
                    if (error || done) begin
                        request      <= 1'b0;
                        fabric_state <= FABRIC_RETURN;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        fabric_state <= FABRIC_IDLE;
                    end
                end
            endcase
        end
    end

    // Held from the start until the request has been returned.
    always_ff @(posedge hclk) begin
        if (start) begin
            index_q <= index;
            write_q <= write;
            wdata_q <= wdata;
        end
    end

    // CORE ACCESS
    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_WAIT,
        CORE_HOLD
    } core_state_t;

    core_state_t core_state;
    logic        request_sync;

    sync_bit #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign request_seen = request_sync;
    assign outstanding  = core_state == CORE_WAIT;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_state  <= CORE_IDLE;
            gauss_req   <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            gauss_req <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_sync && core_armed && !hold_off) begin
                        gauss_req  <= 1'b1;
                        core_state <= CORE_WAIT;
                    end
                end
                CORE_WAIT: begin
                    if (gauss_ack) begin
                        acknowledge <= 1'b1;
                        core_state  <= CORE_HOLD;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        core_state  <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (core_state == CORE_IDLE && request_sync && core_armed && !hold_off) begin
            gauss_index <= index_q;
            gauss_write <= write_q;
            gauss_wdata <= wdata_q;
        end
    end

    // Taken by hrdata in the fabric while done is high.
    always_ff @(posedge clk) begin
        if (core_state == CORE_WAIT && gauss_ack) begin
            rdata <= gauss_rdata;
        end
    end

endmodule
