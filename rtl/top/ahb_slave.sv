// AHB-Lite slave on hclk: word accesses to the register file and the Gaussian table window.
module ahb_slave (
    input  logic        hclk,
    input  logic        hrst_n,

    // AHB-LITE
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // REGISTER FILE
    output logic        reg_write,
    output logic [13:0] reg_write_index,
    output logic [13:0] reg_read_index,
    input  logic [31:0] reg_read_data,
    input  logic        settings_busy,      // settings and COMMAND writes wait
    input  logic        core_reset_sync,

    // GAUSSIAN TABLE
    output logic        gauss_start,
    output logic [10:0] gauss_index,
    output logic        gauss_write,
    input  logic        gauss_idle,
    input  logic        gauss_done,
    input  logic        gauss_error,
    input  logic [11:0] gauss_rdata
);

    localparam logic [13:0] COMMAND_INDEX = 14'h001;
    localparam logic [1:0]  NONSEQ        = 2'd2;
    localparam logic [1:0]  SEQ           = 2'd3;

    // ADDRESS PHASE
    // Taken whether or not the slave is in reset: a transfer accepted in the first cycle after
    // hresetn rises is held in DEFER and performed when the synchronized reset ends.
    logic        accept;
    logic [15:2] address_q;
    logic        write_q;
    logic        legal_q;

    assign accept = hready && hsel && (htrans == NONSEQ || htrans == SEQ);

    always_ff @(posedge hclk) begin
        if (accept) begin
            address_q <= haddr[15:2];
            write_q   <= hwrite;
            legal_q   <= hsize == 3'd2 && haddr[1:0] == 2'b00;
        end
    end

    // DATA PHASE STATE
    typedef enum logic [2:0] {
        DONE,           // no transfer waits; hreadyout high
        DEFER,          // accepted during reset
        WRITE_WAIT,     // settings or COMMAND write behind a transfer in flight
        GAUSS_START,
        GAUSS_WAIT,
        ERROR_FIRST,
        ERROR_SECOND
    } state_t;

    state_t state;
    state_t state_next;
    logic   write_pending;     // a register write ends with this cycle
    logic   write_grant;
    logic   read_load;
    logic   gauss_read_load;

    // CLASSIFY
    logic        take_transfer;
    logic [15:2] source_address;
    logic        source_write;
    logic        source_legal;
    logic        source_gauss;
    logic        source_blocking;
    logic        blocked;

    assign take_transfer   = hrst_n && (accept || state == DEFER);
    assign source_address  = state == DEFER ? address_q : haddr[15:2];
    assign source_write    = state == DEFER ? write_q : hwrite;
    assign source_legal    = state == DEFER ? legal_q : hsize == 3'd2 && haddr[1:0] == 2'b00;
    assign source_gauss    = source_address[15:13] == 3'b001;
    assign source_blocking = source_address[15:2] == COMMAND_INDEX
                             || (source_address[15:9] == 7'd0 && source_address[8:6] != 3'd0);

    // A COMMAND write ending now starts a transfer that settings_busy does not show yet.
    assign blocked = settings_busy || (write_pending && reg_write_index == COMMAND_INDEX);

    assign reg_read_index = source_address[15:2];

    always_comb begin
        state_next      = state;
        write_grant     = 1'b0;
        read_load       = 1'b0;
        gauss_start     = 1'b0;
        gauss_read_load = 1'b0;
        if (take_transfer) begin
            if (!source_legal) begin
                state_next = ERROR_FIRST;
            end else if (source_gauss) begin
                state_next = core_reset_sync ? ERROR_FIRST : GAUSS_START;
            end else if (!source_write) begin
                state_next = DONE;
                read_load  = 1'b1;
            end else if (source_blocking && blocked) begin
                state_next = WRITE_WAIT;
            end else begin
                state_next  = DONE;
                write_grant = 1'b1;
            end
        end else begin
            case (state)
                WRITE_WAIT: begin
                    if (!blocked) begin
                        state_next  = DONE;
                        write_grant = 1'b1;
                    end
                end
                GAUSS_START: begin
                    if (core_reset_sync) begin
                        state_next = ERROR_FIRST;
                    end else if (gauss_idle) begin
                        state_next  = GAUSS_WAIT;
                        gauss_start = 1'b1;
                    end
                end
                GAUSS_WAIT: begin
                    if (gauss_error) begin
                        state_next = ERROR_FIRST;
                    end else if (gauss_done) begin
                        state_next      = DONE;
                        gauss_read_load = !write_q;
                    end
                end
                ERROR_FIRST: begin
                    state_next = ERROR_SECOND;
                end
                default: begin
                    state_next = DONE;
                end
            endcase
        end
    end

    // A transfer taken in reset waits in DEFER for at most one more reset cycle, which covers a release
    // that the synchronizer delays by a cycle. Holding DEFER longer would keep an unknown start state,
    // and hreadyout low, through the whole reset.
    logic        accepted_in_reset;

    always_ff @(posedge hclk) begin
        accepted_in_reset <= accept && !hrst_n;
    end

    always_ff @(posedge hclk) begin
        if (!hrst_n) begin
            state         <= accept || accepted_in_reset ? DEFER : DONE;
            hreadyout     <= !(accept || accepted_in_reset);
            hresp         <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            state         <= state_next;
            hreadyout     <= state_next == DONE || state_next == ERROR_SECOND;
            hresp         <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
            write_pending <= write_grant;
        end
    end

    // READ DATA
    always_ff @(posedge hclk) begin
        if (read_load) begin
            hrdata <= reg_read_data;
        end else if (gauss_read_load) begin
            hrdata <= {20'd0, gauss_rdata};
        end
    end

    // REGISTER WRITE AND TABLE ACCESS
    assign reg_write       = write_pending;
    assign reg_write_index = address_q[15:2];
    assign gauss_index     = address_q[12:2];
    assign gauss_write     = write_q;

endmodule
