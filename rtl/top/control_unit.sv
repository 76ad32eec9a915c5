// Register interface, settings and status crossings, and memory test of the top.
module control_unit #(
    parameter int WEIGHT_BITS = 11
) (
    input  logic                   clk,
    input  logic                   rst_n,              // core reset, synchronized
    input  logic                   hclk,
    input  logic                   hresetn,            // fabric reset pin
    input  logic                   test_mode,

    // AHB-LITE
    input  logic                   hsel,
    input  logic [15:0]            haddr,
    input  logic [1:0]             htrans,
    input  logic                   hwrite,
    input  logic [2:0]             hsize,
    input  logic [31:0]            hwdata,
    input  logic                   hready,
    output logic                   hreadyout,
    output logic                   hresp,
    output logic [31:0]            hrdata,
    output logic                   irq,

    // PENDING TOP SETTINGS AND SWITCH
    output logic [9:0]             tile_w,
    output logic [9:0]             tile_h,
    output logic [WEIGHT_BITS+9:0] inc_x,
    output logic [WEIGHT_BITS+9:0] inc_y,
    output logic [15:0]            clip_limit,
    output logic                   grain_apply,
    output logic                   image_ready,
    input  logic                   switch_taken,
    input  logic                   switch_left,
    output logic                   replay_load,

    // LANE CONFIGURATION BUS
    output logic                   cfg_valid,
    output logic [5:0]             cfg_addr,
    output logic [11:0]            cfg_data,

    // GRAIN UNIT
    output logic                   cmd_valid,
    output logic [15:0]            cmd_seed,
    output logic [1:0]             cmd_lag,
    output logic [1:0]             cmd_ar_shift,
    output logic [1:0]             cmd_scale_shift,
    output logic [23:0][7:0]       cmd_coeff,
    input  logic                   cmd_busy,
    input  logic                   generating,
    input  logic                   template_valid,
    input  logic                   gen_done,
    output logic                   gauss_req,
    output logic                   gauss_write,
    output logic [10:0]            gauss_index,
    output logic [11:0]            gauss_wdata,
    input  logic                   gauss_ack,
    input  logic [11:0]            gauss_rdata,

    // STATUS FROM THE PIXEL PATH
    input  logic                   sof_early,

    // MEMORY TEST
    output logic                   bist_request,
    input  logic                   bist_go,
    output logic                   bist_active,
    output logic                   bist_done,
    output logic                   bist_sel,
    output logic                   bist_we,
    output logic [10:0]            bist_addr,
    output logic                   bist_wbit,
    output logic                   fs_bist_ce,
    input  logic [2:0][38:0]       fs_bist_rdata,
    output logic                   grain_bist_ce,
    input  logic [1:0][63:0]       gauss_bist_rdata,
    input  logic [3:0][63:0]       tmpl_bist_rdata,
    output logic                   hist_bist_ce,
    input  logic [1:0][63:0]       hist_bist_rdata,
    output logic                   lane_bist_start,
    input  logic [3:0]             lane_bist_done,
    input  logic [3:0][3:0]        lane_bist_fail
);

    localparam int W = WEIGHT_BITS;

    // FABRIC RESET
    logic hrst_n;

    reset_sync u_fabric_reset (
        .clk        (hclk),
        .rst_pin_n  (hresetn),
        .rst_sync_n (hrst_n)
    );

    // FABRIC SIDE
    logic        reg_write;
    logic [13:0] reg_write_index;
    logic [13:0] reg_read_index;
    logic [31:0] reg_read_data;
    logic        command_write;
    logic [2:0]  command_state;
    logic [3:0]  event_set;
    logic        fail_capture;
    logic        core_reset_sync;
    logic        template_valid_sync;
    logic        grain_level_sync;
    logic        bist_level_sync;
    logic        settings_busy;
    logic        busy_next;
    logic        grain_carried_next;
    logic        bist_carried_next;
    logic        fabric_gauss_start;
    logic [10:0] fabric_gauss_index;
    logic        fabric_gauss_write;
    logic        fabric_gauss_idle;
    logic        fabric_gauss_done;
    logic        fabric_gauss_error;
    logic [11:0] fabric_gauss_rdata;

    logic [9:0]          reg_tile_w;
    logic [9:0]          reg_tile_h;
    logic [W+9:0]        reg_inc_x;
    logic [W+9:0]        reg_inc_y;
    logic [15:0]         reg_clip_limit;
    logic                reg_grain_apply;
    logic [9:0]          reg_luma_clip_lo;
    logic [9:0]          reg_luma_clip_hi;
    logic [9:0]          reg_chroma_clip_lo;
    logic [9:0]          reg_chroma_clip_hi;
    logic [9:0]          reg_ratio_floor;
    logic [11:0]         reg_ratio_max;
    logic [W-1:0]        reg_range_floor;
    logic [1:0]          reg_scale_shift;
    logic [15:0][W-1:0]  reg_range_weight;
    logic [16:0][7:0]    reg_scale_point;
    logic [15:0]         reg_grain_seed;
    logic [1:0]          reg_ar_lag;
    logic [1:0]          reg_ar_shift;
    logic [1:0]          reg_grain_scale_shift;
    logic [23:0][7:0]    reg_ar_coeff;

    logic [9:0]          image_tile_w;
    logic [9:0]          image_tile_h;
    logic [W+9:0]        image_inc_x;
    logic [W+9:0]        image_inc_y;
    logic [15:0]         image_clip_limit;
    logic                image_grain_apply;
    logic [9:0]          image_luma_clip_lo;
    logic [9:0]          image_luma_clip_hi;
    logic [9:0]          image_chroma_clip_lo;
    logic [9:0]          image_chroma_clip_hi;
    logic [9:0]          image_ratio_floor;
    logic [11:0]         image_ratio_max;
    logic [W-1:0]        image_range_floor;
    logic [1:0]          image_scale_shift;
    logic [15:0][W-1:0]  image_range_weight;
    logic [16:0][7:0]    image_scale_point;

    // CROSSING SIGNALS
    logic request;
    logic acknowledge;
    logic replay_wanted;
    logic carry_image;
    logic carry_grain;
    logic carry_bist;

    // CORE SIDE
    logic       core_reset;
    logic       gauss_request_seen;
    logic       gauss_outstanding;
    logic       applied;
    logic       grain_level;
    logic       bist_command;
    logic       bist_level;
    logic [26:0] bist_fail;

    ahb_slave u_ahb_slave (
        .hclk            (hclk),
        .hrst_n          (hrst_n),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .reg_write       (reg_write),
        .reg_write_index (reg_write_index),
        .reg_read_index  (reg_read_index),
        .reg_read_data   (reg_read_data),
        .settings_busy   (settings_busy),
        .core_reset_sync (core_reset_sync),
        .gauss_start     (fabric_gauss_start),
        .gauss_index     (fabric_gauss_index),
        .gauss_write     (fabric_gauss_write),
        .gauss_idle      (fabric_gauss_idle),
        .gauss_done      (fabric_gauss_done),
        .gauss_error     (fabric_gauss_error),
        .gauss_rdata     (fabric_gauss_rdata)
    );

    assign command_state = {
        bist_carried_next || bist_level_sync,
        grain_carried_next || grain_level_sync,
        busy_next
    };

    register_file #(.WEIGHT_BITS(W)) u_register_file (
        .hclk              (hclk),
        .hrst_n            (hrst_n),
        .test_mode         (test_mode),
        .write             (reg_write),
        .write_index       (reg_write_index),
        .wdata             (hwdata),
        .read_index        (reg_read_index),
        .read_data         (reg_read_data),
        .command_write     (command_write),
        .command_state     (command_state),
        .event_set         (event_set),
        .core_reset        (core_reset_sync),
        .template_valid    (template_valid_sync),
        .fail_capture      (fail_capture),
        .fail_data         (bist_fail),
        .irq               (irq),
        .tile_w            (reg_tile_w),
        .tile_h            (reg_tile_h),
        .inc_x             (reg_inc_x),
        .inc_y             (reg_inc_y),
        .clip_limit        (reg_clip_limit),
        .grain_apply       (reg_grain_apply),
        .luma_clip_lo      (reg_luma_clip_lo),
        .luma_clip_hi      (reg_luma_clip_hi),
        .chroma_clip_lo    (reg_chroma_clip_lo),
        .chroma_clip_hi    (reg_chroma_clip_hi),
        .ratio_floor       (reg_ratio_floor),
        .ratio_max         (reg_ratio_max),
        .range_floor       (reg_range_floor),
        .scale_shift       (reg_scale_shift),
        .range_weight      (reg_range_weight),
        .scale_point       (reg_scale_point),
        .grain_seed        (reg_grain_seed),
        .ar_lag            (reg_ar_lag),
        .ar_shift          (reg_ar_shift),
        .grain_scale_shift (reg_grain_scale_shift),
        .ar_coeff          (reg_ar_coeff)
    );

    settings_fabric #(.WEIGHT_BITS(W)) u_settings_fabric (
        .hclk                 (hclk),
        .hrst_n               (hrst_n),
        .test_mode            (test_mode),
        .command_write        (command_write),
        .command_bits         (hwdata[2:0]),
        .busy                 (settings_busy),
        .busy_next            (busy_next),
        .grain_carried_next   (grain_carried_next),
        .bist_carried_next    (bist_carried_next),
        .core_reset           (core_reset_sync),
        .request              (request),
        .acknowledge          (acknowledge),
        .replay_wanted        (replay_wanted),
        .carry_image          (carry_image),
        .carry_grain          (carry_grain),
        .carry_bist           (carry_bist),
        .tile_w               (reg_tile_w),
        .tile_h               (reg_tile_h),
        .inc_x                (reg_inc_x),
        .inc_y                (reg_inc_y),
        .clip_limit           (reg_clip_limit),
        .grain_apply          (reg_grain_apply),
        .luma_clip_lo         (reg_luma_clip_lo),
        .luma_clip_hi         (reg_luma_clip_hi),
        .chroma_clip_lo       (reg_chroma_clip_lo),
        .chroma_clip_hi       (reg_chroma_clip_hi),
        .ratio_floor          (reg_ratio_floor),
        .ratio_max            (reg_ratio_max),
        .range_floor          (reg_range_floor),
        .scale_shift          (reg_scale_shift),
        .range_weight         (reg_range_weight),
        .scale_point          (reg_scale_point),
        .image_tile_w         (image_tile_w),
        .image_tile_h         (image_tile_h),
        .image_inc_x          (image_inc_x),
        .image_inc_y          (image_inc_y),
        .image_clip_limit     (image_clip_limit),
        .image_grain_apply    (image_grain_apply),
        .image_luma_clip_lo   (image_luma_clip_lo),
        .image_luma_clip_hi   (image_luma_clip_hi),
        .image_chroma_clip_lo (image_chroma_clip_lo),
        .image_chroma_clip_hi (image_chroma_clip_hi),
        .image_ratio_floor    (image_ratio_floor),
        .image_ratio_max      (image_ratio_max),
        .image_range_floor    (image_range_floor),
        .image_scale_shift    (image_scale_shift),
        .image_range_weight   (image_range_weight),
        .image_scale_point    (image_scale_point)
    );

    status_crossing u_status_crossing (
        .clk                 (clk),
        .rst_n               (rst_n),
        .core_event          ({applied, gen_done, bist_done, sof_early}),
        .core_reset          (core_reset),
        .template_valid      (template_valid),
        .grain_level         (grain_level),
        .bist_level          (bist_level),
        .hclk                (hclk),
        .hrst_n              (hrst_n),
        .event_set           (event_set),
        .fail_capture        (fail_capture),
        .core_reset_sync     (core_reset_sync),
        .template_valid_sync (template_valid_sync),
        .grain_level_sync    (grain_level_sync),
        .bist_level_sync     (bist_level_sync)
    );

    gauss_crossing u_gauss_crossing (
        .hclk            (hclk),
        .hrst_n          (hrst_n),
        .start           (fabric_gauss_start),
        .index           (fabric_gauss_index),
        .write           (fabric_gauss_write),
        .wdata           (hwdata[11:0]),
        .core_reset_sync (core_reset_sync),
        .idle            (fabric_gauss_idle),
        .done            (fabric_gauss_done),
        .error           (fabric_gauss_error),
        .rdata           (fabric_gauss_rdata),
        .clk             (clk),
        .rst_n           (rst_n),
        .core_armed      (!core_reset),
        .hold_off        (bist_active),
        .request_seen    (gauss_request_seen),
        .outstanding     (gauss_outstanding),
        .gauss_req       (gauss_req),
        .gauss_write     (gauss_write),
        .gauss_index     (gauss_index),
        .gauss_wdata     (gauss_wdata),
        .gauss_ack       (gauss_ack),
        .gauss_rdata     (gauss_rdata)
    );

    settings_core #(.WEIGHT_BITS(W)) u_settings_core (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .test_mode               (test_mode),
        .request                 (request),
        .acknowledge             (acknowledge),
        .replay_wanted           (replay_wanted),
        .carry_image             (carry_image),
        .carry_grain             (carry_grain),
        .carry_bist              (carry_bist),
        .gauss_request_seen      (gauss_request_seen),
        .core_reset              (core_reset),
        .image_tile_w            (image_tile_w),
        .image_tile_h            (image_tile_h),
        .image_inc_x             (image_inc_x),
        .image_inc_y             (image_inc_y),
        .image_clip_limit        (image_clip_limit),
        .image_grain_apply       (image_grain_apply),
        .image_luma_clip_lo      (image_luma_clip_lo),
        .image_luma_clip_hi      (image_luma_clip_hi),
        .image_chroma_clip_lo    (image_chroma_clip_lo),
        .image_chroma_clip_hi    (image_chroma_clip_hi),
        .image_ratio_floor       (image_ratio_floor),
        .image_ratio_max         (image_ratio_max),
        .image_range_floor       (image_range_floor),
        .image_scale_shift       (image_scale_shift),
        .image_range_weight      (image_range_weight),
        .image_scale_point       (image_scale_point),
        .image_grain_seed        (reg_grain_seed),
        .image_ar_lag            (reg_ar_lag),
        .image_ar_shift          (reg_ar_shift),
        .image_grain_scale_shift (reg_grain_scale_shift),
        .image_ar_coeff          (reg_ar_coeff),
        .tile_w                  (tile_w),
        .tile_h                  (tile_h),
        .inc_x                   (inc_x),
        .inc_y                   (inc_y),
        .clip_limit              (clip_limit),
        .grain_apply             (grain_apply),
        .image_ready             (image_ready),
        .switch_taken            (switch_taken),
        .switch_left             (switch_left),
        .replay_load             (replay_load),
        .applied                 (applied),
        .cfg_valid               (cfg_valid),
        .cfg_addr                (cfg_addr),
        .cfg_data                (cfg_data),
        .cmd_valid               (cmd_valid),
        .cmd_seed                (cmd_seed),
        .cmd_lag                 (cmd_lag),
        .cmd_ar_shift            (cmd_ar_shift),
        .cmd_scale_shift         (cmd_scale_shift),
        .cmd_coeff               (cmd_coeff),
        .cmd_busy                (cmd_busy),
        .generating              (generating),
        .grain_level             (grain_level),
        .bist_active             (bist_active),
        .bist_command            (bist_command)
    );

    mbist_ctrl u_mbist_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
        .request          (bist_command),
        .bist_request     (bist_request),
        .bist_go          (bist_go),
        .hold_off         (gauss_outstanding),
        .active           (bist_active),
        .done             (bist_done),
        .level            (bist_level),
        .fail             (bist_fail),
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

endmodule
