// Position of the current beat or line along one raster axis, in tile-centre intervals.
module raster_axis #(
    parameter int TILES      = 16,
    parameter int POS_BITS   = 11,
    parameter int COUNT_BITS = 7,
    parameter int ACC_BITS   = 20,
    parameter int STEP_BITS  = 22
) (
    input  logic                  clk,

    // UPDATE
    input  logic                  update,        // a new beat or line takes a position
    input  logic                  restart,       // its position is 0, else one step on
    input  logic [COUNT_BITS-1:0] restart_half,  // steps from a tile boundary to its centre, new frame
    input  logic [COUNT_BITS-1:0] half,          // the same, current frame
    input  logic [STEP_BITS-1:0]  step,          // fraction increment per step

    // CURRENT POSITION
    output logic [POS_BITS-1:0]   position,
    output logic [ACC_BITS-1:0]   fraction,      // distance from centre times increment, saturated
    output logic [3:0]            centre,        // c0 or r0
    output logic                  near_edge,     // before the first centre
    output logic                  far_edge,      // from the last centre on
    output logic [3:0]            tile,          // tile that holds the position
    output logic                  at_mark,       // the next step lands on a centre or a boundary
    output logic                  mark_is_centre,

    // POSITION ONE STEP ON
    output logic [3:0]            step_centre,
    output logic                  step_near_edge,
    output logic                  step_far_edge,
    output logic [3:0]            step_tile,
    output logic                  step_at_mark,
    output logic                  step_mark_is_centre
);

    localparam int SUM_BITS = ((STEP_BITS > ACC_BITS) ? STEP_BITS : ACC_BITS) + 1;
    localparam logic [3:0] LAST_TILE = 4'(TILES - 1);

    logic [COUNT_BITS-1:0] count;         // steps to the next mark

    // ONE STEP ON
    logic                  cross_centre;
    logic                  cross_boundary;
    logic [3:0]            centre_reached;
    logic [COUNT_BITS-1:0] step_count;
    logic [SUM_BITS-1:0]   fraction_sum;
    logic [ACC_BITS-1:0]   step_fraction;

    assign at_mark        = (count == COUNT_BITS'(1));
    assign cross_centre   = at_mark & mark_is_centre;
    assign cross_boundary = at_mark & ~mark_is_centre;
    assign centre_reached = near_edge ? 4'd0 : centre + 4'd1;

    assign step_count          = at_mark ? half : count - COUNT_BITS'(1);
    assign step_mark_is_centre = mark_is_centre ^ at_mark;
    assign step_at_mark        = (step_count == COUNT_BITS'(1));
    assign step_near_edge      = near_edge & ~cross_centre;
    assign step_far_edge       = far_edge | (cross_centre & (centre_reached == LAST_TILE));
    assign step_centre         = (cross_centre & ~far_edge) ? centre_reached : centre;
    assign step_tile           = (cross_boundary & (tile != LAST_TILE)) ? tile + 4'd1 : tile;

    // saturating accumulator, restarted at every centre
    assign fraction_sum  = SUM_BITS'(fraction) + SUM_BITS'(step);
    assign step_fraction = (|fraction_sum[SUM_BITS-1:ACC_BITS]) ? '1 : fraction_sum[ACC_BITS-1:0];

    // STATE
    always_ff @(posedge clk) begin
        if (update) begin
            if (restart) begin
                position       <= '0;
                count          <= restart_half;
                mark_is_centre <= 1'b1;
                centre         <= 4'd0;
                near_edge      <= 1'b1;
                far_edge       <= 1'b0;
                tile           <= 4'd0;
                fraction       <= '0;
            end else begin
                position       <= position + POS_BITS'(1);
                count          <= step_count;
                mark_is_centre <= step_mark_is_centre;
                centre         <= step_centre;
                near_edge      <= step_near_edge;
                far_edge       <= step_far_edge;
                tile           <= step_tile;
                fraction       <= cross_centre ? '0 : step_fraction;
            end
        end
    end

endmodule
