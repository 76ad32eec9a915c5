// Delphos-TMO top: spine units, four lane partitions and the AHB-Lite control block.
module delphos_tmo (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          hclk,
    input  logic          hresetn,

    // PIXEL INPUT
    input  logic          pix_in_valid,
    output logic          pix_in_ready,
    input  logic [119:0]  pix_in_data,
    input  logic          pix_in_sof,
    input  logic          pix_in_eol,

    // PIXEL OUTPUT
    output logic          pix_out_valid,
    input  logic          pix_out_ready,
    output logic [119:0]  pix_out_data,
    output logic          pix_out_sof,
    output logic          pix_out_eol,

    // AHB-LITE
    input  logic          hsel,
    input  logic [15:0]   haddr,
    input  logic [1:0]    htrans,
    input  logic          hwrite,
    input  logic [2:0]    hsize,
    input  logic [31:0]   hwdata,
    input  logic          hready,
    output logic          hreadyout,
    output logic          hresp,
    output logic [31:0]   hrdata,
    output logic          irq,

    // TEST
    input  logic          scan_en,
    input  logic          test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [10:0]   scan_in,          // top chains 8 to 10 are stitched in the layout
    // verilator lint_on UNUSEDSIGNAL
    output logic [10:0]   scan_out
);

    localparam int W = 11;  // WEIGHT_BITS, the lanes' default

    // RESETS
    logic                   core_rst_n;
    logic                   lane_rst_n;

    // SPINE ENABLE
    logic                   spine_advance;
    logic                   spine_advance_next;
    logic                   lane_advance;

    // SEQUENCER
    logic                   run;
    logic                   bubble;
    logic                   clear_all;
    logic                   default_fill;
    logic                   invalidate;
    logic                   replay_apply;
    logic                   frame_active;
    logic                   beat_kept;
    logic                   beat_out;
    logic                   bist_request;
    logic                   bist_active;
    logic                   bist_go;

    // SETTINGS
    logic [9:0]             pending_tile_w;
    logic [9:0]             pending_tile_h;
    logic [W+9:0]           pending_inc_x;
    logic [W+9:0]           pending_inc_y;
    logic [15:0]            pending_clip_limit;
    logic                   pending_grain_apply;
    logic                   image_ready;
    logic                   replay_load;
    logic                   switch_taken;
    logic                   switch_left;
    logic [9:0]             tile_w;
    logic [9:0]             tile_h;
    logic [15:0]            clip_limit;
    logic                   grain_apply;

    // LANE DISTRIBUTION
    logic                   lane_valid;
    logic                   lane_sof;
    logic                   lane_eol;
    logic                   lane_switch;
    logic [3:0][29:0]       lane_pixel;
    logic [3:0][W-1:0]      lane_fx;
    logic [W-1:0]           lane_fy;
    logic                   lane_px;
    logic                   lane_py;
    logic                   lane_edge_x;
    logic                   lane_edge_y;
    logic [2:0]             lane_col_even;
    logic [2:0]             lane_col_odd;
    logic [12:0]            lane_x0;
    logic [12:0]            lane_line;
    logic [3:0][9:0]        lane_grain;

    // LANE RESULTS
    // The lanes run in lockstep, so the tags of lanes 1 to 3 equal those of lane 0.
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0]             out_valid;
    logic [3:0]             out_sof;
    logic [3:0]             out_eol;
    logic [3:0]             out_switch;
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0][29:0]       out_pixel;

    // LOADER
    logic                   row_refill;
    logic [3:0]             refill_row;
    logic                   frame_refill;
    logic                   frame_complete;
    logic                   bank_read_drained;
    logic                   loader_hold;
    logic                   loader_busy;
    logic                   load_read;
    logic [3:0]             load_row;
    logic [7:0]             load_addr;
    logic [33:0]            load_even;
    logic [33:0]            load_odd;
    logic                   ld_en;
    logic                   ld_row_parity;
    logic [7:0]             ld_addr;
    logic [33:0]            ld_data_even;
    logic [33:0]            ld_data_odd;

    // HISTOGRAM
    logic                   sample_valid;
    logic [9:0]             sample_y;
    logic [3:0]             sample_col;
    logic [3:0]             sample_row;
    logic                   row_done;
    logic                   hist_abort;
    logic                   clear_busy;
    logic                   build_busy;
    logic                   build_valid;
    logic [3:0]             build_row;
    logic [3:0]             build_col;
    logic [4:0]             build_segment;
    logic [33:0]            build_word;
    logic                   build_ready;

    // GRAIN
    logic                   cmd_valid;
    logic [15:0]            cmd_seed;
    logic [1:0]             cmd_lag;
    logic [1:0]             cmd_ar_shift;
    logic [1:0]             cmd_scale_shift;
    logic [23:0][7:0]       cmd_coeff;
    logic                   cmd_busy;
    logic                   frame_end;
    logic                   frame_idle;
    logic                   generating;
    logic                   template_valid;
    logic [15:0]            template_seed;
    logic                   gen_done;
    logic                   gauss_req;
    logic                   gauss_write;
    logic [10:0]            gauss_index;
    logic [11:0]            gauss_wdata;
    logic                   gauss_ack;
    logic [11:0]            gauss_rdata;
    logic                   fetch_ce;
    logic [9:0]             fetch_word;
    logic [1:0][63:0]       fetch_data;
    logic                   sof_early;

    // LANE CONFIGURATION
    logic                   cfg_valid;
    logic [5:0]             cfg_addr;
    logic [11:0]            cfg_data;

    // MEMORY TEST
    logic                   bist_sel;
    logic                   bist_we;
    logic [10:0]            bist_addr;
    logic                   bist_wbit;
    logic                   fs_bist_ce;
    logic [2:0][38:0]       fs_bist_rdata;
    logic                   grain_bist_ce;
    logic [1:0][63:0]       gauss_bist_rdata;
    logic [3:0][63:0]       tmpl_bist_rdata;
    logic                   hist_bist_ce;
    logic [1:0][63:0]       hist_bist_rdata;
    logic                   lane_bist_start;
    logic [3:0]             lane_bist_done;
    logic [3:0][3:0]        lane_bist_fail;

    // RESETS
    reset_sync u_core_reset (
        .clk        (clk),
        .rst_pin_n  (rst_n),
        .rst_sync_n (core_rst_n)
    );

    // SEQUENCER
    core_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .lane_rst_n    (lane_rst_n),
        .clear_busy    (clear_busy),
        .build_busy    (build_busy),
        .loader_busy   (loader_busy),
        .cmd_busy      (cmd_busy),
        .generating    (generating),
        .clear_all     (clear_all),
        .default_fill  (default_fill),
        .invalidate    (invalidate),
        .replay_load   (replay_load),
        .replay_apply  (replay_apply),
        .spine_advance (spine_advance),
        .bubble        (bubble),
        .frame_active  (frame_active),
        .pix_in_ready  (pix_in_ready),
        .beat_kept     (beat_kept),
        .beat_out      (beat_out),
        .run           (run),
        .bist_request  (bist_request),
        .bist_running  (bist_active),
        .bist_go       (bist_go)
    );

    // INPUT STAGE
    input_stage #(
        .WEIGHT_BITS (W)
    ) u_input (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .pix_in_valid        (pix_in_valid),
        .pix_in_ready        (pix_in_ready),
        .pix_in_data         (pix_in_data),
        .pix_in_sof          (pix_in_sof),
        .pix_in_eol          (pix_in_eol),
        .spine_advance       (spine_advance),
        .spine_advance_next  (spine_advance_next),
        .lane_advance        (lane_advance),
        .image_ready         (image_ready),
        .replay_apply        (replay_apply),
        .pending_tile_w      (pending_tile_w),
        .pending_tile_h      (pending_tile_h),
        .pending_inc_x       (pending_inc_x),
        .pending_inc_y       (pending_inc_y),
        .pending_clip_limit  (pending_clip_limit),
        .pending_grain_apply (pending_grain_apply),
        .switch_taken        (switch_taken),
        .tile_w              (tile_w),
        .tile_h              (tile_h),
        .clip_limit          (clip_limit),
        .grain_apply         (grain_apply),
        .run                 (run),
        .bubble              (bubble),
        .bist_request        (bist_request),
        .frame_active        (frame_active),
        .beat_kept           (beat_kept),
        .row_refill          (row_refill),
        .refill_row          (refill_row),
        .frame_refill        (frame_refill),
        .frame_complete      (frame_complete),
        .bank_read_drained   (bank_read_drained),
        .loader_hold         (loader_hold),
        .loader_busy         (loader_busy),
        .sample_valid        (sample_valid),
        .sample_y            (sample_y),
        .sample_col          (sample_col),
        .sample_row          (sample_row),
        .row_done            (row_done),
        .hist_abort          (hist_abort),
        .clear_busy          (clear_busy),
        .build_busy          (build_busy),
        .cmd_busy            (cmd_busy),
        .generating          (generating),
        .frame_end           (frame_end),
        .frame_idle          (frame_idle),
        .sof_early           (sof_early),
        .lane_valid          (lane_valid),
        .lane_sof            (lane_sof),
        .lane_eol            (lane_eol),
        .lane_switch         (lane_switch),
        .lane_pixel          (lane_pixel),
        .lane_fx             (lane_fx),
        .lane_fy             (lane_fy),
        .lane_px             (lane_px),
        .lane_py             (lane_py),
        .lane_edge_x         (lane_edge_x),
        .lane_edge_y         (lane_edge_y),
        .lane_col_even       (lane_col_even),
        .lane_col_odd        (lane_col_odd),
        .lane_x0             (lane_x0),
        .lane_line           (lane_line)
    );

    // LOADER
    loader u_loader (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .row_refill        (row_refill),
        .refill_row        (refill_row),
        .frame_refill      (frame_refill),
        .frame_complete    (frame_complete),
        .default_fill      (default_fill),
        .bank_read_drained (bank_read_drained),
        .hold_input        (loader_hold),
        .busy              (loader_busy),
        .load_read         (load_read),
        .load_row          (load_row),
        .load_addr         (load_addr),
        .load_even         (load_even),
        .load_odd          (load_odd),
        .ld_en             (ld_en),
        .ld_row_parity     (ld_row_parity),
        .ld_addr           (ld_addr),
        .ld_data_even      (ld_data_even),
        .ld_data_odd       (ld_data_odd)
    );

    // LANE PARTITIONS
    tmo_lane u_lane0 (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .test_mode    (test_mode),
        .scan_out     (scan_out[1:0]),
        .in_advance   (spine_advance),
        .in_valid     (lane_valid),
        .in_sof       (lane_sof),
        .in_eol       (lane_eol),
        .in_switch    (lane_switch),
        .in_y         (lane_pixel[0][9:0]),
        .in_cb        (lane_pixel[0][19:10]),
        .in_cr        (lane_pixel[0][29:20]),
        .in_fx        (lane_fx[0]),
        .in_fy        (lane_fy),
        .in_px        (lane_px),
        .in_py        (lane_py),
        .in_edge_x    (lane_edge_x),
        .in_edge_y    (lane_edge_y),
        .in_col_even  (lane_col_even),
        .in_col_odd   (lane_col_odd),
        .in_grain     (lane_grain[0]),
        .out_valid    (out_valid[0]),
        .out_sof      (out_sof[0]),
        .out_eol      (out_eol[0]),
        .out_switch   (out_switch[0]),
        .out_y        (out_pixel[0][9:0]),
        .out_cb       (out_pixel[0][19:10]),
        .out_cr       (out_pixel[0][29:20]),
        .ld_en        (ld_en),
        .ld_row_parity(ld_row_parity),
        .ld_addr      (ld_addr),
        .ld_data_even (ld_data_even),
        .ld_data_odd  (ld_data_odd),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .bist_start   (lane_bist_start),
        .bist_done    (lane_bist_done[0]),
        .bist_fail    (lane_bist_fail[0])
    );

    tmo_lane u_lane1 (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .test_mode    (test_mode),
        .scan_out     (scan_out[3:2]),
        .in_advance   (spine_advance),
        .in_valid     (lane_valid),
        .in_sof       (lane_sof),
        .in_eol       (lane_eol),
        .in_switch    (lane_switch),
        .in_y         (lane_pixel[1][9:0]),
        .in_cb        (lane_pixel[1][19:10]),
        .in_cr        (lane_pixel[1][29:20]),
        .in_fx        (lane_fx[1]),
        .in_fy        (lane_fy),
        .in_px        (lane_px),
        .in_py        (lane_py),
        .in_edge_x    (lane_edge_x),
        .in_edge_y    (lane_edge_y),
        .in_col_even  (lane_col_even),
        .in_col_odd   (lane_col_odd),
        .in_grain     (lane_grain[1]),
        .out_valid    (out_valid[1]),
        .out_sof      (out_sof[1]),
        .out_eol      (out_eol[1]),
        .out_switch   (out_switch[1]),
        .out_y        (out_pixel[1][9:0]),
        .out_cb       (out_pixel[1][19:10]),
        .out_cr       (out_pixel[1][29:20]),
        .ld_en        (ld_en),
        .ld_row_parity(ld_row_parity),
        .ld_addr      (ld_addr),
        .ld_data_even (ld_data_even),
        .ld_data_odd  (ld_data_odd),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .bist_start   (lane_bist_start),
        .bist_done    (lane_bist_done[1]),
        .bist_fail    (lane_bist_fail[1])
    );

    tmo_lane u_lane2 (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .test_mode    (test_mode),
        .scan_out     (scan_out[5:4]),
        .in_advance   (spine_advance),
        .in_valid     (lane_valid),
        .in_sof       (lane_sof),
        .in_eol       (lane_eol),
        .in_switch    (lane_switch),
        .in_y         (lane_pixel[2][9:0]),
        .in_cb        (lane_pixel[2][19:10]),
        .in_cr        (lane_pixel[2][29:20]),
        .in_fx        (lane_fx[2]),
        .in_fy        (lane_fy),
        .in_px        (lane_px),
        .in_py        (lane_py),
        .in_edge_x    (lane_edge_x),
        .in_edge_y    (lane_edge_y),
        .in_col_even  (lane_col_even),
        .in_col_odd   (lane_col_odd),
        .in_grain     (lane_grain[2]),
        .out_valid    (out_valid[2]),
        .out_sof      (out_sof[2]),
        .out_eol      (out_eol[2]),
        .out_switch   (out_switch[2]),
        .out_y        (out_pixel[2][9:0]),
        .out_cb       (out_pixel[2][19:10]),
        .out_cr       (out_pixel[2][29:20]),
        .ld_en        (ld_en),
        .ld_row_parity(ld_row_parity),
        .ld_addr      (ld_addr),
        .ld_data_even (ld_data_even),
        .ld_data_odd  (ld_data_odd),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .bist_start   (lane_bist_start),
        .bist_done    (lane_bist_done[2]),
        .bist_fail    (lane_bist_fail[2])
    );

    tmo_lane u_lane3 (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .test_mode    (test_mode),
        .scan_out     (scan_out[7:6]),
        .in_advance   (spine_advance),
        .in_valid     (lane_valid),
        .in_sof       (lane_sof),
        .in_eol       (lane_eol),
        .in_switch    (lane_switch),
        .in_y         (lane_pixel[3][9:0]),
        .in_cb        (lane_pixel[3][19:10]),
        .in_cr        (lane_pixel[3][29:20]),
        .in_fx        (lane_fx[3]),
        .in_fy        (lane_fy),
        .in_px        (lane_px),
        .in_py        (lane_py),
        .in_edge_x    (lane_edge_x),
        .in_edge_y    (lane_edge_y),
        .in_col_even  (lane_col_even),
        .in_col_odd   (lane_col_odd),
        .in_grain     (lane_grain[3]),
        .out_valid    (out_valid[3]),
        .out_sof      (out_sof[3]),
        .out_eol      (out_eol[3]),
        .out_switch   (out_switch[3]),
        .out_y        (out_pixel[3][9:0]),
        .out_cb       (out_pixel[3][19:10]),
        .out_cr       (out_pixel[3][29:20]),
        .ld_en        (ld_en),
        .ld_row_parity(ld_row_parity),
        .ld_addr      (ld_addr),
        .ld_data_even (ld_data_even),
        .ld_data_odd  (ld_data_odd),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .bist_start   (lane_bist_start),
        .bist_done    (lane_bist_done[3]),
        .bist_fail    (lane_bist_fail[3])
    );

    // OUTPUT STAGE
    output_stage u_output (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .lane_out_valid     (out_valid[0]),
        .lane_out_sof       (out_sof[0]),
        .lane_out_eol       (out_eol[0]),
        .lane_out_switch    (out_switch[0]),
        .lane_out_pixel     (out_pixel),
        .pix_out_valid      (pix_out_valid),
        .pix_out_ready      (pix_out_ready),
        .pix_out_data       (pix_out_data),
        .pix_out_sof        (pix_out_sof),
        .pix_out_eol        (pix_out_eol),
        .spine_advance      (spine_advance),
        .spine_advance_next (spine_advance_next),
        .lane_advance       (lane_advance),
        .switch_left        (switch_left),
        .beat_out           (beat_out)
    );

    // HISTOGRAM AND CURVES
    histogram_engine u_histogram (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .sample_valid  (sample_valid),
        .sample_y      (sample_y),
        .sample_col    (sample_col),
        .sample_row    (sample_row),
        .row_done      (row_done),
        .tile_w        (tile_w),
        .tile_h        (tile_h),
        .clip_limit    (clip_limit),
        .abort         (hist_abort),
        .clear_all     (clear_all),
        .clear_busy    (clear_busy),
        .build_busy    (build_busy),
        .build_valid   (build_valid),
        .build_row     (build_row),
        .build_col     (build_col),
        .build_segment (build_segment),
        .build_word    (build_word),
        .build_ready   (build_ready),
        .bist_sel      (bist_sel),
        .bist_ce       (hist_bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr[6:0]),
        .bist_wbit     (bist_wbit),
        .bist_rdata    (hist_bist_rdata)
    );

    frame_store u_frame_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .load_read     (load_read),
        .load_row      (load_row),
        .load_addr     (load_addr),
        .load_even     (load_even),
        .load_odd      (load_odd),
        .build_valid   (build_valid),
        .build_row     (build_row),
        .build_col     (build_col),
        .build_segment (build_segment),
        .build_word    (build_word),
        .build_ready   (build_ready),
        .bist_sel      (bist_sel),
        .bist_ce       (fs_bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wbit     (bist_wbit),
        .bist_rdata    (fs_bist_rdata)
    );

    // GRAIN
    grain_unit u_grain (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .advance          (spine_advance),
        .cmd_valid        (cmd_valid),
        .cmd_seed         (cmd_seed),
        .cmd_lag          (cmd_lag),
        .cmd_ar_shift     (cmd_ar_shift),
        .cmd_scale_shift  (cmd_scale_shift),
        .cmd_coeff        (cmd_coeff),
        .cmd_busy         (cmd_busy),
        .frame_end        (frame_end),
        .frame_idle       (frame_idle),
        .generating       (generating),
        .template_valid   (template_valid),
        .template_seed    (template_seed),
        .gen_done         (gen_done),
        .invalidate       (invalidate),
        .gauss_req        (gauss_req),
        .gauss_write      (gauss_write),
        .gauss_index      (gauss_index),
        .gauss_wdata      (gauss_wdata),
        .gauss_ack        (gauss_ack),
        .gauss_rdata      (gauss_rdata),
        .fetch_ce         (fetch_ce),
        .fetch_word       (fetch_word),
        .fetch_data       (fetch_data),
        .bist_sel         (bist_sel),
        .bist_ce          (grain_bist_ce),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr[7:0]),
        .bist_wbit        (bist_wbit),
        .gauss_bist_rdata (gauss_bist_rdata),
        .tmpl_bist_rdata  (tmpl_bist_rdata)
    );

    grain_fetch u_grain_fetch (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .advance        (spine_advance),
        .beat_valid     (lane_valid),
        .beat_sof       (lane_sof & lane_valid),
        .beat_x0        (lane_x0),
        .beat_line      (lane_line),
        .grain_apply    (grain_apply),
        .template_valid (template_valid),
        .template_seed  (template_seed),
        .fetch_ce       (fetch_ce),
        .fetch_word     (fetch_word),
        .fetch_data     (fetch_data),
        .grain          (lane_grain)
    );

    // CONTROL
    // The control block reports the end of the memory test itself, and the sequencer follows bist_active.
    // verilator lint_off PINCONNECTEMPTY
    control_unit #(
        .WEIGHT_BITS (W)
    ) u_control (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .hclk             (hclk),
        .hresetn          (hresetn),
        .test_mode        (test_mode),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .irq              (irq),
        .tile_w           (pending_tile_w),
        .tile_h           (pending_tile_h),
        .inc_x            (pending_inc_x),
        .inc_y            (pending_inc_y),
        .clip_limit       (pending_clip_limit),
        .grain_apply      (pending_grain_apply),
        .image_ready      (image_ready),
        .switch_taken     (switch_taken),
        .switch_left      (switch_left),
        .replay_load      (replay_load),
        .cfg_valid        (cfg_valid),
        .cfg_addr         (cfg_addr),
        .cfg_data         (cfg_data),
        .cmd_valid        (cmd_valid),
        .cmd_seed         (cmd_seed),
        .cmd_lag          (cmd_lag),
        .cmd_ar_shift     (cmd_ar_shift),
        .cmd_scale_shift  (cmd_scale_shift),
        .cmd_coeff        (cmd_coeff),
        .cmd_busy         (cmd_busy),
        .generating       (generating),
        .template_valid   (template_valid),
        .gen_done         (gen_done),
        .gauss_req        (gauss_req),
        .gauss_write      (gauss_write),
        .gauss_index      (gauss_index),
        .gauss_wdata      (gauss_wdata),
        .gauss_ack        (gauss_ack),
        .gauss_rdata      (gauss_rdata),
        .sof_early        (sof_early),
        .bist_request     (bist_request),
        .bist_go          (bist_go),
        .bist_active      (bist_active),
        .bist_done        (),
        .bist_sel         (bist_sel),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_wbit        (bist_wbit),
        .fs_bist_ce       (fs_bist_ce),
        .fs_bist_rdata    (fs_bist_rdata),
        .grain_bist_ce    (grain_bist_ce),
        .gauss_bist_rdata (gauss_bist_rdata),
        .tmpl_bist_rdata  (tmpl_bist_rdata),
        .hist_bist_ce     (hist_bist_ce),
        .hist_bist_rdata  (hist_bist_rdata),
        .lane_bist_start  (lane_bist_start),
        .lane_bist_done   (lane_bist_done),
        .lane_bist_fail   (lane_bist_fail)
    );
    // verilator lint_on PINCONNECTEMPTY

    // TEST
    // The top chains are stitched in the layout.
    assign scan_out[10:8] = 3'b000;

endmodule
