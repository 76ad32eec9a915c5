// Starts the block from all X and holds its control outputs to known levels through each reset.
`timescale 1ns/1ps

module xreset_tb;

    // CLOCKS
    // hclk starts 0.37 ns late so that the two clocks do not share edges.
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #0.5 clk = ~clk;
    initial begin
        #0.37;
        forever #1.0 hclk = ~hclk;
    end

    // PINS
    // Data, tags and AHB address and control carry X while they are not valid or selected.
    logic          rst_n = 1'b0;
    logic          hresetn = 1'b0;
    logic          pix_in_valid = 1'b0;
    logic [119:0]  pix_in_data = 'x;
    logic          pix_in_sof = 1'bx;
    logic          pix_in_eol = 1'bx;
    logic          pix_out_ready = 1'b1;
    logic          hsel = 1'b0;
    logic [15:0]   haddr = 'x;
    logic [1:0]    htrans = 'x;
    logic          hwrite = 1'bx;
    logic [2:0]    hsize = 'x;
    logic [31:0]   hwdata = 'x;
    wire           pix_in_ready;
    wire           pix_out_valid;
    wire [119:0]   pix_out_data;
    wire           pix_out_sof;
    wire           pix_out_eol;
    wire           hreadyout;
    wire           hresp;
    wire [31:0]    hrdata;
    wire           irq;
    wire [10:0]    scan_out;

    delphos_tmo dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .pix_in_valid  (pix_in_valid),
        .pix_in_ready  (pix_in_ready),
        .pix_in_data   (pix_in_data),
        .pix_in_sof    (pix_in_sof),
        .pix_in_eol    (pix_in_eol),
        .pix_out_valid (pix_out_valid),
        .pix_out_ready (pix_out_ready),
        .pix_out_data  (pix_out_data),
        .pix_out_sof   (pix_out_sof),
        .pix_out_eol   (pix_out_eol),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hreadyout),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (11'd0),
        .scan_out      (scan_out)
    );

    // CHECKS
    // An output is judged from the fourth rising edge of its clock after its reset first fell, which is
    // time 0, and from then on through every later reset of either domain.
    bit     core_judged = 1'b0;
    bit     fabric_judged = 1'b0;
    int     unknown [7];
    realtime first_unknown [7];
    string  phase = "both resets from time 0";
    string  first_phase [7];
    string  names [7] = '{"pix_in_ready", "pix_out_valid", "pix_out_sof", "pix_out_eol", "hreadyout", "hresp", "irq"};
    int     core_cycles = 0;
    int     stuck_reads = 0;
    realtime release_time = 0;
    realtime ready_rise = -1;

    initial begin
        repeat (4) @(posedge clk);
        core_judged = 1'b1;
    end

    initial begin
        repeat (4) @(posedge hclk);
        fabric_judged = 1'b1;
    end

    task automatic note(input int index, input logic value);
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
                first_phase[index] = phase;
            end
            unknown[index]++;
        end
    endtask

    always @(negedge clk) begin
        core_cycles++;
        if (core_judged) begin
            note(0, pix_in_ready);
            note(1, pix_out_valid);
            note(2, pix_out_sof);
            note(3, pix_out_eol);
        end
        if (ready_rise < 0 && rst_n && pix_in_ready === 1'b1) begin
            ready_rise = $realtime;
        end
    end

    always @(negedge hclk) begin
        if (fabric_judged) begin
            note(4, hreadyout);
            note(5, hresp);
            note(6, irq);
        end
    end

    // AHB READ
    // One read of STATUS, its address phase in the first hclk cycle after the call.
    task automatic read_status();
        @(negedge hclk);
        hsel = 1'b1;
        haddr = 16'h0008;
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize = 3'd2;
        @(negedge hclk);
        hsel = 1'b0;
        haddr = 'x;
        htrans = 'x;
        hwrite = 1'bx;
        hsize = 'x;
        for (int wait_cycles = 0; hreadyout !== 1'b1; wait_cycles++) begin
            if (wait_cycles == 200) begin
                $display("xreset: FAIL the STATUS read after %s did not end within 200 hclk cycles (hreadyout %b)",
                         phase, hreadyout);
                stuck_reads++;
                break;
            end
            @(negedge hclk);
        end
    endtask

    task automatic release_core();
        rst_n = 1'b1;
        release_time = $realtime;
        ready_rise = -1;
    endtask

    task automatic report_ready(input string reset);
        if (ready_rise < 0) begin
            $display("xreset: pix_in_ready did not rise after %s", reset);
        end else begin
            $display("xreset: pix_in_ready rose %0.1f ns after %s ended", ready_rise - release_time, reset);
        end
    endtask

    // SEQUENCE
    initial begin
        repeat (20) @(negedge clk);
        hresetn = 1'b1;
        repeat (10) @(negedge clk);
        release_core();
        read_status();
        repeat (1500) @(negedge clk);
        report_ready("both resets");

        phase = "core reset alone";
        rst_n = 1'b0;
        repeat (30) @(negedge clk);
        release_core();
        read_status();
        repeat (1500) @(negedge clk);
        report_ready("the core reset");

        phase = "fabric reset alone";
        hresetn = 1'b0;
        repeat (10) @(negedge hclk);
        hresetn = 1'b1;
        read_status();
        repeat (300) @(negedge clk);

        // RESULT
        for (int i = 0; i < 7; i++) begin
            if (unknown[i] != 0) begin
                $display("xreset: FAIL %s unknown in %0d samples, first at %0.3f ns (%s)",
                         names[i], unknown[i], first_unknown[i], first_phase[i]);
            end else begin
                $display("xreset: PASS %s never unknown", names[i]);
            end
        end
        $display("xreset: %0d core cycles from all X through both resets together, the core reset and the fabric reset",
                 core_cycles);
        if (unknown.sum() != 0 || stuck_reads != 0) begin
            $fatal(1, "xreset: FAIL");
        end
        $display("xreset: PASS");
        $finish;
    end

endmodule
