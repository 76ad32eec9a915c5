// Fabric side of the settings transfer: committed image, request and acknowledge, replay.
module settings_fabric #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                         hclk,
    input  logic                         hrst_n,
    input  logic                         test_mode,

    // COMMAND FROM THE REGISTER FILE
    input  logic                         command_write,
    input  logic [2:0]                   command_bits,     // BIST, GRAIN, COMMIT
    output logic                         busy,             // settings and COMMAND writes wait
    output logic                         busy_next,
    output logic                         grain_carried_next,
    output logic                         bist_carried_next,

    // CORE STATE, SYNCHRONIZED
    input  logic                         core_reset,

    // HANDSHAKE WITH THE CORE
    output logic                         request,
    input  logic                         acknowledge,      // from clk
    input  logic                         replay_wanted,    // from clk
    output logic                         carry_image,
    output logic                         carry_grain,
    output logic                         carry_bist,

    // SETTINGS FROM THE REGISTER FILE
    input  logic [9:0]                   tile_w,
    input  logic [9:0]                   tile_h,
    input  logic [WEIGHT_BITS+9:0]       inc_x,
    input  logic [WEIGHT_BITS+9:0]       inc_y,
    input  logic [15:0]                  clip_limit,
    input  logic                         grain_apply,
    input  logic [9:0]                   luma_clip_lo,
    input  logic [9:0]                   luma_clip_hi,
    input  logic [9:0]                   chroma_clip_lo,
    input  logic [9:0]                   chroma_clip_hi,
    input  logic [9:0]                   ratio_floor,
    input  logic [11:0]                  ratio_max,
    input  logic [WEIGHT_BITS-1:0]       range_floor,
    input  logic [1:0]                   scale_shift,
    input  logic [15:0][WEIGHT_BITS-1:0] range_weight,
    input  logic [16:0][7:0]             scale_point,

    // COMMITTED IMAGE, HELD WHILE THE REQUEST IS UP
    output logic [9:0]                   image_tile_w,
    output logic [9:0]                   image_tile_h,
    output logic [WEIGHT_BITS+9:0]       image_inc_x,
    output logic [WEIGHT_BITS+9:0]       image_inc_y,
    output logic [15:0]                  image_clip_limit,
    output logic                         image_grain_apply,
    output logic [9:0]                   image_luma_clip_lo,
    output logic [9:0]                   image_luma_clip_hi,
    output logic [9:0]                   image_chroma_clip_lo,
    output logic [9:0]                   image_chroma_clip_hi,
    output logic [9:0]                   image_ratio_floor,
    output logic [11:0]                  image_ratio_max,
    output logic [WEIGHT_BITS-1:0]       image_range_floor,
    output logic [1:0]                   image_scale_shift,
    output logic [15:0][WEIGHT_BITS-1:0] image_range_weight,
    output logic [16:0][7:0]             image_scale_point
);

    // SYNCHRONIZERS
    logic acknowledge_sync;
    logic replay_wanted_sync;

    // Reset to 1 so that nothing starts before a stale acknowledge from the core has been seen.
    sync_bit #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_replay_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (replay_wanted),
        .q     (replay_wanted_sync)
    );

    // HANDSHAKE STATE
    typedef enum logic [1:0] {
        IDLE,
        LAUNCH,
        REQUEST,
        RETURN
    } state_t;

    state_t state;
    state_t state_next;
    logic   reload_pending;   // the committed image takes the reset values after a fabric reset
    logic   image_load;
    logic   start_command;
    logic   replay_due;
    logic   start_replay;
    logic   do_reload;

    // A COMMAND write only completes while no transfer is in flight, so it always finds IDLE.
    // While the core is in reset the write only commits the image, which the replay will carry.
    assign start_command = command_write && (command_bits != 3'd0) && !core_reset;
    assign do_reload     = reload_pending && state == IDLE && !acknowledge_sync && !command_write;
    assign replay_due    = replay_wanted_sync && !reload_pending && state == IDLE && !acknowledge_sync && !core_reset;
    assign start_replay  = replay_due && !command_write;
    assign image_load    = (command_write && command_bits[1:0] != 2'd0) || do_reload;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start_command || start_replay) begin
                    state_next = LAUNCH;
                end
            end
            LAUNCH: begin
                state_next = core_reset ? RETURN : REQUEST;
            end
            REQUEST: begin
                if (acknowledge_sync || core_reset) begin
                    state_next = RETURN;
                end
            end
            RETURN: begin
                if (!acknowledge_sync) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge hclk) begin
        if (!hrst_n) begin
            state          <= IDLE;
            request        <= 1'b0;
            reload_pending <= 1'b1;
        end else begin
            state   <= state_next;
            request <= state_next == REQUEST;
            if (do_reload) begin
                reload_pending <= 1'b0;
            end
        end
    end

    // Held with the image, and read back through COMMAND while the transfer is in flight.
    always_ff @(posedge hclk) begin
        if (start_command) begin
            carry_image <= command_bits[1:0] != 2'd0;
            carry_grain <= command_bits[1];
            carry_bist  <= command_bits[2];
        end else if (start_replay) begin
            carry_image <= 1'b1;
            carry_grain <= 1'b0;
            carry_bist  <= 1'b0;
        end
    end

    // A replay that is due holds off writes, so a stream of settings writes cannot starve it.
    assign busy               = state != IDLE || reload_pending || acknowledge_sync || replay_due;
    assign busy_next          = state_next != IDLE;
    assign grain_carried_next = state_next != IDLE && (start_command ? command_bits[1] : carry_grain && !start_replay);
    assign bist_carried_next  = state_next != IDLE && (start_command ? command_bits[2] : carry_bist && !start_replay);

    // COMMITTED IMAGE
    // No reset: a fabric reset reloads it from the register file once no transfer is in flight,
    // so the core never sees it change under a raised request.
    logic image_clk;

    clock_gate u_image_gate (
        .clk         (hclk),
        .enable      (image_load),
        .test_enable (test_mode),
        .gated_clk   (image_clk)
    );

    always_ff @(posedge image_clk) begin
        image_tile_w         <= tile_w;
        image_tile_h         <= tile_h;
        image_inc_x          <= inc_x;
        image_inc_y          <= inc_y;
        image_clip_limit     <= clip_limit;
        image_grain_apply    <= grain_apply;
        image_luma_clip_lo   <= luma_clip_lo;
        image_luma_clip_hi   <= luma_clip_hi;
        image_chroma_clip_lo <= chroma_clip_lo;
        image_chroma_clip_hi <= chroma_clip_hi;
        image_ratio_floor    <= ratio_floor;
        image_ratio_max      <= ratio_max;
        image_range_floor    <= range_floor;
        image_scale_shift    <= scale_shift;
        image_range_weight   <= range_weight;
        image_scale_point    <= scale_point;
    end

endmodule
