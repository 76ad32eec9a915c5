// Grain unit: Gaussian table, grain template, template generator and their access ports.
module grain_unit (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             advance,          // spine enable, counted for the fetch drain

    input  logic             cmd_valid,
    input  logic [15:0]      cmd_seed,
    input  logic [1:0]       cmd_lag,
    input  logic [1:0]       cmd_ar_shift,
    input  logic [1:0]       cmd_scale_shift,
    input  logic [23:0][7:0] cmd_coeff,
    output logic             cmd_busy,

    input  logic             frame_end,
    input  logic             frame_idle,
    output logic             generating,
    output logic             template_valid,
    output logic [15:0]      template_seed,
    output logic             gen_done,
    input  logic             invalidate,

    input  logic             gauss_req,
    input  logic             gauss_write,
    input  logic [10:0]      gauss_index,
    input  logic [11:0]      gauss_wdata,
    output logic             gauss_ack,
    output logic [11:0]      gauss_rdata,

    input  logic             fetch_ce,
    input  logic [9:0]       fetch_word,
    output logic [1:0][63:0] fetch_data,

    input  logic             bist_sel,
    input  logic             bist_ce,
    input  logic             bist_we,
    input  logic [7:0]       bist_addr,
    input  logic             bist_wbit,
    output logic [1:0][63:0] gauss_bist_rdata,
    output logic [3:0][63:0] tmpl_bist_rdata
);

    logic             running;
    logic             gauss_pause;
    logic [1:0]       gen_gauss_ce;
    logic [7:0]       gen_gauss_addr;
    logic [3:0]       gen_tmpl_ce;
    logic [3:0]       gen_tmpl_we;
    logic [3:0][7:0]  gen_tmpl_addr;
    logic [63:0]      gen_tmpl_wdata;
    logic [3:0][59:0] tmpl_samples;

    logic        access_clk;
    logic        access_pending;
    logic        access_data;
    logic        access_write;
    logic [10:0] access_index;
    logic [11:0] access_value;
    logic        access_read_cycle;
    logic        access_write_cycle;
    logic [63:0] access_word;
    logic [63:0] merged_word;

    logic [1:0]       table_ce;
    logic [1:0]       table_we;
    logic [1:0][7:0]  table_addr;
    logic [63:0]      table_wdata;
    logic [1:0][63:0] table_rdata;

    logic [3:0]       fetch_hit;
    logic [7:0]       fetch_next_addr;
    logic [1:0]       fetch_first;
    logic [3:0]       tmpl_ce;
    logic [3:0]       tmpl_we;
    logic [3:0][7:0]  tmpl_addr;
    logic [63:0]      tmpl_wdata;
    logic [3:0][63:0] tmpl_rdata;

    // GENERATOR
    grain_generator u_generator (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .cmd_valid       (cmd_valid),
        .cmd_seed        (cmd_seed),
        .cmd_lag         (cmd_lag),
        .cmd_ar_shift    (cmd_ar_shift),
        .cmd_scale_shift (cmd_scale_shift),
        .cmd_coeff       (cmd_coeff),
        .cmd_busy        (cmd_busy),
        .frame_end       (frame_end),
        .frame_idle      (frame_idle),
        .advance         (advance),
        .invalidate      (invalidate),
        .bist_sel        (bist_sel),
        .generating      (generating),
        .running         (running),
        .gen_done        (gen_done),
        .template_valid  (template_valid),
        .template_seed   (template_seed),
        .gauss_pause     (gauss_pause),
        .gauss_ce        (gen_gauss_ce),
        .gauss_addr      (gen_gauss_addr),
        .gauss_rdata     (table_rdata),
        .tmpl_ce         (gen_tmpl_ce),
        .tmpl_we         (gen_tmpl_we),
        .tmpl_addr       (gen_tmpl_addr),
        .tmpl_wdata      (gen_tmpl_wdata),
        .tmpl_rdata      (tmpl_samples)
    );

    // GAUSSIAN TABLE ACCESS
    // A read takes the table for one cycle. A write reads the word and writes it back with the
    // entry replaced in the next cycle, because the macro has no write mask. The generator
    // issues no table read in either cycle. MBIST holds the access, and a write that MBIST
    // interrupts between its two cycles starts again.
    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (gauss_req),
        .test_enable (test_mode),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write <= gauss_write;
        access_index <= gauss_index;
        access_value <= gauss_wdata;
    end

    assign access_read_cycle  = access_pending && !bist_sel;
    assign access_write_cycle = access_data && access_write && !bist_sel;
    assign gauss_pause        = access_read_cycle || access_write_cycle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            access_data    <= 1'b0;
            gauss_ack      <= 1'b0;
        end else begin
            access_pending <= gauss_req || (access_pending && bist_sel) || (access_data && bist_sel);
            access_data    <= access_read_cycle;
            gauss_ack      <= access_data && !bist_sel;
        end
    end

    assign access_word = table_rdata[access_index[10]];

    always_comb begin
        merged_word = access_word;
        for (int field = 0; field < 4; field++) begin
            if (access_index[1:0] == 2'(field)) begin
                merged_word[16*field +: 16] = {4'd0, access_value};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (access_data && !access_write && !bist_sel) begin
            gauss_rdata <= access_word[16 * access_index[1:0] +: 12];
        end
    end

    // GAUSSIAN TABLE
    assign table_wdata = bist_sel ? {64{bist_wbit}} : merged_word;

    for (genvar m = 0; m < 2; m++) begin : gauss_bank
        always_comb begin
            if (bist_sel) begin
                table_ce[m]   = bist_ce;
                table_we[m]   = bist_we;
                table_addr[m] = bist_addr;
            end else if (gauss_pause) begin
                table_ce[m]   = (access_index[10] == 1'(m));
                table_we[m]   = access_write_cycle && (access_index[10] == 1'(m));
                table_addr[m] = access_index[9:2];
            end else begin
                table_ce[m]   = gen_gauss_ce[m];
                table_we[m]   = 1'b0;
                table_addr[m] = gen_gauss_addr;
            end
        end

        sram_256x64 u_ram (
            .clk   (clk),
            .ce    (table_ce[m]),
            .we    (table_we[m]),
            .addr  (table_addr[m]),
            .wdata (table_wdata),
            .rdata (table_rdata[m])
        );
    end

    assign gauss_bist_rdata = table_rdata;

    // TEMPLATE
    // The fetch reads words w and w + 1, which sit in adjacent macros. Only macro 0 can hold
    // the second word at the next address.
    assign fetch_next_addr = fetch_word[9:2] + 8'(fetch_word[1:0] == 2'd3);
    assign tmpl_wdata      = bist_sel ? {64{bist_wbit}} : gen_tmpl_wdata;

    for (genvar m = 0; m < 4; m++) begin : template_bank
        assign fetch_hit[m] = (fetch_word[1:0] == 2'(m)) || (fetch_word[1:0] + 2'd1 == 2'(m));

        always_comb begin
            if (bist_sel) begin
                tmpl_ce[m]   = bist_ce;
                tmpl_we[m]   = bist_we;
                tmpl_addr[m] = bist_addr;
            end else if (running) begin
                tmpl_ce[m]   = gen_tmpl_ce[m];
                tmpl_we[m]   = gen_tmpl_we[m];
                tmpl_addr[m] = gen_tmpl_addr[m];
            end else begin
                tmpl_ce[m]   = fetch_ce && fetch_hit[m];
                tmpl_we[m]   = 1'b0;
                tmpl_addr[m] = (m == 0) ? fetch_next_addr : fetch_word[9:2];
            end
        end

        sram_256x64 u_ram (
            .clk   (clk),
            .ce    (tmpl_ce[m]),
            .we    (tmpl_we[m]),
            .addr  (tmpl_addr[m]),
            .wdata (tmpl_wdata),
            .rdata (tmpl_rdata[m])
        );

        assign tmpl_samples[m] = tmpl_rdata[m][59:0];
    end

    assign tmpl_bist_rdata = tmpl_rdata;

    // FETCH READ DATA
    always_ff @(posedge clk) begin
        if (fetch_ce) begin
            fetch_first <= fetch_word[1:0];
        end
    end

    assign fetch_data[0] = tmpl_rdata[fetch_first];
    assign fetch_data[1] = tmpl_rdata[fetch_first + 2'd1];

endmodule
