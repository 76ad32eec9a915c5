// Memory test of the 11 top macros by March C-, with the lanes' engines run alongside.
module mbist_ctrl (
    input  logic                  clk,
    input  logic                  rst_n,

    // REQUEST AND SEQUENCING
    input  logic                  request,          // COMMAND[2] has reached the core
    output logic                  bist_request,     // to the sequencer: run when the frame has ended
    input  logic                  bist_go,
    input  logic                  hold_off,         // a Gaussian access is with the generator
    output logic                  active,
    output logic                  done,             // pulse: fail is final
    output logic                  level,            // COMMAND[2] as seen from the core
    output logic [26:0]           fail,

    // SHARED MACRO TEST BUS
    output logic                  bist_sel,
    output logic                  bist_we,
    output logic [10:0]           bist_addr,
    output logic                  bist_wbit,

    // FRAME STORE, GROUP 0
    output logic                  fs_bist_ce,
    input  logic [2:0][38:0]      fs_bist_rdata,

    // GAUSSIAN TABLE AND TEMPLATE, GROUP 1
    output logic                  grain_bist_ce,
    input  logic [1:0][63:0]      gauss_bist_rdata,
    input  logic [3:0][63:0]      tmpl_bist_rdata,

    // HISTOGRAM BANKS, GROUP 2
    output logic                  hist_bist_ce,
    input  logic [1:0][63:0]      hist_bist_rdata,

    // LANES
    output logic                  lane_bist_start,
    input  logic [3:0]            lane_bist_done,
    input  logic [3:0][3:0]       lane_bist_fail
);

    // CONTROL STATE
    typedef enum logic [2:0] {
        IDLE,
        PENDING,
        STARTING,
        RUN,
        DRAIN,
        LANES
    } state_t;

    state_t     state;
    state_t     state_next;
    logic       queued;            // a request that came while a test ran
    logic       sequence_end;
    logic [1:0] drain_count;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (request) begin
                    state_next = PENDING;
                end
            end
            PENDING: begin
                if (bist_go) begin
                    state_next = STARTING;
                end
            end
            STARTING: begin
                if (!hold_off) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (sequence_end) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drain_count == 2'd2) begin
                    state_next = LANES;
                end
            end
            LANES: begin
                if (&lane_bist_done) begin
                    state_next = queued ? PENDING : IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state           <= IDLE;
            queued          <= 1'b0;
            drain_count     <= 2'd0;
            done            <= 1'b0;
            level           <= 1'b0;
            bist_sel        <= 1'b0;
            lane_bist_start <= 1'b0;
        end else begin
            state           <= state_next;
            done            <= state == LANES && state_next != LANES;
            level           <= state_next != IDLE;
            bist_sel        <= state_next == RUN || state_next == DRAIN || state_next == LANES;
            lane_bist_start <= state == STARTING && state_next == RUN;
            if (request && state != IDLE && state != PENDING) begin
                queued <= 1'b1;
            end else if (state == LANES && state_next != LANES) begin
                queued <= 1'b0;
            end
            if (state == DRAIN) begin
                drain_count <= drain_count + 2'd1;
            end else begin
                drain_count <= 2'd0;
            end
        end
    end

    assign bist_request = state == PENDING;
    assign active       = state == STARTING || state == RUN || state == DRAIN || state == LANES;

    // MARCH SEQUENCER
    // Elements of March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
    // A solid data pattern: the elements write and read both values of every bit.
    logic [1:0]  group;
    logic [2:0]  element;
    logic        second;           // second operation of a two-operation element
    logic [10:0] address;
    logic [10:0] address_max;
    logic        op_read;
    logic        op_value;
    logic        single;
    logic        descending;
    logic        next_descending;
    logic        address_end;
    logic        run_start;

    always_comb begin
        case (group)
            2'd0:    address_max = 11'd2047;
            2'd1:    address_max = 11'd255;
            default: address_max = 11'd127;
        endcase
    end

    assign run_start       = state == STARTING && state_next == RUN;
    assign single          = element == 3'd0 || element == 3'd5;
    assign op_read         = element != 3'd0 && !second;
    assign op_value        = op_read ? (element == 3'd2 || element == 3'd4)
                                     : (element == 3'd1 || element == 3'd3);
    assign descending      = element == 3'd3 || element == 3'd4;
    assign next_descending = element == 3'd2 || element == 3'd3;
    assign address_end     = descending ? address == 11'd0 : address == address_max;
    assign sequence_end    = state == RUN && (single || second) && address_end && element == 3'd5
                             && group == 2'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group      <= 2'd0;
            element    <= 3'd0;
            second     <= 1'b0;
            address    <= 11'd0;
        end else if (run_start) begin
            group      <= 2'd0;
            element    <= 3'd0;
            second     <= 1'b0;
            address    <= 11'd0;
        end else if (state == RUN) begin
            if (!single && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                if (!address_end) begin
                    address <= descending ? address - 11'd1 : address + 11'd1;
                end else if (element != 3'd5) begin
                    element <= element + 3'd1;
                    address <= next_descending ? address_max : 11'd0;
                end else begin
                    element <= 3'd0;
                    address <= 11'd0;
                    group   <= group + 2'd1;
                end
            end
        end
    end

    // OPERATION REGISTERS
    logic       operate;
    logic       check_issue;
    logic [1:0] check_group_issue;
    logic       check;
    logic       check_value;
    logic [1:0] check_group;

    assign operate = state == RUN;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fs_bist_ce    <= 1'b0;
            grain_bist_ce <= 1'b0;
            hist_bist_ce  <= 1'b0;
            check_issue   <= 1'b0;
            check         <= 1'b0;
        end else begin
            fs_bist_ce    <= operate && group == 2'd0;
            grain_bist_ce <= operate && group == 2'd1;
            hist_bist_ce  <= operate && group == 2'd2;
            check_issue   <= operate && op_read;
            check         <= check_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (operate) begin
            bist_we           <= !op_read;
            bist_addr         <= address;
            bist_wbit         <= op_value;
            check_group_issue <= group;
        end
    end

    always_ff @(posedge clk) begin
        check_value <= bist_wbit;
        check_group <= check_group_issue;
    end

    // COMPARE
    logic [10:0] mismatch;

    for (genvar m = 0; m < 3; m++) begin : gen_fs_compare
        assign mismatch[m] = check_group == 2'd0 && |(fs_bist_rdata[m] ^ {39{check_value}});
    end

    for (genvar m = 0; m < 2; m++) begin : gen_hist_compare
        assign mismatch[3 + m] = check_group == 2'd2 && |(hist_bist_rdata[m] ^ {64{check_value}});
    end

    for (genvar m = 0; m < 2; m++) begin : gen_gauss_compare
        assign mismatch[5 + m] = check_group == 2'd1 && |(gauss_bist_rdata[m] ^ {64{check_value}});
    end

    for (genvar m = 0; m < 4; m++) begin : gen_tmpl_compare
        assign mismatch[7 + m] = check_group == 2'd1 && |(tmpl_bist_rdata[m] ^ {64{check_value}});
    end

    // Fail bits hold from the end of one test to the start of the next.
    always_ff @(posedge clk) begin
        if (run_start) begin
            fail <= 27'd0;
        end else begin
            if (check) begin
                fail[10:0] <= fail[10:0] | mismatch;
            end
            if (state == LANES && state_next != LANES) begin
                fail[26:11] <= lane_bist_fail;
            end
        end
    end

endmodule
