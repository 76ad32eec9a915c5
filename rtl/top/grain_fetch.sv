// Grain fetch: AV1 block offsets and four template samples for every beat sent to the lanes.
module grain_fetch (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             advance,

    input  logic             beat_valid,
    input  logic             beat_sof,
    input  logic [12:0]      beat_x0,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0]      beat_line,       // only the line within its block row is read
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             grain_apply,
    input  logic             template_valid,
    input  logic [15:0]      template_seed,

    output logic             fetch_ce,
    output logic [9:0]       fetch_word,
    input  logic [1:0][63:0] fetch_data,

    output logic [3:0][9:0]  grain
);

    localparam logic [15:0] FIRST_ROW_MASK = 16'hb269;   // block row 0: 178 and 105

    logic frame_clk;
    logic row_clk;
    logic offset_clk;
    logic pipe_clk;

    logic        beat_on;
    logic        line_start;
    logic        block_start;
    logic        offset_step;
    logic        frame_on;
    logic [15:0] frame_seed;
    logic        row_update;
    logic [7:0]  row_high;        // (37 * by + 178) mod 256 for the block row of the next line
    logic [7:0]  row_low;         // (173 * by + 105) mod 256 likewise
    logic [15:0] row_start_value;
    logic [7:0]  line_random;     // random byte of a block that starts a line
    logic [7:0]  next_random;     // random byte of a later block of the line
    logic [7:0]  start_random;
    logic [9:0]  start_row_word;
    logic [3:0]  start_column_word;
    logic [2:0]  start_field;
    logic [3:0]  held_column_word;
    logic [2:0]  held_field;
    logic [9:0]  block_row_word;  // position of the previous beat of the block
    logic [3:0]  block_column_word;
    logic [2:0]  block_field;
    logic [9:0]  position_row_word;
    logic [3:0]  position_column_word;
    logic [2:0]  position_field;

    logic             s1_on;
    logic [9:0]       s1_row_word;
    logic [3:0]       s1_column_word;
    logic [2:0]       s1_field;
    logic [9:0]       word;
    logic             s2_on;
    logic [9:0]       s2_word;
    logic [2:0]       s2_field;
    logic [11:0][9:0] samples;

    // FRAME STATE
    assign beat_on = beat_valid && (beat_sof ? (grain_apply && template_valid) : frame_on);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_on <= 1'b0;
        end else if (advance && beat_valid && beat_sof) begin
            frame_on <= grain_apply && template_valid;
        end
    end

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (advance && beat_valid && beat_sof),
        .test_enable (test_mode),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        frame_seed <= template_seed;
    end

    // BLOCK OFFSETS
    // The block-row terms of the random start are stepped by 37 and 173 at the start of every
    // 32nd line instead of being formed from the line number, which keeps multipliers off the
    // beat path. This relies on lines following each other by one inside a frame.
    assign line_start  = (beat_x0 == 13'd0);
    assign block_start = (beat_x0[4:0] == 5'd0);
    assign offset_step = advance && beat_on && block_start;
    assign row_update  = advance && beat_on && line_start && (beat_sof || beat_line[4:0] == 5'd31);

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_update),
        .test_enable (test_mode),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        if (beat_sof) begin
            row_high <= FIRST_ROW_MASK[15:8];
            row_low  <= FIRST_ROW_MASK[7:0];
        end else begin
            row_high <= row_high + 8'd37;
            row_low  <= row_low + 8'd173;
        end
    end

    assign row_start_value = beat_sof ? (template_seed ^ FIRST_ROW_MASK) : (frame_seed ^ {row_high, row_low});

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (advance && beat_on),
        .test_enable (test_mode),
        .gated_clk   (offset_clk)
    );

    grain_random #(
        .BITS (8)
    ) u_random (
        .clk           (clk),
        .load          (line_start),
        .load_value    (row_start_value),
        .step          (offset_step),
        .loaded_number (line_random),
        .number        (next_random)
    );

    // TEMPLATE POSITION
    // The first beat of a block reads from row 9 + 2 * (random & 15) + (line & 31), which starts
    // at word 14 * row, and column 9 + 2 * (random >> 4), in word column / 6 and field
    // column % 6. Each later beat of the block is four columns on from the one before.
    assign start_random      = line_start ? line_random : next_random;
    assign start_row_word    = 10'd126 + 10'(start_random[3:0]) * 10'd28 + 10'(beat_line[4:0]) * 10'd14;
    assign start_column_word = 4'((6'd9 + 6'({start_random[7:4], 1'b0})) / 6'd6);
    assign start_field       = 3'((6'd9 + 6'({start_random[7:4], 1'b0})) % 6'd6);

    // A beat starts on field 1, 3 or 5, so four columns on is field 5, or field 1 or 3 of the next word.
    assign held_column_word = (block_field == 3'd1) ? block_column_word : block_column_word + 4'd1;
    assign held_field       = (block_field == 3'd1) ? 3'd5 : block_field - 3'd2;

    assign position_row_word    = block_start ? start_row_word : block_row_word;
    assign position_column_word = block_start ? start_column_word : held_column_word;
    assign position_field       = block_start ? start_field : held_field;

    always_ff @(posedge offset_clk) begin
        block_row_word    <= position_row_word;
        block_column_word <= position_column_word;
        block_field       <= position_field;
    end

    // STAGES
    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_mode),
        .gated_clk   (pipe_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_on <= 1'b0;
            s2_on <= 1'b0;
        end else if (advance) begin
            s1_on <= beat_on;
            s2_on <= s1_on;
        end
    end

    always_ff @(posedge pipe_clk) begin
        s1_row_word    <= position_row_word;
        s1_column_word <= position_column_word;
        s1_field       <= position_field;
        s2_word        <= word;
        s2_field       <= s1_field;
    end

    assign word = s1_row_word + 10'(s1_column_word);

    // TEMPLATE READ
    // The read for the beat entering stage 2 is issued while the spine advances, and the read of
    // the beat held in stage 2 is repeated while it stalls, so the data always pairs with stage 2.
    assign fetch_ce   = advance ? s1_on : s2_on;
    assign fetch_word = advance ? word : s2_word;

    // ALIGNMENT
    assign samples = {fetch_data[1][59:0], fetch_data[0][59:0]};

    always_ff @(posedge pipe_clk) begin
        for (int k = 0; k < 4; k++) begin
            grain[k] <= s2_on ? samples[4'(s2_field) + 4'(k)] : 10'd0;
        end
    end

endmodule
