// Collection of the lane results, skid buffer, pixel output registers and the spine enable.
module output_stage (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    // LANE OUTPUTS
    input  logic                 lane_out_valid,
    input  logic                 lane_out_sof,
    input  logic                 lane_out_eol,
    input  logic                 lane_out_switch,
    input  logic [3:0][29:0]     lane_out_pixel,

    // PIXEL OUTPUT
    output logic                 pix_out_valid,
    input  logic                 pix_out_ready,
    output logic [119:0]         pix_out_data,
    output logic                 pix_out_sof,
    output logic                 pix_out_eol,

    // SPINE ENABLE
    output logic                 spine_advance,
    output logic                 spine_advance_next,
    output logic                 lane_advance,

    // EVENTS
    output logic                 switch_left,
    output logic                 beat_out
);

    // COLLECTION REGISTER
    logic                 collect_valid;
    logic                 collect_sof;
    logic                 collect_eol;
    logic [119:0]         collect_data;
    logic                 collect_load;
    logic                 collect_clk;

    // SKID BUFFER
    logic                 skid0_sof;
    logic                 skid0_eol;
    logic [119:0]         skid0_data;
    logic                 skid0_clk;
    logic                 skid1_sof;
    logic                 skid1_eol;
    logic [119:0]         skid1_data;
    logic                 skid1_clk;
    logic                 head_sof;
    logic                 head_eol;
    logic [119:0]         head_data;
    logic                 skid_head;       // entry read next
    logic                 skid_tail;       // entry written next
    logic [1:0]           skid_count;
    logic                 skid_push;
    logic                 skid_pop;

    // OUTPUT REGISTER
    logic                 enter;
    logic                 pop;
    logic                 out_load;
    logic                 out_from_skid;
    logic                 out_clk;
    logic [1:0]           occupancy;
    logic [2:0]           occupancy_next;

    // COLLECTION REGISTER
    // Enabled by the spine enable delayed exactly as the lanes' own copy, so the collection register
    // moves in step with the lane output registers.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_advance <= 1'b0;
        end else begin
            lane_advance <= spine_advance;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            collect_valid <= 1'b0;
            switch_left   <= 1'b0;
        end else begin
            if (lane_advance) begin
                collect_valid <= lane_out_valid;
            end
            switch_left <= lane_advance & lane_out_sof & lane_out_switch;
        end
    end

    assign collect_load = lane_advance & lane_out_valid;

    clock_gate u_collect_gate (
        .clk         (clk),
        .enable      (collect_load),
        .test_enable (test_mode),
        .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
        collect_sof  <= lane_out_sof;
        collect_eol  <= lane_out_eol;
        collect_data <= lane_out_pixel;
    end

    // FLOW
    assign enter         = lane_advance & collect_valid;
    assign pop           = pix_out_valid & pix_out_ready;
    assign out_load      = ~pix_out_valid | pop;
    assign out_from_skid = skid_count != 2'd0;
    assign skid_pop      = out_load & out_from_skid;
    assign skid_push     = enter & ~(out_load & ~out_from_skid);
    assign beat_out      = pop;

    // SPINE ENABLE
    // The lanes may still deliver a beat in each of the next two cycles, because their copy of the
    // enable lags one register. The enable stays high only while the output register and skid
    // buffer have room for both.
    assign occupancy      = {1'b0, pix_out_valid} + skid_count;
    assign occupancy_next = {1'b0, occupancy} + {2'b00, enter} - {2'b00, pop};
    assign spine_advance_next = (occupancy_next + {2'b00, spine_advance}) <= 3'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spine_advance <= 1'b0;
        end else begin
            spine_advance <= spine_advance_next;
        end
    end

    // SKID BUFFER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_head  <= 1'b0;
            skid_tail  <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (skid_pop) begin
                skid_head <= ~skid_head;
            end
            if (skid_push) begin
                skid_tail <= ~skid_tail;
            end
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
        end
    end

    clock_gate u_skid0_gate (
        .clk         (clk),
        .enable      (skid_push & ~skid_tail),
        .test_enable (test_mode),
        .gated_clk   (skid0_clk)
    );

    always_ff @(posedge skid0_clk) begin
        skid0_sof  <= collect_sof;
        skid0_eol  <= collect_eol;
        skid0_data <= collect_data;
    end

    clock_gate u_skid1_gate (
        .clk         (clk),
        .enable      (skid_push & skid_tail),
        .test_enable (test_mode),
        .gated_clk   (skid1_clk)
    );

    always_ff @(posedge skid1_clk) begin
        skid1_sof  <= collect_sof;
        skid1_eol  <= collect_eol;
        skid1_data <= collect_data;
    end

    assign head_sof  = skid_head ? skid1_sof : skid0_sof;
    assign head_eol  = skid_head ? skid1_eol : skid0_eol;
    assign head_data = skid_head ? skid1_data : skid0_data;

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pix_out_valid <= 1'b0;
            pix_out_sof   <= 1'b0;
            pix_out_eol   <= 1'b0;
        end else if (out_load) begin
            pix_out_valid <= out_from_skid | enter;
            if (out_from_skid) begin
                pix_out_sof <= head_sof;
                pix_out_eol <= head_eol;
            end else if (enter) begin
                pix_out_sof <= collect_sof;
                pix_out_eol <= collect_eol;
            end
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load & (out_from_skid | enter)),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (out_from_skid) begin
            pix_out_data <= head_data;
        end else begin
            pix_out_data <= collect_data;
        end
    end

endmodule
