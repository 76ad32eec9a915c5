// Memory test of the lane's four curve banks by March C-, all four in parallel.
module lane_bist (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    output logic             active,
    output logic             done,
    output logic [3:0]       fail,
    output logic [3:0]       bank_ce,
    output logic             bank_we,
    output logic [7:0]       bank_addr,
    output logic [33:0]      bank_wdata,
    input  logic [3:0][33:0] bank_rdata
);

    // MARCH SEQUENCER
    // Elements of March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
    // A solid data pattern: the elements write and read both values of every bit.
    logic       running;
    logic [2:0] element;
    logic       second;
    logic [7:0] address;
    logic       op_read;
    logic       op_value;
    logic       single;
    logic       descending;
    logic       next_descending;
    logic       address_end;
    logic       sequence_end;
    logic [1:0] drain_count;

    assign single          = element == 3'd0 || element == 3'd5;
    assign op_read         = element != 3'd0 && !second;
    assign op_value        = op_read ? (element == 3'd2 || element == 3'd4)
                                     : (element == 3'd1 || element == 3'd3);
    assign descending      = element == 3'd3 || element == 3'd4;
    assign next_descending = element == 3'd2 || element == 3'd3;
    assign address_end     = descending ? address == 8'd0 : address == 8'd255;
    assign sequence_end    = (single || second) && address_end && element == 3'd5;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running     <= 1'b0;
            active      <= 1'b0;
            done        <= 1'b0;
            drain_count <= 2'd0;
            element     <= 3'd0;
            second      <= 1'b0;
            address     <= 8'd0;
        end else if (start) begin
            running     <= 1'b1;
            active      <= 1'b1;
            done        <= 1'b0;
            drain_count <= 2'd0;
            element     <= 3'd0;
            second      <= 1'b0;
            address     <= 8'd0;
        end else if (running) begin
            if (sequence_end) begin
                running <= 1'b0;
            end
            if (!single && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                if (!address_end) begin
                    address <= descending ? address - 8'd1 : address + 8'd1;
                end else if (element != 3'd5) begin
                    element <= element + 3'd1;
                    address <= next_descending ? 8'd255 : 8'd0;
                end else begin
                    element <= 3'd0;
                    address <= 8'd0;
                end
            end
        end else if (active) begin
            // Two cycles for the last read to come back and be compared.
            drain_count <= drain_count + 2'd1;
            if (drain_count == 2'd2) begin
                active <= 1'b0;
                done   <= 1'b1;
            end
        end
    end

    // OPERATION REGISTERS
    logic bank_enable;
    logic write_bit;
    logic check_issue;
    logic check;
    logic check_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= 1'b0;
            check_issue <= 1'b0;
            check       <= 1'b0;
        end else begin
            bank_enable <= running && !start;
            check_issue <= running && !start && op_read;
            check       <= check_issue;
        end
    end

    // The expected value of a read is the bit on the data bus with it.
    always_ff @(posedge clk) begin
        if (running) begin
            bank_we   <= !op_read;
            bank_addr <= address;
            write_bit <= op_value;
        end
    end

    assign bank_ce    = {4{bank_enable}};
    assign bank_wdata = {34{write_bit}};

    always_ff @(posedge clk) begin
        check_value <= write_bit;
    end

    // COMPARE
    logic [3:0] mismatch;

    for (genvar b = 0; b < 4; b++) begin : gen_compare
        assign mismatch[b] = |(bank_rdata[b] ^ {34{check_value}});
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            fail <= 4'd0;
        end else if (check) begin
            fail <= fail | mismatch;
        end
    end

endmodule
