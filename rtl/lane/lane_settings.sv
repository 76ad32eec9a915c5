// Pending and active copies of the lane configuration entries.
module lane_settings #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_mode,
    input  logic                         cfg_valid,
    input  logic [5:0]                   cfg_addr,
    input  logic [11:0]                  cfg_data,
    input  logic                         load_scale,       // switch beat enters stage 1
    input  logic                         load_range,       // switch beat enters stage 2
    input  logic                         load_ratio_floor, // switch beat enters stage 8
    input  logic                         load_ratio_max,   // switch beat enters stage 15
    input  logic                         load_clip,        // switch beat enters stage 17
    output logic [15:0][WEIGHT_BITS-1:0] range_weight,
    output logic [WEIGHT_BITS-1:0]       range_floor,
    output logic [16:0][7:0]             scale_point,
    output logic [1:0]                   scale_shift,
    output logic [9:0]                   luma_clip_lo,
    output logic [9:0]                   luma_clip_hi,
    output logic [9:0]                   chroma_clip_lo,
    output logic [9:0]                   chroma_clip_hi,
    output logic [9:0]                   ratio_floor,
    output logic [11:0]                  ratio_max
);

    localparam int ENTRIES = 41;

    // ENTRY MAP
    function automatic int entry_bits(int entry);
        if (entry <= 16) begin
            return WEIGHT_BITS;
        end
        if (entry <= 33) begin
            return 8;
        end
        if (entry == 34) begin
            return 2;
        end
        if (entry == 40) begin
            return 12;
        end
        return 10;
    endfunction

    function automatic logic [11:0] entry_reset(int entry);
        if (entry <= 15) begin
            return 12'((1 << WEIGHT_BITS) - 1);
        end
        if (entry == 16) begin
            return 12'd1;
        end
        if (entry == 36 || entry == 38) begin
            return 12'd1023;
        end
        if (entry == 39) begin
            return 12'd16;
        end
        if (entry == 40) begin
            return 12'h400;
        end
        return 12'd0;
    endfunction

    // Active copy that takes the entry: 0 range, 1 scaling, 2 clips, 3 ratio floor, 4 ratio maximum
    function automatic int entry_group(int entry);
        if (entry <= 16) begin
            return 0;
        end
        if (entry <= 34) begin
            return 1;
        end
        if (entry <= 38) begin
            return 2;
        end
        if (entry == 39) begin
            return 3;
        end
        return 4;
    endfunction

    // BUS REGISTERS
    logic        cfg_valid_q;
    logic [5:0]  cfg_addr_q;
    logic [11:0] cfg_data_q;
    logic        bus_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_valid;
        end
    end

    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (cfg_valid),
        .test_enable (test_mode),
        .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        cfg_addr_q <= cfg_addr;
        cfg_data_q <= cfg_data;
    end

    // ACTIVE COPY CLOCKS
    logic [4:0] load_group;
    logic [4:0] group_clk;

    assign load_group = {load_ratio_max, load_ratio_floor, load_clip, load_scale, load_range};

    for (genvar g = 0; g < 5; g++) begin : gen_group
        clock_gate u_gate (
            .clk         (clk),
            .enable      (load_group[g] | ~rst_n),
            .test_enable (test_mode),
            .gated_clk   (group_clk[g])
        );
    end

    // PENDING AND ACTIVE ENTRIES
    logic [ENTRIES-1:0][11:0] active;

    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
        localparam int BITS = entry_bits(i);
        localparam logic [11:0] RESET = entry_reset(i);
        localparam int GROUP = entry_group(i);
        localparam bit FLOORED = (i == 16) || (i == 39);

        logic            write_clk;
        logic [BITS-1:0] write_value;
        logic [BITS-1:0] pending_q;
        logic [BITS-1:0] active_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((cfg_valid_q && cfg_addr_q == 6'(i)) || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (write_clk)
        );

        // A floor of 0 is stored as 1, so the datapath never sees a zero floor.
        if (FLOORED) begin : gen_floor
            assign write_value = {cfg_data_q[BITS-1:1], cfg_data_q[0] | ~|cfg_data_q[BITS-1:1]};
        end else begin : gen_plain
            assign write_value = cfg_data_q[BITS-1:0];
        end

        always_ff @(posedge write_clk) begin
            if (!rst_n) begin
                pending_q <= RESET[BITS-1:0];
            end else begin
                pending_q <= write_value;
            end
        end

        always_ff @(posedge group_clk[GROUP]) begin
            if (!rst_n) begin
                active_q <= RESET[BITS-1:0];
            end else begin
                active_q <= pending_q;
            end
        end

        assign active[i] = 12'(active_q);
    end

    // OUTPUTS
    for (genvar i = 0; i < 16; i++) begin : gen_range_weight
        assign range_weight[i] = active[i][WEIGHT_BITS-1:0];
    end

    for (genvar i = 0; i < 17; i++) begin : gen_scale_point
        assign scale_point[i] = active[17 + i][7:0];
    end

    assign range_floor    = active[16][WEIGHT_BITS-1:0];
    assign scale_shift    = active[34][1:0];
    assign luma_clip_lo   = active[35][9:0];
    assign luma_clip_hi   = active[36][9:0];
    assign chroma_clip_lo = active[37][9:0];
    assign chroma_clip_hi = active[38][9:0];
    assign ratio_floor    = active[39][9:0];
    assign ratio_max      = active[40][11:0];

endmodule
