// Pixel input register, raster position, tile fractions and the spine registers that feed the lanes.
module input_stage #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             test_mode,

    // PIXEL INPUT
    input  logic                             pix_in_valid,
    output logic                             pix_in_ready,
    input  logic [119:0]                     pix_in_data,
    input  logic                             pix_in_sof,
    input  logic                             pix_in_eol,

    // SPINE ENABLE
    input  logic                             spine_advance,
    input  logic                             spine_advance_next,
    input  logic                             lane_advance,

    // SETTINGS
    input  logic                             image_ready,
    input  logic                             replay_apply,
    input  logic [9:0]                       pending_tile_w,
    input  logic [9:0]                       pending_tile_h,
    input  logic [WEIGHT_BITS+9:0]           pending_inc_x,
    input  logic [WEIGHT_BITS+9:0]           pending_inc_y,
    input  logic [15:0]                      pending_clip_limit,
    input  logic                             pending_grain_apply,
    output logic                             switch_taken,
    output logic [9:0]                       tile_w,
    output logic [9:0]                       tile_h,
    output logic [15:0]                      clip_limit,
    output logic                             grain_apply,

    // SEQUENCER
    input  logic                             run,
    input  logic                             bubble,
    input  logic                             bist_request,
    output logic                             frame_active,
    output logic                             beat_kept,

    // LOADER
    output logic                             row_refill,
    output logic [3:0]                       refill_row,
    output logic                             frame_refill,
    output logic                             frame_complete,
    output logic                             bank_read_drained,
    input  logic                             loader_hold,
    input  logic                             loader_busy,

    // HISTOGRAM
    output logic                             sample_valid,
    output logic [9:0]                       sample_y,
    output logic [3:0]                       sample_col,
    output logic [3:0]                       sample_row,
    output logic                             row_done,
    output logic                             hist_abort,
    input  logic                             clear_busy,
    input  logic                             build_busy,

    // GRAIN
    input  logic                             cmd_busy,
    input  logic                             generating,
    output logic                             frame_end,
    output logic                             frame_idle,

    // STATUS
    output logic                             sof_early,

    // LANE DISTRIBUTION
    output logic                             lane_valid,
    output logic                             lane_sof,
    output logic                             lane_eol,
    output logic                             lane_switch,
    output logic [3:0][29:0]                 lane_pixel,
    output logic [3:0][WEIGHT_BITS-1:0]      lane_fx,
    output logic [WEIGHT_BITS-1:0]           lane_fy,
    output logic                             lane_px,
    output logic                             lane_py,
    output logic                             lane_edge_x,
    output logic                             lane_edge_y,
    output logic [2:0]                       lane_col_even,
    output logic [2:0]                       lane_col_odd,
    output logic [12:0]                      lane_x0,
    output logic [12:0]                      lane_line
);

    localparam int W        = WEIGHT_BITS;
    localparam int ACC_BITS = W + 10;

    // ACTIVE SETTINGS
    logic [ACC_BITS-1:0]   inc_x;
    logic [ACC_BITS-1:0]   inc_y;
    logic [ACC_BITS+1:0]   inc_x3;         // three pixels of fraction step
    logic                  settings_load;
    logic                  settings_clk;
    logic [6:0]            frame_half_w;   // settings of a frame that starts with this beat
    logic [8:0]            frame_half_h;

    // ACCEPTANCE
    logic                  accept;
    logic                  keep;
    logic                  start_frame;
    logic                  early_start;
    logic                  frame_ends;
    logic                  refill_due;
    logic                  refill_start;
    logic                  last_eol;       // the last kept beat closed a line

    // INPUT REGISTER
    logic                  r_valid;
    logic                  r_sof;
    logic                  r_eol;
    logic                  r_switch;
    logic                  r_row_done;
    logic [119:0]          r_data;
    logic                  r_clk;
    logic                  r_move;

    // EARLY SOF AND GRAIN HOLD
    logic                  hold;
    logic                  hold_next;
    logic                  release_ok;
    logic                  release_now;
    logic                  frame_closed;
    logic                  abort_pending;
    logic                  gap_open;
    logic                  frame_active_next;
    logic                  ready_next;

    // BANK READ STAGES OF THE LANES
    logic                  lane_in_valid;      // lane stage 0, bank address
    logic                  lane_read_valid;    // lane stage 1, bank data
    logic                  lane_valid_next;
    logic                  lane_in_valid_next;
    logic                  lane_read_valid_next;
    logic                  r_waiting_next;

    // POSITION OF THE BEAT IN THE INPUT REGISTER
    logic [10:0]           x_beat;
    logic [ACC_BITS-1:0]   x_fraction;
    logic [3:0]            x_centre;
    logic                  x_near;
    logic                  x_far;
    logic [3:0]            x_tile;
    logic                  x_update;
    logic                  x_restart;
    logic [12:0]           y_line;
    // verilator lint_off UNUSEDSIGNAL
    logic [ACC_BITS-1:0]   y_fraction;     // the lanes take the top W bits
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0]            y_centre;
    logic                  y_near;
    logic                  y_far;
    logic [3:0]            y_tile;
    logic                  y_at_mark;
    logic                  y_mark_is_centre;
    logic [3:0]            y_step_centre;
    logic                  y_step_near;
    logic                  y_step_far;
    logic [3:0]            y_step_tile;
    logic                  y_step_at_mark;
    logic                  y_step_mark_is_centre;
    logic                  y_update;

    // LINE EVENTS OF THE NEXT NON-SOF BEAT
    logic                  next_mark;
    logic                  next_mark_is_centre;
    logic [3:0]            next_centre;
    logic                  next_near;
    logic                  next_far;
    logic [3:0]            next_tile;
    logic                  next_refill_due;
    logic                  next_row_done;
    logic                  next_last_line;

    // DISTRIBUTION
    logic [3:0][ACC_BITS+2:0]  pixel_sum;
    logic [3:0][W-1:0]         pixel_fraction;
    logic                      edge_x;
    logic                      edge_y;
    logic                      lane_load;
    logic                      lane_clk;

    // ACTIVE SETTINGS
    assign settings_load = (keep & pix_in_sof & image_ready) | replay_apply;
    // The pending image applies only from an sof beat on: a line start inside the frame keeps the active one.
    assign frame_half_w  = (pix_in_sof & image_ready) ? pending_tile_w[9:3] : tile_w[9:3];
    assign frame_half_h  = (pix_in_sof & image_ready) ? pending_tile_h[9:1] : tile_h[9:1];

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_load),
        .test_enable (test_mode),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        tile_w      <= pending_tile_w;
        tile_h      <= pending_tile_h;
        inc_x       <= pending_inc_x;
        inc_y       <= pending_inc_y;
        inc_x3      <= {1'b0, pending_inc_x, 1'b0} + {2'b00, pending_inc_x};
        clip_limit  <= pending_clip_limit;
        grain_apply <= pending_grain_apply;
    end

    // ACCEPTANCE
    // Beats before the first sof of a frame are taken and dropped.
    assign accept       = pix_in_valid & pix_in_ready;
    assign keep         = accept & (pix_in_sof | frame_active);
    assign start_frame  = keep & pix_in_sof;
    assign early_start  = start_frame & frame_active;
    assign frame_ends   = keep & ~pix_in_sof & pix_in_eol & next_last_line;
    assign refill_due   = keep & ~pix_in_sof & pix_in_eol & next_refill_due;
    assign refill_start = refill_due | frame_ends;
    assign beat_kept    = keep;

    always_ff @(posedge clk) begin
        if (keep) begin
            last_eol <= pix_in_eol;
        end
    end

    // POSITION
    assign x_update  = keep;
    assign x_restart = pix_in_sof | last_eol;
    assign y_update  = keep & (pix_in_sof | last_eol);

    // The column axis needs no look-ahead.
    // verilator lint_off PINCONNECTEMPTY
    raster_axis #(
        .TILES      (16),
        .POS_BITS   (11),
        .COUNT_BITS (7),
        .ACC_BITS   (ACC_BITS),
        .STEP_BITS  (ACC_BITS + 2)
    ) u_x_axis (
        .clk                 (clk),
        .update              (x_update),
        .restart             (x_restart),
        .restart_half        (frame_half_w),
        .half                (tile_w[9:3]),
        .step                ({inc_x, 2'b00}),
        .position            (x_beat),
        .fraction            (x_fraction),
        .centre              (x_centre),
        .near_edge           (x_near),
        .far_edge            (x_far),
        .tile                (x_tile),
        .at_mark             (),
        .mark_is_centre      (),
        .step_centre         (),
        .step_near_edge      (),
        .step_far_edge       (),
        .step_tile           (),
        .step_at_mark        (),
        .step_mark_is_centre ()
    );
    // verilator lint_on PINCONNECTEMPTY

    raster_axis #(
        .TILES      (9),
        .POS_BITS   (13),
        .COUNT_BITS (9),
        .ACC_BITS   (ACC_BITS),
        .STEP_BITS  (ACC_BITS)
    ) u_y_axis (
        .clk                 (clk),
        .update              (y_update),
        .restart             (pix_in_sof),
        .restart_half        (frame_half_h),
        .half                (tile_h[9:1]),
        .step                (inc_y),
        .position            (y_line),
        .fraction            (y_fraction),
        .centre              (y_centre),
        .near_edge           (y_near),
        .far_edge            (y_far),
        .tile                (y_tile),
        .at_mark             (y_at_mark),
        .mark_is_centre      (y_mark_is_centre),
        .step_centre         (y_step_centre),
        .step_near_edge      (y_step_near),
        .step_far_edge       (y_step_far),
        .step_tile           (y_step_tile),
        .step_at_mark        (y_step_at_mark),
        .step_mark_is_centre (y_step_mark_is_centre)
    );

    // LINE EVENTS
    // The line of the next non-sof beat is the line in the input register, or the one after it
    // when the last kept beat was an eol.
    assign next_mark           = last_eol ? y_step_at_mark : y_at_mark;
    assign next_mark_is_centre = last_eol ? y_step_mark_is_centre : y_mark_is_centre;
    assign next_centre         = last_eol ? y_step_centre : y_centre;
    assign next_near           = last_eol ? y_step_near : y_near;
    assign next_far            = last_eol ? y_step_far : y_far;
    assign next_tile           = last_eol ? y_step_tile : y_tile;

    // the line before centres 0 to 7 loads the row of the following centre
    assign next_refill_due = next_mark & next_mark_is_centre & ~next_far & (next_near | (next_centre <= 4'd6));
    assign next_row_done   = next_mark & ~next_mark_is_centre;
    assign next_last_line  = next_row_done & (next_tile == 4'd8);

    // INPUT REGISTER
    assign r_move = spine_advance & (~hold | release_now);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else if (r_move) begin
            r_valid <= keep;
        end
    end

    always_ff @(posedge clk) begin
        if (keep) begin
            r_sof      <= pix_in_sof;
            r_eol      <= pix_in_eol;
            r_switch   <= pix_in_sof & image_ready;
            r_row_done <= pix_in_eol & ~pix_in_sof & next_row_done;
        end
    end

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (keep),
        .test_enable (test_mode),
        .gated_clk   (r_clk)
    );

    always_ff @(posedge r_clk) begin
        r_data <= pix_in_data;
    end

    // FRAME STATE
    assign frame_active_next = (frame_active & ~frame_ends) | start_frame;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
        end else begin
            frame_active <= frame_active_next;
        end
    end

    // EARLY SOF HOLD
    // The sof beat waits in the input register while the loader brings row 0, the partial
    // histogram bank is cleared, the builder finishes and a pending grain command runs. The grain
    // unit sees frame_end a cycle before it shows the generation, hence the frame_end term.
    assign release_now = hold & release_ok & spine_advance;
    assign hold_next   = (hold & ~release_now) | early_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold       <= 1'b0;
            release_ok <= 1'b0;
        end else begin
            hold       <= hold_next;
            release_ok <= hold_next & ~release_now & ~early_start & ~frame_refill & ~loader_busy
                          & ~abort_pending & ~hist_abort & ~clear_busy & ~build_busy & ~frame_end
                          & ~cmd_busy & ~generating;
        end
    end

    // The generator may start at once only in a cycle in which no sof can be taken.
    always_comb begin
        if (hold) begin
            frame_idle = ~release_ok;
        end else begin
            frame_idle = run & ~frame_active & ~pix_in_ready;
        end
    end

    // READY
    // Row 8 and row 0 share a histogram bank, so a frame starts only once the builder is idle.
    assign gap_open = ~cmd_busy & ~generating & ~bist_request & ~clear_busy & ~build_busy & ~frame_end;

    assign ready_next = run & spine_advance_next & ~hold_next & ~refill_start & ~row_refill & ~frame_refill
                        & ~loader_hold & (frame_active_next | gap_open);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pix_in_ready <= 1'b0;
        end else begin
            pix_in_ready <= ready_next;
        end
    end

    // SWITCH AND STATUS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            switch_taken <= 1'b0;
            sof_early    <= 1'b0;
        end else begin
            switch_taken <= start_frame & image_ready;
            sof_early    <= early_start;
        end
    end

    // LOADER REQUESTS AND FRAME CLOSE
    // The last eol of a frame and an early sof both close the frame: row 0 goes to the lanes and a
    // pending grain command may run.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_refill     <= 1'b0;
            frame_closed   <= 1'b0;
            frame_complete <= 1'b0;
        end else begin
            row_refill     <= refill_due;
            frame_closed   <= frame_ends | early_start;
            frame_complete <= frame_ends;
        end
    end

    assign frame_refill = frame_closed;
    assign frame_end    = frame_closed;

    always_ff @(posedge clk) begin
        if (refill_due) begin
            refill_row <= next_near ? 4'd1 : next_centre + 4'd2;
        end
    end

    // Prediction for the next cycle: no beat in the spine register or in lane stages 0 and 1, and
    // none still to come from the input register. Stage 1 counts because a refill clocks the banks,
    // and a beat stalled there would lose its read data.
    assign r_waiting_next       = (r_move ? keep : r_valid) & ~hold_next;
    assign lane_valid_next      = spine_advance ? (r_move & r_valid) : lane_valid;
    assign lane_in_valid_next   = lane_advance ? lane_valid : lane_in_valid;
    assign lane_read_valid_next = lane_advance ? lane_in_valid : lane_read_valid;
    assign bank_read_drained    = ~r_waiting_next & ~lane_valid_next & ~lane_in_valid_next & ~lane_read_valid_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_in_valid   <= 1'b0;
            lane_read_valid <= 1'b0;
        end else begin
            lane_in_valid   <= lane_in_valid_next;
            lane_read_valid <= lane_read_valid_next;
        end
    end

    // HISTOGRAM SAMPLE
    // An early sof clears the bank of the row that it breaks off. The clear is sent one cycle late,
    // so the engine has taken the sample of the beat before the sof when it picks the bank.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abort_pending <= 1'b0;
            hist_abort    <= 1'b0;
            sample_valid  <= 1'b0;
            row_done      <= 1'b0;
        end else begin
            abort_pending <= early_start;
            hist_abort    <= abort_pending;
            sample_valid  <= r_move & r_valid;
            row_done      <= r_move & r_valid & r_row_done;
        end
    end

    always_ff @(posedge clk) begin
        if (r_move & r_valid) begin
            sample_y   <= r_data[9:0];
            sample_col <= x_tile;
            sample_row <= y_tile;
        end
    end

    // FRACTIONS AND TILE INDICES
    assign edge_x = x_near | x_far;
    assign edge_y = y_near | y_far;

    assign pixel_sum[0] = (ACC_BITS+3)'(x_fraction);
    assign pixel_sum[1] = (ACC_BITS+3)'(x_fraction) + (ACC_BITS+3)'(inc_x);
    assign pixel_sum[2] = (ACC_BITS+3)'(x_fraction) + (ACC_BITS+3)'({inc_x, 1'b0});
    assign pixel_sum[3] = (ACC_BITS+3)'(x_fraction) + (ACC_BITS+3)'(inc_x3);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (edge_x) begin
                pixel_fraction[k] = '0;
            end else if (|pixel_sum[k][ACC_BITS+2:ACC_BITS]) begin
                pixel_fraction[k] = '1;
            end else begin
                pixel_fraction[k] = pixel_sum[k][ACC_BITS-1:10];
            end
        end
    end

    // DISTRIBUTION REGISTERS
    assign lane_load = r_move & r_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid  <= 1'b0;
            lane_sof    <= 1'b0;
            lane_eol    <= 1'b0;
            lane_switch <= 1'b0;
        end else if (spine_advance) begin
            lane_valid  <= lane_load;
            lane_sof    <= (lane_load & r_sof) | bubble;
            lane_eol    <= lane_load & r_eol;
            lane_switch <= (lane_load & r_switch) | bubble;
        end
    end

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_load),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
        lane_pixel    <= r_data;
        lane_fx       <= pixel_fraction;
        lane_fy       <= edge_y ? '0 : y_fraction[ACC_BITS-1:10];
        lane_px       <= x_centre[0];
        lane_py       <= y_centre[0];
        lane_edge_x   <= edge_x;
        lane_edge_y   <= edge_y;
        lane_col_even <= x_centre[3:1] + {2'b00, x_centre[0] & ~x_far};
        lane_col_odd  <= x_centre[3:1];
        lane_x0       <= {x_beat, 2'b00};
        lane_line     <= y_line;
    end

endmodule
