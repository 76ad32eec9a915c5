// Reads ID through the AHB port of a top netlist and compares it with the value the run expects.
`timescale 1ns/1ps

module revision_tb;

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
    logic          rst_n = 1'b0;
    logic          hresetn = 1'b0;
    logic          hsel = 1'b0;
    logic [15:0]   haddr = 16'h0000;
    logic [1:0]    htrans = 2'b00;
    logic          hwrite = 1'b0;
    logic [2:0]    hsize = 3'd2;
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
        .pix_in_valid  (1'b0),
        .pix_in_ready  (pix_in_ready),
        .pix_in_data   (120'd0),
        .pix_in_sof    (1'b0),
        .pix_in_eol    (1'b0),
        .pix_out_valid (pix_out_valid),
        .pix_out_ready (1'b1),
        .pix_out_data  (pix_out_data),
        .pix_out_sof   (pix_out_sof),
        .pix_out_eol   (pix_out_eol),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (32'd0),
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

    // READ OF ID
    // One NONSEQ word read of address 0, whose data phase ends at the first rising edge with hreadyout high.
    logic [31:0] expected;
    logic [31:0] id_value;
    string       variant;

    task automatic read_id();
        @(negedge hclk);
        hsel = 1'b1;
        haddr = 16'h0000;
        htrans = 2'b10;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        for (int wait_cycles = 0; hreadyout !== 1'b1; wait_cycles++) begin
            if (wait_cycles == 200) begin
                $fatal(1, "revision: FAIL %s: the read of ID did not end within 200 hclk cycles", variant);
            end
            @(negedge hclk);
        end
        id_value = hrdata;
    endtask

    // SEQUENCE
    initial begin
        if (!$value$plusargs("expected=%h", expected)) begin
            $fatal(1, "revision: FAIL no +expected= value given");
        end
        if (!$value$plusargs("variant=%s", variant)) begin
            variant = "netlist";
        end
        repeat (20) @(negedge clk);
        hresetn = 1'b1;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (10) @(negedge hclk);
        read_id();

        // RESULT
        if (id_value !== expected) begin
            $display("revision: FAIL %s read ID 0x%08h, expected 0x%08h", variant, id_value, expected);
            $fatal(1, "revision: FAIL");
        end
        $display("revision: PASS %s read ID 0x%08h", variant, id_value);
        $finish;
    end

endmodule
