// Control, status and settings registers of the AHB slave, on hclk.
module register_file #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                         hclk,
    input  logic                         hrst_n,
    input  logic                         test_mode,

    // ACCESS FROM THE SLAVE
    input  logic                         write,          // data phase of a register write ends now
    input  logic [13:0]                  write_index,    // word address
    input  logic [31:0]                  wdata,
    input  logic [13:0]                  read_index,
    output logic [31:0]                  read_data,      // value after this cycle's write

    // COMMAND AND STATUS
    output logic                         command_write,
    input  logic [2:0]                   command_state,  // COMMAND read value after this cycle
    input  logic [3:0]                   event_set,      // SOF_EARLY, BIST_DONE, GRAIN_DONE, APPLIED
    input  logic                         core_reset,
    input  logic                         template_valid,
    input  logic                         fail_capture,
    input  logic [26:0]                  fail_data,      // core registers, stable at fail_capture
    output logic                         irq,

    // SETTINGS IMAGE
    output logic [9:0]                   tile_w,
    output logic [9:0]                   tile_h,
    output logic [WEIGHT_BITS+9:0]       inc_x,
    output logic [WEIGHT_BITS+9:0]       inc_y,
    output logic [15:0]                  clip_limit,
    output logic                         grain_apply,
    output logic [9:0]                   luma_clip_lo,
    output logic [9:0]                   luma_clip_hi,
    output logic [9:0]                   chroma_clip_lo,
    output logic [9:0]                   chroma_clip_hi,
    output logic [9:0]                   ratio_floor,
    output logic [11:0]                  ratio_max,
    output logic [WEIGHT_BITS-1:0]       range_floor,
    output logic [1:0]                   scale_shift,
    output logic [15:0][WEIGHT_BITS-1:0] range_weight,
    output logic [16:0][7:0]             scale_point,
    output logic [15:0]                  grain_seed,
    output logic [1:0]                   ar_lag,
    output logic [1:0]                   ar_shift,
    output logic [1:0]                   grain_scale_shift,
    output logic [23:0][7:0]             ar_coeff
);

    localparam int W = WEIGHT_BITS;
    localparam logic [W+9:0] INC_RESET = (W + 10)'(((64'd1 << (W + 10)) + 64'd479) / 64'd480);

    // WORD ADDRESSES
    localparam logic [13:0] ID_INDEX           = 14'h000;
    localparam logic [13:0] COMMAND_INDEX      = 14'h001;
    localparam logic [13:0] STATUS_INDEX       = 14'h002;
    localparam logic [13:0] IRQ_ENABLE_INDEX   = 14'h003;
    localparam logic [13:0] BIST_FAIL_INDEX    = 14'h004;
    localparam logic [13:0] TILE_SIZE_INDEX    = 14'h010;
    localparam logic [13:0] INC_X_INDEX        = 14'h011;
    localparam logic [13:0] INC_Y_INDEX        = 14'h012;
    localparam logic [13:0] CLIP_LIMIT_INDEX   = 14'h013;
    localparam logic [13:0] GRAIN_APPLY_INDEX  = 14'h014;
    localparam logic [13:0] LUMA_CLIP_INDEX    = 14'h015;
    localparam logic [13:0] CHROMA_CLIP_INDEX  = 14'h016;
    localparam logic [13:0] RATIO_INDEX        = 14'h017;
    localparam logic [13:0] RANGE_FLOOR_INDEX  = 14'h018;
    localparam logic [13:0] SCALE_SHIFT_INDEX  = 14'h019;
    localparam logic [13:0] RANGE_WEIGHT_INDEX = 14'h020;
    localparam logic [13:0] SCALE_POINT_INDEX  = 14'h030;
    localparam logic [13:0] GRAIN_SEED_INDEX   = 14'h050;
    localparam logic [13:0] GRAIN_PARAM_INDEX  = 14'h051;
    localparam logic [13:0] AR_COEFF_INDEX     = 14'h060;

    localparam logic [31:0] ID_VALUE = 32'h544D_0100;

    // WRITE DECODE
    function automatic logic selects(input logic enable, input logic [13:0] address, input logic [13:0] index);
        return enable && address == index;
    endfunction

    logic tile_size_write;
    logic inc_x_write;
    logic inc_y_write;
    logic clip_limit_write;
    logic grain_apply_write;
    logic luma_clip_write;
    logic chroma_clip_write;
    logic ratio_write;
    logic range_floor_write;
    logic scale_shift_write;
    logic grain_seed_write;
    logic grain_param_write;
    logic status_write;
    logic irq_enable_write;
    logic [15:0] range_weight_write;
    logic [16:0] scale_point_write;
    logic [23:0] ar_coeff_write;

    for (genvar i = 0; i < 16; i++) begin : gen_range_weight_write
        assign range_weight_write[i] = selects(write, write_index, RANGE_WEIGHT_INDEX + 14'(i));
    end

    for (genvar i = 0; i < 17; i++) begin : gen_scale_point_write
        assign scale_point_write[i] = selects(write, write_index, SCALE_POINT_INDEX + 14'(i));
    end

    for (genvar i = 0; i < 24; i++) begin : gen_ar_coeff_write
        assign ar_coeff_write[i] = selects(write, write_index, AR_COEFF_INDEX + 14'(i));
    end

    assign command_write = selects(write, write_index, COMMAND_INDEX);

    assign tile_size_write   = selects(write, write_index, TILE_SIZE_INDEX);
    assign inc_x_write       = selects(write, write_index, INC_X_INDEX);
    assign inc_y_write       = selects(write, write_index, INC_Y_INDEX);
    assign clip_limit_write  = selects(write, write_index, CLIP_LIMIT_INDEX);
    assign grain_apply_write = selects(write, write_index, GRAIN_APPLY_INDEX);
    assign luma_clip_write   = selects(write, write_index, LUMA_CLIP_INDEX);
    assign chroma_clip_write = selects(write, write_index, CHROMA_CLIP_INDEX);
    assign ratio_write       = selects(write, write_index, RATIO_INDEX);
    assign range_floor_write = selects(write, write_index, RANGE_FLOOR_INDEX);
    assign scale_shift_write = selects(write, write_index, SCALE_SHIFT_INDEX);
    assign grain_seed_write  = selects(write, write_index, GRAIN_SEED_INDEX);
    assign grain_param_write = selects(write, write_index, GRAIN_PARAM_INDEX);
    assign status_write      = selects(write, write_index, STATUS_INDEX);
    assign irq_enable_write  = selects(write, write_index, IRQ_ENABLE_INDEX);

    // SETTINGS REGISTERS
    gated_register #(.WIDTH(20), .RESET_VALUE({10'd480, 10'd480})) u_tile_size (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(tile_size_write),
        .wdata({wdata[25:16], wdata[9:0]}), .q({tile_h, tile_w})
    );

    gated_register #(.WIDTH(W + 10), .RESET_VALUE(INC_RESET)) u_inc_x (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(inc_x_write),
        .wdata(wdata[W+9:0]), .q(inc_x)
    );

    gated_register #(.WIDTH(W + 10), .RESET_VALUE(INC_RESET)) u_inc_y (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(inc_y_write),
        .wdata(wdata[W+9:0]), .q(inc_y)
    );

    gated_register #(.WIDTH(16), .RESET_VALUE(16'hFFFF)) u_clip_limit (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(clip_limit_write),
        .wdata(wdata[15:0]), .q(clip_limit)
    );

    gated_register #(.WIDTH(20), .RESET_VALUE({10'd1023, 10'd0})) u_luma_clip (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(luma_clip_write),
        .wdata({wdata[25:16], wdata[9:0]}), .q({luma_clip_hi, luma_clip_lo})
    );

    gated_register #(.WIDTH(20), .RESET_VALUE({10'd1023, 10'd0})) u_chroma_clip (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(chroma_clip_write),
        .wdata({wdata[25:16], wdata[9:0]}), .q({chroma_clip_hi, chroma_clip_lo})
    );

    gated_register #(.WIDTH(22), .RESET_VALUE({12'h400, 10'd16})) u_ratio (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(ratio_write),
        .wdata({wdata[27:16], wdata[9:0]}), .q({ratio_max, ratio_floor})
    );

    gated_register #(.WIDTH(W), .RESET_VALUE(W'(1))) u_range_floor (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(range_floor_write),
        .wdata(wdata[W-1:0]), .q(range_floor)
    );

    for (genvar i = 0; i < 16; i++) begin : gen_range_weight
        gated_register #(.WIDTH(W), .RESET_VALUE({W{1'b1}})) u_range_weight (
            .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(range_weight_write[i]),
            .wdata(wdata[W-1:0]), .q(range_weight[i])
        );
    end

    for (genvar i = 0; i < 17; i++) begin : gen_scale_point
        gated_register #(.WIDTH(8), .RESET_VALUE(8'd0)) u_scale_point (
            .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(scale_point_write[i]),
            .wdata(wdata[7:0]), .q(scale_point[i])
        );
    end

    gated_register #(.WIDTH(16), .RESET_VALUE(16'd0)) u_grain_seed (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(grain_seed_write),
        .wdata(wdata[15:0]), .q(grain_seed)
    );

    gated_register #(.WIDTH(6), .RESET_VALUE(6'd0)) u_grain_param (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(grain_param_write),
        .wdata({wdata[9:8], wdata[5:4], wdata[1:0]}), .q({grain_scale_shift, ar_shift, ar_lag})
    );

    for (genvar i = 0; i < 24; i++) begin : gen_ar_coeff
        gated_register #(.WIDTH(8), .RESET_VALUE(8'd0)) u_ar_coeff (
            .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(ar_coeff_write[i]),
            .wdata(wdata[7:0]), .q(ar_coeff[i])
        );
    end

    // Registers of one or two bits take a plain enable.
    always_ff @(posedge hclk) begin
        if (!hrst_n) begin
            grain_apply <= 1'b0;
            scale_shift <= 2'd0;
        end else begin
            if (grain_apply_write) begin
                grain_apply <= wdata[0];
            end
            if (scale_shift_write) begin
                scale_shift <= wdata[1:0];
            end
        end
    end

    // STATUS AND INTERRUPT
    logic [3:0]  status_events;
    logic [3:0]  status_events_next;
    logic [3:0]  irq_enable;
    logic [3:0]  irq_enable_next;
    logic [26:0] bist_fail;

    // An event in the cycle of its clear stays set.
    assign status_events_next = (status_events & ~(status_write ? wdata[3:0] : 4'd0)) | event_set;
    assign irq_enable_next    = irq_enable_write ? wdata[3:0] : irq_enable;

    always_ff @(posedge hclk) begin
        if (!hrst_n) begin
            status_events <= 4'd0;
            irq_enable    <= 4'd0;
            irq           <= 1'b0;
        end else begin
            status_events <= status_events_next;
            irq_enable    <= irq_enable_next;
            irq           <= |(status_events_next & irq_enable_next);
        end
    end

    gated_register #(.WIDTH(27), .RESET_VALUE(27'd0)) u_bist_fail (
        .clk(hclk), .rst_n(hrst_n), .test_mode(test_mode), .write(fail_capture),
        .wdata(fail_data), .q(bist_fail)
    );

    // READ
    logic [31:0] stored_value;
    logic [31:0] field_mask;

    always_comb begin
        stored_value = 32'd0;
        field_mask   = 32'd0;
        case (read_index)
            ID_INDEX: begin
                stored_value = ID_VALUE;
            end
            COMMAND_INDEX: begin
                stored_value[2:0] = command_state;
            end
            STATUS_INDEX: begin
                stored_value[3:0] = status_events_next;
                stored_value[8]   = core_reset;
                stored_value[9]   = |bist_fail;
                stored_value[10]  = template_valid;
            end
            IRQ_ENABLE_INDEX: begin
                stored_value[3:0] = irq_enable;
                field_mask[3:0]   = 4'hF;
            end
            BIST_FAIL_INDEX: begin
                stored_value[26:0] = bist_fail;
            end
            TILE_SIZE_INDEX: begin
                stored_value[9:0]   = tile_w;
                stored_value[25:16] = tile_h;
                field_mask          = 32'h03FF_03FF;
            end
            INC_X_INDEX: begin
                stored_value[W+9:0] = inc_x;
                field_mask[W+9:0]   = '1;
            end
            INC_Y_INDEX: begin
                stored_value[W+9:0] = inc_y;
                field_mask[W+9:0]   = '1;
            end
            CLIP_LIMIT_INDEX: begin
                stored_value[15:0] = clip_limit;
                field_mask[15:0]   = '1;
            end
            GRAIN_APPLY_INDEX: begin
                stored_value[0] = grain_apply;
                field_mask[0]   = 1'b1;
            end
            LUMA_CLIP_INDEX: begin
                stored_value[9:0]   = luma_clip_lo;
                stored_value[25:16] = luma_clip_hi;
                field_mask          = 32'h03FF_03FF;
            end
            CHROMA_CLIP_INDEX: begin
                stored_value[9:0]   = chroma_clip_lo;
                stored_value[25:16] = chroma_clip_hi;
                field_mask          = 32'h03FF_03FF;
            end
            RATIO_INDEX: begin
                stored_value[9:0]   = ratio_floor;
                stored_value[27:16] = ratio_max;
                field_mask          = 32'h0FFF_03FF;
            end
            RANGE_FLOOR_INDEX: begin
                stored_value[W-1:0] = range_floor;
                field_mask[W-1:0]   = '1;
            end
            SCALE_SHIFT_INDEX: begin
                stored_value[1:0] = scale_shift;
                field_mask[1:0]   = 2'b11;
            end
            GRAIN_SEED_INDEX: begin
                stored_value[15:0] = grain_seed;
                field_mask[15:0]   = '1;
            end
            GRAIN_PARAM_INDEX: begin
                stored_value[1:0] = ar_lag;
                stored_value[5:4] = ar_shift;
                stored_value[9:8] = grain_scale_shift;
                field_mask        = 32'h0000_0333;
            end
            default: begin
                for (int i = 0; i < 16; i++) begin
                    if (read_index == RANGE_WEIGHT_INDEX + 14'(i)) begin
                        stored_value[W-1:0] = range_weight[i];
                        field_mask[W-1:0]   = '1;
                    end
                end
                for (int i = 0; i < 17; i++) begin
                    if (read_index == SCALE_POINT_INDEX + 14'(i)) begin
                        stored_value[7:0] = scale_point[i];
                        field_mask[7:0]   = 8'hFF;
                    end
                end
                for (int i = 0; i < 24; i++) begin
                    if (read_index == AR_COEFF_INDEX + 14'(i)) begin
                        stored_value[7:0] = ar_coeff[i];
                        field_mask[7:0]   = 8'hFF;
                    end
                end
            end
        endcase
    end

    // A read right behind a write to the same register returns the written fields.
    assign read_data = (write && write_index == read_index) && |field_mask ? wdata & field_mask : stored_value;

endmodule
