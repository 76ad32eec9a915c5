// Refill of one lane bank pair from the frame store or with the default curve, broadcast to all lanes.
module loader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // REQUESTS
    input  logic         row_refill,         // eol before a tile-row centre
    input  logic [3:0]   refill_row,
    input  logic         frame_refill,       // row 0 for the next frame
    input  logic         frame_complete,     // with frame_refill: the frame reached its last line
    input  logic         default_fill,       // both pairs, after reset and memory test
    input  logic         bank_read_drained,  // no beat left to read the banks from the next cycle on
    output logic         hold_input,
    output logic         busy,

    // FRAME STORE
    output logic         load_read,
    output logic [3:0]   load_row,
    output logic [7:0]   load_addr,
    input  logic [33:0]  load_even,
    input  logic [33:0]  load_odd,

    // LANE BANKS
    output logic         ld_en,
    output logic         ld_row_parity,
    output logic [7:0]   ld_addr,
    output logic [33:0]  ld_data_even,
    output logic [33:0]  ld_data_odd
);

    // CURVE SOURCE
    logic         curves_ready;       // a complete frame of curves is in the store
    logic         use_store;          // source of the current frame

    // READ STAGE
    logic         reading;
    logic         read_from_store;
    logic         read_parity;
    logic         read_first;
    logic         second_pass;
    logic         read_last;
    logic         start;

    // STORE LATENCY
    logic         stage1_valid;
    logic         stage1_parity;
    logic         stage1_first;
    logic [7:0]   stage1_addr;
    logic         stage2_valid;
    logic         stage2_parity;
    logic         stage2_first;
    logic [7:0]   stage2_addr;
    logic         restart;
    logic         write_load;
    logic         write_clk;
    logic [33:0]  default_word;

    // CURVE SOURCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            curves_ready <= 1'b0;
            use_store    <= 1'b0;
        end else if (default_fill) begin
            curves_ready <= 1'b0;
            use_store    <= 1'b0;
        end else begin
            if (frame_complete) begin
                curves_ready <= 1'b1;
            end
            if (frame_refill) begin
                use_store <= curves_ready | frame_complete;
            end
        end
    end

    // READ STAGE
    // The first words are read before the bank read stage is known to be empty. If it is not
    // empty when the first word reaches the lanes, the refill starts over.
    assign start     = row_refill | frame_refill | default_fill;
    assign read_last = reading & (load_addr == 8'd255) & ~second_pass;
    assign restart   = stage2_valid & stage2_first & ~bank_read_drained;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (start | restart) begin
            reading <= 1'b1;
        end else if (read_last) begin
            reading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            read_from_store <= (row_refill & use_store) | (frame_refill & (curves_ready | frame_complete));
            load_row        <= frame_refill ? 4'd0 : refill_row;
            read_parity     <= row_refill & refill_row[0];
            second_pass     <= default_fill;
        end else if (reading & second_pass & (load_addr == 8'd255)) begin
            read_parity     <= 1'b1;
            second_pass     <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start | restart) begin
            load_addr  <= 8'd0;
            read_first <= 1'b1;
        end else if (reading) begin
            load_addr  <= load_addr + 8'd1;
            read_first <= 1'b0;
        end
    end

    assign load_read  = reading & read_from_store;
    assign hold_input = reading;

    // STORE LATENCY
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            ld_en        <= 1'b0;
        end else begin
            stage1_valid <= reading & ~restart;
            stage2_valid <= stage1_valid & ~restart;
            ld_en        <= stage2_valid & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            stage1_addr   <= load_addr;
            stage1_parity <= read_parity;
            stage1_first  <= read_first;
        end
        if (stage1_valid) begin
            stage2_addr   <= stage1_addr;
            stage2_parity <= stage1_parity;
            stage2_first  <= stage1_first;
        end
    end

    assign busy = reading | stage1_valid | stage2_valid | ld_en;

    // LANE WRITE REGISTERS
    // The default curve is the identity: level 128 s, slope 128, mean 512.
    assign default_word = {10'd512, 12'd128, stage2_addr[4:0], 7'd0};
    assign write_load   = stage2_valid;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        ld_row_parity <= stage2_parity;
        ld_addr       <= stage2_addr;
        ld_data_even  <= read_from_store ? load_even : default_word;
        ld_data_odd   <= read_from_store ? load_odd : default_word;
    end

endmodule
