// Core side of the settings transfer: pending image, lane broadcast, switch and replay, grain command.
module settings_core #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_mode,

    // HANDSHAKE WITH THE FABRIC
    input  logic                         request,            // from hclk
    output logic                         acknowledge,
    output logic                         replay_wanted,
    input  logic                         carry_image,        // from hclk, held while the request is up
    input  logic                         carry_grain,
    input  logic                         carry_bist,
    input  logic                         gauss_request_seen, // Gaussian access request, synchronized
    output logic                         core_reset,         // held until the fabric has dropped its requests

    // IMAGE FROM THE FABRIC, HELD WHILE THE REQUEST IS UP
    input  logic [9:0]                   image_tile_w,
    input  logic [9:0]                   image_tile_h,
    input  logic [WEIGHT_BITS+9:0]       image_inc_x,
    input  logic [WEIGHT_BITS+9:0]       image_inc_y,
    input  logic [15:0]                  image_clip_limit,
    input  logic                         image_grain_apply,
    input  logic [9:0]                   image_luma_clip_lo,
    input  logic [9:0]                   image_luma_clip_hi,
    input  logic [9:0]                   image_chroma_clip_lo,
    input  logic [9:0]                   image_chroma_clip_hi,
    input  logic [9:0]                   image_ratio_floor,
    input  logic [11:0]                  image_ratio_max,
    input  logic [WEIGHT_BITS-1:0]       image_range_floor,
    input  logic [1:0]                   image_scale_shift,
    input  logic [15:0][WEIGHT_BITS-1:0] image_range_weight,
    input  logic [16:0][7:0]             image_scale_point,
    input  logic [15:0]                  image_grain_seed,
    input  logic [1:0]                   image_ar_lag,
    input  logic [1:0]                   image_ar_shift,
    input  logic [1:0]                   image_grain_scale_shift,
    input  logic [23:0][7:0]             image_ar_coeff,

    // PENDING TOP SETTINGS
    output logic [9:0]                   tile_w,
    output logic [9:0]                   tile_h,
    output logic [WEIGHT_BITS+9:0]       inc_x,
    output logic [WEIGHT_BITS+9:0]       inc_y,
    output logic [15:0]                  clip_limit,
    output logic                         grain_apply,
    output logic                         image_ready,
    input  logic                         switch_taken,
    input  logic                         switch_left,
    output logic                         replay_load,
    output logic                         applied,

    // LANE CONFIGURATION BUS
    output logic                         cfg_valid,
    output logic [5:0]                   cfg_addr,
    output logic [11:0]                  cfg_data,

    // GRAIN COMMAND
    output logic                         cmd_valid,
    output logic [15:0]                  cmd_seed,
    output logic [1:0]                   cmd_lag,
    output logic [1:0]                   cmd_ar_shift,
    output logic [1:0]                   cmd_scale_shift,
    output logic [23:0][7:0]             cmd_coeff,
    input  logic                         cmd_busy,
    input  logic                         generating,
    output logic                         grain_level,        // COMMAND[1] as seen from the core
    input  logic                         bist_active,

    // MBIST COMMAND
    output logic                         bist_command
);

    localparam int W = WEIGHT_BITS;

    // RESET FLAG
    // The flag stays up for at least eight cycles, so the fabric always sees it, and then until
    // both requests from the fabric are low. A request raised before the reset is never taken.
    logic       request_sync;
    logic [2:0] reset_count;

    sync_bit #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_reset  <= 1'b1;
            reset_count <= 3'd0;
        end else if (core_reset) begin
            if (reset_count != 3'd7) begin
                reset_count <= reset_count + 3'd1;
            end else if (!request_sync && !gauss_request_seen) begin
                core_reset <= 1'b0;
            end
        end
    end

    // CAPTURE
    logic take;
    logic capture;
    logic carry_image_q;
    logic carry_grain_q;
    logic carry_bist_q;
    logic image_loaded;
    logic grain_loaded;

    assign take = request_sync && !core_reset && !acknowledge && !capture;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture     <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            capture <= take;
            if (capture) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            carry_image_q <= carry_image;
            carry_grain_q <= carry_grain;
            carry_bist_q  <= carry_bist;
        end
    end

    assign image_loaded = capture && carry_image_q;
    assign grain_loaded = capture && carry_grain_q;
    assign bist_command = capture && carry_bist_q;

    // PENDING IMAGE
    logic image_clk;

    logic [9:0]                   luma_clip_lo;
    logic [9:0]                   luma_clip_hi;
    logic [9:0]                   chroma_clip_lo;
    logic [9:0]                   chroma_clip_hi;
    logic [9:0]                   ratio_floor;
    logic [11:0]                  ratio_max;
    logic [W-1:0]                 range_floor;
    logic [1:0]                   scale_shift;
    logic [15:0][W-1:0]           range_weight;
    logic [16:0][7:0]             scale_point;

    clock_gate u_image_gate (
        .clk         (clk),
        .enable      (image_loaded),
        .test_enable (test_mode),
        .gated_clk   (image_clk)
    );

    always_ff @(posedge image_clk) begin
        tile_w         <= image_tile_w;
        tile_h         <= image_tile_h;
        inc_x          <= image_inc_x;
        inc_y          <= image_inc_y;
        clip_limit     <= image_clip_limit;
        grain_apply    <= image_grain_apply;
        luma_clip_lo   <= image_luma_clip_lo;
        luma_clip_hi   <= image_luma_clip_hi;
        chroma_clip_lo <= image_chroma_clip_lo;
        chroma_clip_hi <= image_chroma_clip_hi;
        ratio_floor    <= image_ratio_floor;
        ratio_max      <= image_ratio_max;
        range_floor    <= image_range_floor;
        scale_shift    <= image_scale_shift;
        range_weight   <= image_range_weight;
        scale_point    <= image_scale_point;
    end

    // BROADCAST, SWITCH AND REPLAY
    logic broadcast_start;
    logic broadcast_done;
    logic pending_new;        // pending image not yet broadcast
    logic replay_active;      // the image being broadcast is the replay
    logic switch_in_flight;   // a beat with switch is in the lanes
    logic switch_is_replay;
    logic finished;

    assign broadcast_start = pending_new && !switch_in_flight;
    assign finished        = broadcast_done && !pending_new && !image_loaded;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_wanted    <= 1'b1;
            pending_new      <= 1'b0;
            replay_active    <= 1'b0;
            image_ready      <= 1'b0;
            replay_load      <= 1'b0;
            switch_in_flight <= 1'b0;
            switch_is_replay <= 1'b0;
            applied          <= 1'b0;
        end else begin
            replay_load <= 1'b0;
            applied     <= 1'b0;

            if (image_loaded) begin
                pending_new <= 1'b1;
            end else if (broadcast_start) begin
                pending_new <= 1'b0;
            end

            if (image_loaded && replay_wanted) begin
                replay_wanted <= 1'b0;
                replay_active <= 1'b1;
            end

            if (image_loaded) begin
                image_ready <= 1'b0;
            end else if (finished && !replay_active) begin
                image_ready <= 1'b1;
            end else if (switch_taken) begin
                image_ready <= 1'b0;
            end

            if (finished && replay_active) begin
                replay_active    <= 1'b0;
                replay_load      <= 1'b1;
                switch_in_flight <= 1'b1;
                switch_is_replay <= 1'b1;
            end else if (switch_taken && image_ready) begin
                switch_in_flight <= 1'b1;
                switch_is_replay <= 1'b0;
            end else if (switch_left && switch_in_flight) begin
                switch_in_flight <= 1'b0;
                applied          <= !switch_is_replay;
            end
        end
    end

    cfg_broadcast #(.WEIGHT_BITS(W)) u_broadcast (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (broadcast_start),
        .done           (broadcast_done),
        .range_weight   (range_weight),
        .range_floor    (range_floor),
        .scale_point    (scale_point),
        .scale_shift    (scale_shift),
        .luma_clip_lo   (luma_clip_lo),
        .luma_clip_hi   (luma_clip_hi),
        .chroma_clip_lo (chroma_clip_lo),
        .chroma_clip_hi (chroma_clip_hi),
        .ratio_floor    (ratio_floor),
        .ratio_max      (ratio_max),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data)
    );

    // GRAIN COMMAND
    typedef enum logic [1:0] {
        GRAIN_IDLE,
        GRAIN_WAITING,
        GRAIN_ISSUED
    } grain_state_t;

    grain_state_t grain_state;
    logic         grain_clk;

    clock_gate u_grain_gate (
        .clk         (clk),
        .enable      (grain_loaded),
        .test_enable (test_mode),
        .gated_clk   (grain_clk)
    );

    always_ff @(posedge grain_clk) begin
        cmd_seed        <= image_grain_seed;
        cmd_lag         <= image_ar_lag;
        cmd_ar_shift    <= image_ar_shift;
        cmd_scale_shift <= image_grain_scale_shift;
        cmd_coeff       <= image_ar_coeff;
    end

    // A command is offered whenever no generation runs, so it replaces one that is only pending in the
    // generator. The generator drops a command that meets its invalidate pulse, and then shows no
    // cmd_busy in the next cycle: the command is offered again. The memory test drops a waiting
    // command, as it drops the generator's own.
    assign cmd_valid = grain_state == GRAIN_WAITING && !generating && !bist_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grain_state <= GRAIN_IDLE;
            grain_level <= 1'b0;
        end else begin
            grain_level <= grain_state != GRAIN_IDLE || grain_loaded || cmd_busy || generating;
            if (bist_active) begin
                grain_state <= GRAIN_IDLE;
            end else if (grain_loaded) begin
                grain_state <= GRAIN_WAITING;
            end else begin
                case (grain_state)
                    GRAIN_WAITING: begin
                        if (!generating) begin
                            grain_state <= GRAIN_ISSUED;
                        end
                    end
                    GRAIN_ISSUED: begin
                        grain_state <= cmd_busy ? GRAIN_IDLE : GRAIN_WAITING;
                    end
                    default: begin
                        grain_state <= GRAIN_IDLE;
                    end
                endcase
            end
        end
    end

endmodule
