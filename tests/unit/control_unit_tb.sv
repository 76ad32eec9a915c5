// Unit testbench of the control unit and the lane memory test engine.

module control_unit_tb;

    localparam int W = 10;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_pin_n = 1'b0;
    logic hresetn = 1'b0;
    logic rst_n;

    always #0.5 clk = !clk;
    always #1.013 hclk = !hclk;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_pin_n  (rst_pin_n),
        .rst_sync_n (rst_n)
    );

    // DUT
    logic        hsel = 1'b0;
    logic [15:0] haddr = '0;
    logic [1:0]  htrans = 2'd0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;

    logic [9:0]   tile_w;
    logic [9:0]   tile_h;
    logic [W+9:0] inc_x;
    logic [W+9:0] inc_y;
    logic [15:0]  clip_limit;
    logic         grain_apply;
    logic         image_ready;
    logic         switch_taken = 1'b0;
    logic         switch_left_task = 1'b0;
    logic         switch_left_bubble = 1'b0;
    logic         switch_left;
    logic         replay_load;
    logic         cfg_valid;
    logic [5:0]   cfg_addr;
    logic [11:0]  cfg_data;

    logic             cmd_valid;
    logic [15:0]      cmd_seed;
    logic [1:0]       cmd_lag;
    logic [1:0]       cmd_ar_shift;
    logic [1:0]       cmd_scale_shift;
    logic [23:0][7:0] cmd_coeff;
    logic             cmd_busy = 1'b0;
    logic             generating = 1'b0;
    logic             template_valid = 1'b0;
    logic             gen_done = 1'b0;
    logic             gauss_req;
    logic             gauss_write;
    logic [10:0]      gauss_index;
    logic [11:0]      gauss_wdata;
    logic             gauss_ack = 1'b0;
    logic [11:0]      gauss_rdata = '0;
    logic             sof_early = 1'b0;

    logic             bist_request;
    logic             bist_go = 1'b0;
    logic             bist_active;
    logic             bist_done;
    logic             bist_sel;
    logic             bist_we;
    logic [10:0]      bist_addr;
    logic             bist_wbit;
    logic             fs_bist_ce;
    logic [2:0][38:0] fs_bist_rdata;
    logic             grain_bist_ce;
    logic [1:0][63:0] gauss_bist_rdata;
    logic [3:0][63:0] tmpl_bist_rdata;
    logic             hist_bist_ce;
    logic [1:0][63:0] hist_bist_rdata;
    logic             lane_bist_start;
    logic [3:0]       lane_bist_done;
    logic [3:0][3:0]  lane_bist_fail;

    assign switch_left = switch_left_task || switch_left_bubble;

    control_unit #(.WEIGHT_BITS(W)) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .hclk             (hclk),
        .hresetn          (hresetn),
        .test_mode        (1'b0),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hreadyout),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .irq              (irq),
        .tile_w           (tile_w),
        .tile_h           (tile_h),
        .inc_x            (inc_x),
        .inc_y            (inc_y),
        .clip_limit       (clip_limit),
        .grain_apply      (grain_apply),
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
        .bist_done        (bist_done),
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

    // CHECKS
    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    // MACROS BEHIND THE TEST PORTS
    for (genvar m = 0; m < 3; m++) begin : gen_fs
        sram_2048x39 u_ram (
            .clk   (clk),
            .ce    (fs_bist_ce),
            .we    (bist_we),
            .addr  (bist_addr),
            .wdata ({39{bist_wbit}}),
            .rdata (fs_bist_rdata[m])
        );
    end

    for (genvar m = 0; m < 2; m++) begin : gen_gauss
        sram_256x64 u_ram (
            .clk   (clk),
            .ce    (grain_bist_ce),
            .we    (bist_we),
            .addr  (bist_addr[7:0]),
            .wdata ({64{bist_wbit}}),
            .rdata (gauss_bist_rdata[m])
        );
    end

    for (genvar m = 0; m < 4; m++) begin : gen_tmpl
        sram_256x64 u_ram (
            .clk   (clk),
            .ce    (grain_bist_ce),
            .we    (bist_we),
            .addr  (bist_addr[7:0]),
            .wdata ({64{bist_wbit}}),
            .rdata (tmpl_bist_rdata[m])
        );
    end

    for (genvar m = 0; m < 2; m++) begin : gen_hist
        regfile_128x64 u_ram (
            .clk          (clk),
            .read_enable  (hist_bist_ce && !bist_we),
            .read_addr    (bist_addr[6:0]),
            .read_data    (hist_bist_rdata[m]),
            .write_enable (hist_bist_ce && bist_we),
            .write_addr   (bist_addr[6:0]),
            .write_mask   ({64{1'b1}}),
            .write_data   ({64{bist_wbit}})
        );
    end

    for (genvar k = 0; k < 4; k++) begin : gen_lane
        logic             start_q;
        logic [3:0]       bank_ce;
        logic             bank_we;
        logic [7:0]       bank_addr;
        logic [33:0]      bank_wdata;
        logic [3:0][33:0] bank_rdata;

        always @(posedge clk) begin
            start_q <= lane_bist_start;
        end

        lane_bist u_engine (
            .clk        (clk),
            .rst_n      (rst_n),
            .start      (start_q),
            .active     (),
            .done       (lane_bist_done[k]),
            .fail       (lane_bist_fail[k]),
            .bank_ce    (bank_ce),
            .bank_we    (bank_we),
            .bank_addr  (bank_addr),
            .bank_wdata (bank_wdata),
            .bank_rdata (bank_rdata)
        );

        for (genvar b = 0; b < 4; b++) begin : gen_bank
            sram_256x34 u_ram (
                .clk   (clk),
                .ce    (bank_ce[b]),
                .we    (bank_we),
                .addr  (bank_addr),
                .wdata (bank_wdata),
                .rdata (bank_rdata[b])
            );
        end
    end

    // AHB MASTER
    // Pipelined: the next address phase is presented while the current data phase runs.
    typedef struct {
        logic        write;
        logic [15:0] address;
        logic [2:0]  size;
        logic [31:0] data;
        int          id;
    } transfer_t;

    transfer_t   queue[$];
    int          enqueued = 0;
    int          completed = 0;
    logic [31:0] result_data[int];
    logic        result_error[int];
    int          result_waits[int];
    bit          master_hold = 1'b1;
    bit          release_fabric = 1'b0;
    bit          address_valid = 1'b0;
    transfer_t   address_transfer;
    bit          data_valid = 1'b0;
    transfer_t   data_transfer;
    int          data_waits = 0;
    int          error_first_low = 0;

    always @(posedge hclk) begin
        if (release_fabric) begin
            hresetn        <= 1'b1;
            release_fabric = 1'b0;
            master_hold    = 1'b0;
        end
        if (hreadyout) begin
            if (data_valid) begin
                result_data[data_transfer.id]  = hrdata;
                result_error[data_transfer.id] = hresp;
                result_waits[data_transfer.id] = data_waits;
                completed++;
            end
            data_valid    = address_valid;
            data_transfer = address_transfer;
            data_waits    = 0;
            if (address_valid) begin
                hwdata <= address_transfer.data;
            end
            if (queue.size() > 0 && !master_hold) begin
                address_transfer = queue.pop_front();
                address_valid    = 1'b1;
                hsel   <= 1'b1;
                htrans <= 2'd2;
                haddr  <= address_transfer.address;
                hwrite <= address_transfer.write;
                hsize  <= address_transfer.size;
            end else begin
                address_valid = 1'b0;
                hsel   <= 1'b0;
                htrans <= 2'd0;
            end
        end else if (data_valid) begin
            data_waits++;
            // The first cycle of an ERROR response has hreadyout low.
            if (hresp) begin
                error_first_low++;
            end
        end
    end

    function automatic int push(input logic write, input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size = 3'd2);
        transfer_t item;
        item.write   = write;
        item.address = address;
        item.size    = size;
        item.data    = data;
        item.id      = enqueued;
        enqueued++;
        queue.push_back(item);
        return item.id;
    endfunction

    task automatic wait_for(input int id);
        wait (completed > id);
    endtask

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
        int id;
        id = push(1'b1, address, data);
        wait_for(id);
        check(result_error[id] == expect_error, $sformatf("write 0x%04h response %0d", address, result_error[id]));
    endtask

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
        int id;
        id = push(1'b0, address, 32'd0);
        wait_for(id);
        data = result_data[id];
        check(result_error[id] == expect_error, $sformatf("read 0x%04h response %0d", address, result_error[id]));
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        ahb_read(address, data);
        check(data === expected, $sformatf("%s: read 0x%04h = 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    // REGISTER MODEL
    typedef struct {
        logic [15:0] address;
        logic [31:0] mask;
        logic [31:0] reset_value;
    } register_t;

    register_t   registers[$];
    logic [31:0] model[logic [15:0]];

    function automatic void add_register(input logic [15:0] address, input logic [31:0] mask,
                                         input logic [31:0] reset_value);
        register_t entry;
        entry.address     = address;
        entry.mask        = mask;
        entry.reset_value = reset_value;
        registers.push_back(entry);
    endfunction

    function automatic void build_register_list();
        add_register(16'h000C, 32'h0000_000F, 32'h0);
        add_register(16'h0040, 32'h03FF_03FF, {16'd480, 16'd480});
        add_register(16'h0044, 32'h000F_FFFF, 32'd2185);
        add_register(16'h0048, 32'h000F_FFFF, 32'd2185);
        add_register(16'h004C, 32'h0000_FFFF, 32'h0000_FFFF);
        add_register(16'h0050, 32'h0000_0001, 32'h0);
        add_register(16'h0054, 32'h03FF_03FF, {16'd1023, 16'd0});
        add_register(16'h0058, 32'h03FF_03FF, {16'd1023, 16'd0});
        add_register(16'h005C, 32'h0FFF_03FF, {16'h0400, 16'd16});
        add_register(16'h0060, 32'h0000_03FF, 32'd1);
        add_register(16'h0064, 32'h0000_0003, 32'd0);
        for (int i = 0; i < 16; i++) begin
            add_register(16'h0080 + 16'(4 * i), 32'h0000_03FF, 32'h3FF);
        end
        for (int i = 0; i < 17; i++) begin
            add_register(16'h00C0 + 16'(4 * i), 32'h0000_00FF, 32'd0);
        end
        add_register(16'h0140, 32'h0000_FFFF, 32'd0);
        add_register(16'h0144, 32'h0000_0333, 32'd0);
        for (int i = 0; i < 24; i++) begin
            add_register(16'h0180 + 16'(4 * i), 32'h0000_00FF, 32'd0);
        end
    endfunction

    function automatic void model_reset();
        foreach (registers[i]) begin
            model[registers[i].address] = registers[i].reset_value;
        end
    endfunction

    task automatic write_model(input logic [15:0] address, input logic [31:0] data);
        foreach (registers[i]) begin
            if (registers[i].address == address) begin
                model[address] = data & registers[i].mask;
            end
        end
        ahb_write(address, data);
    endtask

    // Lane entry i as the model's registers give it.
    function automatic logic [11:0] model_entry(input int i);
        if (i < 16) begin
            return model[16'h0080 + 16'(4 * i)][11:0];
        end
        if (i == 16) begin
            return model[16'h0060][11:0];
        end
        if (i < 34) begin
            return model[16'h00C0 + 16'(4 * (i - 17))][11:0];
        end
        case (i)
            34: return model[16'h0064][11:0];
            35: return model[16'h0054][11:0];
            36: return 12'(model[16'h0054][25:16]);
            37: return model[16'h0058][11:0];
            38: return 12'(model[16'h0058][25:16]);
            39: return model[16'h005C][11:0] & 12'h3FF;
            default: return model[16'h005C][27:16];
        endcase
    endfunction

    // CORE-SIDE NEIGHBOURS
    // Lane pending copy as the broadcast leaves it.
    logic [11:0] lane_entry[41];
    int          cfg_count = 0;
    int          cfg_during_switch = 0;
    bit          switch_flying = 1'b0;

    always @(posedge clk) begin
        if (cfg_valid) begin
            if (cfg_addr < 6'd41) begin
                lane_entry[cfg_addr] = cfg_data;
            end
            cfg_count++;
            if (switch_flying) begin
                cfg_during_switch++;
            end
        end
    end

    // The lanes are never written while the core offers the image as ready.
    int broadcast_while_ready = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && image_ready && cfg_valid) begin
            broadcast_while_ready++;
        end
    end

    task automatic check_image(input string what);
        check(clip_limit == model[16'h004C][15:0], $sformatf("%s: clip limit 0x%04h", what, clip_limit));
        check({tile_h, tile_w} == {model[16'h0040][25:16], model[16'h0040][9:0]}, $sformatf("%s: tile size", what));
        check(inc_x == model[16'h0044][W+9:0] && inc_y == model[16'h0048][W+9:0], $sformatf("%s: increments", what));
        check(grain_apply == model[16'h0050][0], $sformatf("%s: grain apply", what));
        for (int i = 0; i < 41; i++) begin
            check(lane_entry[i] === model_entry(i),
                  $sformatf("%s: lane entry %0d = 0x%03h, expected 0x%03h", what, i, lane_entry[i], model_entry(i)));
        end
    endtask

    // Switch: the sof beat is taken, then leaves the lanes some cycles later.
    task automatic apply_switch(input int flight = 20);
        wait (image_ready);
        @(negedge clk);
        switch_taken  = 1'b1;
        switch_flying = 1'b1;
        @(negedge clk);
        switch_taken = 1'b0;
        repeat (flight) @(negedge clk);
        switch_left_task = 1'b1;
        switch_flying    = 1'b0;
        @(negedge clk);
        switch_left_task = 1'b0;
    endtask

    // The switch bubble after a replay.
    int replay_count = 0;
    int bubble_countdown = -1;

    always @(posedge clk) begin
        switch_left_bubble <= 1'b0;
        if (rst_n !== 1'b1) begin
            bubble_countdown = -1;
        end else if (replay_load) begin
            replay_count++;
            bubble_countdown = 20;
        end else if (bubble_countdown > 0) begin
            bubble_countdown--;
        end else if (bubble_countdown == 0) begin
            switch_left_bubble <= 1'b1;
            bubble_countdown = -1;
        end
    end

    // Gaussian table with a generator that answers after gauss_delay cycles.
    logic [11:0] gauss_table[2048];
    int          gauss_delay = 2;
    int          gauss_countdown = -1;
    logic [10:0] gauss_index_q;
    logic        gauss_write_q;
    logic [11:0] gauss_wdata_q;
    int          gauss_during_bist = 0;
    int          gauss_requests = 0;

    always @(posedge clk) begin
        gauss_ack <= 1'b0;
        if (rst_n !== 1'b1) begin
            gauss_countdown = -1;
            gauss_requests  = 0;
        end else if (gauss_req) begin
            gauss_requests++;
            gauss_index_q   = gauss_index;
            gauss_write_q   = gauss_write;
            gauss_wdata_q   = gauss_wdata;
            gauss_countdown = gauss_delay;
            if (bist_active) begin
                gauss_during_bist++;
            end
        end else if (gauss_countdown > 0) begin
            gauss_countdown--;
        end
        if (gauss_countdown == 0) begin
            gauss_ack   <= 1'b1;
            gauss_rdata <= gauss_table[gauss_index_q];
            if (gauss_write_q) begin
                gauss_table[gauss_index_q] = gauss_wdata_q;
            end
            gauss_countdown = -1;
        end
    end

    // Grain generator: takes a command only while not generating, is busy from then on, generates
    // for 30 cycles and reports done. It can drop commands as the generator's invalidate does.
    // The model keeps its own copy of generating, which is what the DUT saw in the last cycle.
    int               cmd_count = 0;
    int               cmd_while_generating = 0;
    int               commands_to_drop = 0;
    int               grain_countdown = -1;
    bit               model_generating = 1'b0;
    logic [15:0]      last_seed;
    logic [23:0][7:0] last_coeff;
    logic [5:0]       last_param;

    always @(posedge clk) begin
        gen_done <= 1'b0;
        if (rst_n !== 1'b1) begin
            grain_countdown  = -1;
            model_generating = 1'b0;
            cmd_busy       <= 1'b0;
            template_valid <= 1'b0;
        end else begin
            if (cmd_valid && model_generating) begin
                cmd_while_generating++;
            end
            if (cmd_valid && !model_generating && commands_to_drop > 0) begin
                commands_to_drop--;
            end else if (cmd_valid && !model_generating) begin
                cmd_count++;
                last_seed  = cmd_seed;
                last_coeff = cmd_coeff;
                last_param = {cmd_scale_shift, cmd_ar_shift, cmd_lag};
                grain_countdown = 35;
                cmd_busy <= 1'b1;
            end else if (grain_countdown > 0) begin
                grain_countdown--;
                model_generating = grain_countdown <= 30 && grain_countdown > 0;
            end else if (grain_countdown == 0) begin
                grain_countdown = -1;
                cmd_busy       <= 1'b0;
                gen_done       <= 1'b1;
                template_valid <= 1'b1;
            end
        end
        generating <= model_generating;
    end

    // The sequencer starts a requested memory test a few cycles later.
    int bist_countdown = -1;

    always @(posedge clk) begin
        bist_go <= 1'b0;
        if (rst_n !== 1'b1) begin
            bist_countdown = -1;
        end else if (bist_request && bist_countdown < 0) begin
            bist_countdown = 4;
        end else if (bist_countdown > 0) begin
            bist_countdown--;
        end else if (bist_countdown == 0) begin
            bist_go <= 1'b1;
            bist_countdown = -1;
        end
    end

    // HELPERS
    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic wait_status_bit(input int bit_index, input logic value, input string what);
        logic [31:0] data;
        int tries;
        tries = 0;
        do begin
            ahb_read(16'h0008, data);
            tries++;
            if (data[bit_index] !== value) begin
                hclk_cycles(20);
            end
        end while (data[bit_index] !== value && tries < 20000);
        check(data[bit_index] === value, $sformatf("%s: STATUS[%0d] never became %0d", what, bit_index, value));
    endtask

    // Both resets low, then released; the core leaves reset after the fabric.
    task automatic reset_both();
        master_hold = 1'b1;
        rst_pin_n   = 1'b0;
        hresetn     = 1'b0;
        hclk_cycles(8);
        hresetn     = 1'b1;
        master_hold = 1'b0;
        hclk_cycles(4);
        rst_pin_n = 1'b1;
        model_reset();
    endtask

    // Commit the model's image and check what the core and the lanes received.
    task automatic commit_and_apply(input string what);
        int commit;
        int first_idle;
        int reads[20];
        cfg_count = 0;
        commit = push(1'b1, 16'h0004, 32'h1);
        for (int i = 0; i < 20; i++) begin
            reads[i] = push(1'b0, 16'h0004, 32'd0);
        end
        wait_for(reads[19]);
        check(!result_error[commit] && result_waits[commit] == 0, $sformatf("%s: COMMAND write", what));
        first_idle = -1;
        for (int i = 19; i >= 0; i--) begin
            if (result_data[reads[i]][0] == 1'b0) begin
                first_idle = i;
            end else begin
                break;
            end
        end
        check(result_data[reads[0]][0] == 1'b1, $sformatf("%s: COMMAND[0] low right after the commit", what));
        check(first_idle >= 6 && first_idle <= 12,
              $sformatf("%s: transfer took %0d hclk cycles", what, first_idle));
        $display("FIGURE transfer_hclk_cycles %0d", first_idle);
        apply_switch();
        check(cfg_count == 41, $sformatf("%s: %0d configuration entries", what, cfg_count));
        check_image(what);
        wait_status_bit(3, 1'b1, what);
    endtask

    task automatic run_bist(input string what, input logic [26:0] expected_fail, input bit with_access = 1'b0);
        logic [31:0] data;
        int          id;
        int          grain_commands;
        ahb_write(16'h0008, 32'hF);
        ahb_write(16'h0004, 32'h4);
        ahb_read(16'h0004, data);
        check(data[2] == 1'b1, $sformatf("%s: COMMAND[2] low after the request", what));
        // A Gaussian access during the test waits for its end, and a grain command is dropped.
        if (with_access) begin
            #2us;
            check(bist_active == 1'b1, $sformatf("%s: memory test not running", what));
            grain_commands = cmd_count;
            ahb_write(16'h0004, 32'h2);
            gauss_during_bist = 0;
            id = push(1'b0, 16'h2000, 32'd0);
            wait_for(id);
            check(result_error[id] == 1'b0 && result_waits[id] > 1000,
                  $sformatf("%s: Gaussian access during MBIST waited %0d", what, result_waits[id]));
            check(gauss_during_bist == 0, $sformatf("%s: Gaussian access reached the generator", what));
            check(cmd_count == grain_commands, $sformatf("%s: grain command offered during MBIST", what));
        end
        wait_status_bit(1, 1'b1, what);
        expect_read(16'h0010, 32'(expected_fail), what);
        ahb_read(16'h0008, data);
        check(data[9] == |expected_fail, $sformatf("%s: BIST_FAIL_ANY %0d", what, data[9]));
        ahb_read(16'h0004, data);
        check(data[2:1] == 2'b00, $sformatf("%s: COMMAND[2:1] 0x%0h after the test", what, data[2:1]));
    endtask

    task automatic set_fault(input string suffix, input int address, input int bit_index, input bit value);
        sram_fault_pkg::owner[0]       = "";
        sram_fault_pkg::tail[0]        = suffix;
        sram_fault_pkg::address[0]     = address;
        sram_fault_pkg::bit_index[0]   = bit_index;
        sram_fault_pkg::stuck_value[0] = value;
        sram_fault_pkg::count          = 1;
        sram_fault_pkg::enable         = 1'b1;
    endtask

    // No control output is unknown once both resets have acted.
    bit outputs_known = 1'b0;
    int unknown_count = 0;

    always @(posedge clk) begin
        if (outputs_known && $isunknown({image_ready, replay_load, cfg_valid, cmd_valid, gauss_req, bist_request,
                                         bist_active, bist_done, bist_sel, fs_bist_ce, grain_bist_ce,
                                         hist_bist_ce, lane_bist_start})) begin
            unknown_count++;
        end
    end

    always @(posedge hclk) begin
        if (outputs_known && $isunknown({hreadyout, hresp, irq})) begin
            unknown_count++;
        end
    end

    logic [15:0] unmapped[10] = '{16'h0014, 16'h003C, 16'h0068, 16'h007C, 16'h0104, 16'h0148, 16'h01E0,
                                  16'h1FFC, 16'h4000, 16'hFFFC};

    // WATCHDOG
    initial begin
        #3ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // TESTS
    initial begin
        logic [31:0] data;
        int          id;
        int          ids[8];
        int          waits;
        int          min_waits;

        build_register_list();
        reset_both();
        outputs_known = 1'b1;
        wait (replay_count == 1);
        hclk_cycles(40);
        check_image("power-up replay");

        // Reset values, then every register written and read back.
        expect_read(16'h0000, 32'h544D_0100, "ID");
        expect_read(16'h0004, 32'h0, "COMMAND after reset");
        expect_read(16'h0008, 32'h0, "STATUS after reset");
        expect_read(16'h0010, 32'h0, "BIST_FAIL after reset");
        foreach (registers[i]) begin
            expect_read(registers[i].address, registers[i].reset_value, "reset value");
        end
        check(clip_limit == 16'hFFFF && inc_x == 20'd2185, "replayed reset image at the core");
        foreach (registers[i]) begin
            write_model(registers[i].address, $urandom);
        end
        foreach (registers[i]) begin
            expect_read(registers[i].address, model[registers[i].address], "read back");
        end

        // Unmapped addresses read 0 and ignore writes; read-only registers ignore writes.
        foreach (unmapped[i]) begin
            ahb_write(unmapped[i], 32'hFFFF_FFFF);
            expect_read(unmapped[i], 32'h0, "unmapped");
        end
        ahb_write(16'h0000, 32'h0);
        ahb_write(16'h0010, 32'hFFFF_FFFF);
        expect_read(16'h0000, 32'h544D_0100, "ID after write");
        expect_read(16'h0010, 32'h0, "BIST_FAIL after write");
        foreach (registers[i]) begin
            expect_read(registers[i].address, model[registers[i].address], "after unmapped writes");
        end

        // Back-to-back write and read of one register: the read sees the write.
        model[16'h004C] = 32'h0000_5A5A;
        ids[0] = push(1'b1, 16'h004C, 32'hFFFF_5A5A);
        ids[1] = push(1'b0, 16'h004C, 32'd0);
        ids[2] = push(1'b1, 16'h000C, 32'h0000_0005);
        ids[3] = push(1'b0, 16'h000C, 32'd0);
        wait_for(ids[3]);
        check(result_data[ids[1]] == 32'h0000_5A5A, "read right behind a write");
        check(result_data[ids[3]] == 32'h0000_0005, "IRQ_ENABLE read right behind a write");
        check(result_waits[ids[0]] == 0 && result_waits[ids[1]] == 0, "register accesses without wait states");
        ahb_write(16'h000C, 32'h0);
        model[16'h000C] = 32'h0;

        // ERROR for sizes other than a word and for unaligned addresses; nothing changes.
        error_first_low = 0;
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                id = push(1'b1, 16'h004C, 32'h1111, 3'(size));
                wait_for(id);
                check(result_error[id] && result_waits[id] == 1, $sformatf("write of size %0d", size));
                id = push(1'b0, 16'h0000, 32'h0, 3'(size));
                wait_for(id);
                check(result_error[id] && result_waits[id] == 1, $sformatf("read of size %0d", size));
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            id = push(1'b1, 16'h004C + 16'(offset), 32'h2222);
            wait_for(id);
            check(result_error[id] && result_waits[id] == 1, $sformatf("unaligned write +%0d", offset));
            id = push(1'b1, 16'h2000 + 16'(offset), 32'h2222);
            wait_for(id);
            check(result_error[id] && result_waits[id] == 1, $sformatf("unaligned table write +%0d", offset));
        end
        check(error_first_low == 20, $sformatf("%0d first ERROR cycles seen", error_first_low));
        expect_read(16'h004C, model[16'h004C], "after ERROR writes");

        // SOF_EARLY and its interrupt.
        ahb_write(16'h000C, 32'h1);
        check(irq == 1'b0, "irq with no event");
        @(negedge clk);
        sof_early = 1'b1;
        @(negedge clk);
        sof_early = 1'b0;
        wait_status_bit(0, 1'b1, "SOF_EARLY");
        hclk_cycles(1);
        check(irq == 1'b1, "irq with SOF_EARLY enabled");
        ahb_write(16'h000C, 32'h0);
        hclk_cycles(1);
        check(irq == 1'b0, "irq with SOF_EARLY disabled");
        ahb_write(16'h0008, 32'h1);
        expect_read(16'h0008, 32'h0, "STATUS after clearing SOF_EARLY");

        // Commit, broadcast, switch and APPLIED with its interrupt.
        ahb_write(16'h000C, 32'h8);
        commit_and_apply("commit");
        check(irq == 1'b1, "irq with APPLIED enabled");
        ahb_write(16'h0008, 32'h8);
        expect_read(16'h0008, 32'h0, "STATUS after clearing APPLIED");
        hclk_cycles(2);
        check(irq == 1'b0, "irq after clearing APPLIED");

        // Settings writes and a second commit wait behind a transfer; the last image is applied.
        ids[0] = push(1'b1, 16'h0004, 32'h1);
        ids[1] = push(1'b1, 16'h004C, 32'h0000_1357);
        ids[2] = push(1'b0, 16'h004C, 32'd0);
        ids[3] = push(1'b1, 16'h0004, 32'h1);
        ids[4] = push(1'b1, 16'h0094, 32'h0000_0099);
        ids[5] = push(1'b0, 16'h0004, 32'd0);
        wait_for(ids[5]);
        check(result_waits[ids[1]] >= 5, $sformatf("settings write waited %0d cycles", result_waits[ids[1]]));
        check(result_data[ids[2]] == 32'h0000_1357, "settings write after the wait");
        check(result_waits[ids[4]] >= 5, $sformatf("write behind the second commit waited %0d cycles",
                                                   result_waits[ids[4]]));
        check(result_data[ids[5]][0] == 1'b0, "COMMAND[0] after the second transfer");
        model[16'h004C] = 32'h0000_1357;
        wait (image_ready);
        apply_switch();
        check_image("two transfers in one frame");
        model[16'h0094] = 32'h0000_0099;

        // A transfer while a switch beat is in the lanes is broadcast only after it has left.
        write_model(16'h0080, 32'h0000_0123);
        ahb_write(16'h0004, 32'h1);
        wait (image_ready);
        cfg_during_switch = 0;
        fork
            apply_switch(100);
        join_none
        wait (switch_flying);
        write_model(16'h0084, 32'h0000_0234);
        ahb_write(16'h0004, 32'h1);
        wait (!switch_flying);
        check(cfg_during_switch == 0, $sformatf("%0d entries broadcast under a switch", cfg_during_switch));
        apply_switch();
        check_image("transfer under a switch");

        // A second commit at every offset across the broadcast of the first: the last image is applied.
        // Each offset is repeated at four phases of hclk against clk.
        for (int trial = 0; trial < 96; trial++) begin
            int offset;
            offset = trial / 4;
            #(0.25ns * (trial % 4));
            write_model(16'h0098, 32'(offset));
            ahb_write(16'h0004, 32'h1);
            hclk_cycles(offset);
            write_model(16'h0098, 32'(offset + 100));
            ahb_write(16'h0004, 32'h1);
            ahb_read(16'h0004, data);
            while (data[0]) begin
                ahb_read(16'h0004, data);
            end
            apply_switch();
            check_image($sformatf("second commit %0d cycles after the first", offset));
        end
        check(broadcast_while_ready == 0, $sformatf("%0d entries broadcast while ready", broadcast_while_ready));

        // Grain command carried with a transfer. The generator drops the first two offers.
        write_model(16'h0140, 32'h0000_BEEF);
        write_model(16'h0144, 32'h0000_0321);
        for (int i = 0; i < 24; i++) begin
            write_model(16'h0180 + 16'(4 * i), 32'(8'(i * 37 + 5)));
        end
        commands_to_drop = 2;
        ahb_write(16'h0004, 32'h2);
        ahb_read(16'h0004, data);
        check(data[1] == 1'b1, "COMMAND[1] right after a grain command");
        wait_status_bit(2, 1'b1, "grain done");
        check(cmd_count == 1 && last_seed == 16'hBEEF && last_param == 6'b11_10_01, "grain command parameters");
        check(commands_to_drop == 0, "dropped grain command offered again");
        for (int i = 0; i < 24; i++) begin
            check(last_coeff[i] == 8'(i * 37 + 5), $sformatf("grain coefficient %0d", i));
        end
        expect_read(16'h0004, 32'h0, "COMMAND after the generation");
        wait_status_bit(10, 1'b1, "template valid");
        apply_switch();

        // A grain command while a generation runs waits for its end.
        ahb_write(16'h0008, 32'h4);
        ahb_write(16'h0004, 32'h2);
        while (!generating) begin
            @(posedge clk);
        end
        write_model(16'h0140, 32'h0000_1234);
        ahb_write(16'h0004, 32'h2);
        ahb_read(16'h0004, data);
        check(data[1] == 1'b1 && cmd_count == 2, "second grain command waits behind a generation");
        while (cmd_count != 3) begin
            @(posedge clk);
        end
        check(last_seed == 16'h1234, "second grain command parameters");
        wait_status_bit(1 + 1, 1'b1, "second generation");
        check(cmd_while_generating == 0, $sformatf("%0d grain commands offered while generating",
                                                   cmd_while_generating));
        apply_switch();

        // Gaussian table writes and reads through the core.
        for (int i = 0; i < 8; i++) begin
            ahb_write(16'h2000 + 16'(4 * (i * 257)), ((i * 611 + 9) & 32'hFFF) | 32'hFFFF_F000);
        end
        // One read at a time, each with a generator that answers a little later. With an answer in the
        // next cycle the access can end after 7 hclk cycles.
        waits = 0;
        min_waits = 100;
        for (int i = 0; i < 8; i++) begin
            gauss_delay = i % 4;
            id = push(1'b0, 16'h2000 + 16'(4 * (i * 257)), 32'd0);
            wait_for(id);
            check(result_data[id] == ((i * 611 + 9) & 32'hFFF), $sformatf("Gaussian entry %0d", i * 257));
            check(result_waits[id] >= 6 && result_waits[id] <= 13,
                  $sformatf("Gaussian read took %0d hclk cycles", result_waits[id] + 1));
            waits = result_waits[id] > waits ? result_waits[id] : waits;
            min_waits = result_waits[id] < min_waits ? result_waits[id] : min_waits;
        end
        gauss_delay = 2;
        $display("FIGURE gauss_access_hclk_cycles %0d to %0d", min_waits + 1, waits + 1);

        // Back-to-back reads: each waits for the previous handshake to return.
        for (int i = 0; i < 8; i++) begin
            ids[i] = push(1'b0, 16'h2000 + 16'(4 * (i * 257)), 32'd0);
        end
        wait_for(ids[7]);
        for (int i = 0; i < 8; i++) begin
            check(result_data[ids[i]] == ((i * 611 + 9) & 32'hFFF), $sformatf("back-to-back Gaussian read %0d", i));
            check(result_waits[ids[i]] <= 13, $sformatf("back-to-back Gaussian read took %0d hclk cycles",
                                                        result_waits[ids[i]] + 1));
        end

        // A core reset of one cycle at every offset across the start of a table write. A write that
        // ends with ERROR must never reach the generator behind the reset.
        for (int offset = 0; offset < 24; offset++) begin
            wait_status_bit(8, 1'b0, "core out of reset");
            gauss_delay = 300;
            gauss_table[16] = 12'h000;
            id = push(1'b1, 16'h2040, 32'h0000_0ABC);
            wait (data_valid && data_transfer.id == id);
            repeat (offset + 1) @(negedge clk);
            replay_count   = 0;
            rst_pin_n      = 1'b0;
            @(negedge clk);
            rst_pin_n = 1'b1;
            wait_for(id);
            repeat (500) @(negedge clk);
            if (result_error[id]) begin
                check(gauss_requests == 0 && gauss_table[16] == 12'h000,
                      $sformatf("table write performed after its ERROR, offset %0d", offset));
            end else begin
                check(gauss_table[16] == 12'hABC, $sformatf("table write lost, offset %0d", offset));
            end
            wait (replay_count > 0);
        end
        gauss_delay = 2;

        // The core enters reset while an access waits: ERROR. An event toggle is left set first, so the
        // reset clears it, and that edge must not show as an event.
        @(negedge clk);
        sof_early = 1'b1;
        @(negedge clk);
        sof_early = 1'b0;
        wait_status_bit(0, 1'b1, "SOF_EARLY before a core reset");
        ahb_write(16'h0008, 32'hF);
        gauss_delay = 400;
        id = push(1'b0, 16'h2010, 32'd0);
        #200ns;
        rst_pin_n = 1'b0;
        wait_for(id);
        check(result_error[id] == 1'b1, "Gaussian access when the core enters reset");
        gauss_delay = 2;

        // Transfer while the core is in reset: it ends at once and is replayed.
        wait_status_bit(8, 1'b1, "core reset");
        ahb_write(16'h2020, 32'h5, 1'b1);
        write_model(16'h004C, 32'h0000_2468);
        write_model(16'h0088, 32'h0000_0155);
        ids[0] = push(1'b1, 16'h0004, 32'h1);
        ids[1] = push(1'b0, 16'h0004, 32'd0);
        ids[2] = push(1'b0, 16'h0004, 32'd0);
        wait_for(ids[2]);
        check(result_data[ids[2]][0] == 1'b0 && result_waits[ids[0]] == 0, "transfer with the core in reset");
        // A later write without a commit is not part of the replay.
        ahb_write(16'h004C, 32'h0000_9999);
        cfg_count = 0;
        replay_count = 0;
        rst_pin_n = 1'b1;
        wait (replay_count == 1);
        check(!image_ready, "image ready after a replay");
        check(cfg_count == 41, $sformatf("replay broadcast %0d entries", cfg_count));
        check_image("replay");
        wait_status_bit(8, 1'b0, "core out of reset");
        hclk_cycles(60);
        ahb_read(16'h0008, data);
        check(data[3:0] == 4'h0, $sformatf("STATUS events after a core reset 0x%0h", data[3:0]));
        model[16'h004C] = 32'h0000_9999;

        // Fabric reset alone: registers return to reset values, the core keeps its image.
        master_hold = 1'b1;
        hclk_cycles(2);
        hresetn = 1'b0;
        hclk_cycles(6);
        check(hreadyout == 1'b1 && irq == 1'b0, "hreadyout and irq in fabric reset");
        check(clip_limit == 16'h2468, "core image kept in a fabric reset");

        // Release with transfers presented in the first cycle after hresetn rises.
        ids[0] = push(1'b1, 16'h004C, 32'h0000_7777);
        ids[1] = push(1'b0, 16'h004C, 32'd0);
        ids[2] = push(1'b0, 16'h0000, 32'd0);
        @(negedge hclk);
        release_fabric = 1'b1;
        wait_for(ids[2]);
        check(result_error[ids[0]] == 1'b0 && result_waits[ids[0]] >= 2,
              $sformatf("first write after hresetn: %0d wait cycles", result_waits[ids[0]]));
        check(result_data[ids[1]] == 32'h0000_7777, "first write after hresetn performed");
        check(result_data[ids[2]] == 32'h544D_0100, "read behind the first write");
        model_reset();
        model[16'h004C] = 32'h0000_7777;
        foreach (registers[i]) begin
            expect_read(registers[i].address, model[registers[i].address], "after fabric reset");
        end

        // A core reset now replays the reset values: the fabric reset reloaded the committed image.
        model_reset();
        replay_count = 0;
        rst_pin_n = 1'b0;
        hclk_cycles(8);
        rst_pin_n = 1'b1;
        wait (replay_count == 1);
        check_image("replay after a fabric reset");
        model[16'h004C] = 32'h0000_7777;

        // Memory test, without and with a stuck-at fault.
        wait_status_bit(8, 1'b0, "core out of reset");
        run_bist("clean", 27'd0, 1'b1);

        set_fault("gen_fs[1].u_ram.u_macro", 1234, 17, 1'b1);
        run_bist("frame store 1 stuck at 1", 27'h0000002);
        set_fault("gen_hist[1].u_ram.u_macro", 5, 63, 1'b0);
        run_bist("histogram bank 1 stuck at 0", 27'h0000010);
        set_fault("gen_tmpl[3].u_ram.u_macro", 255, 0, 1'b1);
        run_bist("template 3 stuck at 1", 27'h0000400);
        set_fault("gen_lane[2].gen_bank[1].u_ram.u_macro", 0, 33, 1'b0);
        run_bist("lane 2 bank 1 stuck at 0", 27'(1 << (11 + 8 + 1)));
        sram_fault_pkg::enable = 1'b0;

        check(unknown_count == 0, $sformatf("%0d cycles with an unknown control output", unknown_count));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
