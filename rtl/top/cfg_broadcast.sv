// Sends the 41 lane configuration entries of the pending image, one a cycle.
module cfg_broadcast #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         start,     // restarts from entry 0 if a broadcast runs
    output logic                         done,      // with the last entry

    input  logic [15:0][WEIGHT_BITS-1:0] range_weight,
    input  logic [WEIGHT_BITS-1:0]       range_floor,
    input  logic [16:0][7:0]             scale_point,
    input  logic [1:0]                   scale_shift,
    input  logic [9:0]                   luma_clip_lo,
    input  logic [9:0]                   luma_clip_hi,
    input  logic [9:0]                   chroma_clip_lo,
    input  logic [9:0]                   chroma_clip_hi,
    input  logic [9:0]                   ratio_floor,
    input  logic [11:0]                  ratio_max,

    output logic                         cfg_valid,
    output logic [5:0]                   cfg_addr,
    output logic [11:0]                  cfg_data
);

    localparam logic [5:0] LAST = 6'd40;

    // ENTRY TABLE
    logic [40:0][11:0] entry;

    for (genvar i = 0; i < 16; i++) begin : gen_range_weight
        assign entry[i] = 12'(range_weight[i]);
    end

    for (genvar i = 0; i < 17; i++) begin : gen_scale_point
        assign entry[17 + i] = 12'(scale_point[i]);
    end

    assign entry[16] = 12'(range_floor);
    assign entry[34] = 12'(scale_shift);
    assign entry[35] = 12'(luma_clip_lo);
    assign entry[36] = 12'(luma_clip_hi);
    assign entry[37] = 12'(chroma_clip_lo);
    assign entry[38] = 12'(chroma_clip_hi);
    assign entry[39] = 12'(ratio_floor);
    assign entry[40] = ratio_max;

    // SEQUENCE
    logic       active;
    logic [5:0] index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active    <= 1'b0;
            index     <= 6'd0;
            cfg_valid <= 1'b0;
            done      <= 1'b0;
        end else begin
            cfg_valid <= active && !start;
            done      <= active && !start && index == LAST;
            if (start) begin
                active <= 1'b1;
                index  <= 6'd0;
            end else if (active) begin
                index <= index + 6'd1;
                if (index == LAST) begin
                    active <= 1'b0;
                end
            end
        end
    end

    logic [11:0] selected;

    always_comb begin
        selected = 12'd0;
        for (int i = 0; i < 41; i++) begin
            if (index == 6'(i)) begin
                selected = entry[i];
            end
        end
    end

    // Address and data are held between entries and after the last one.
    always_ff @(posedge clk) begin
        if (active && !start) begin
            cfg_addr <= index;
            cfg_data <= selected;
        end
    end

endmodule
