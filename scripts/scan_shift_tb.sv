// Shifts a pseudo-random pattern through every scan chain of a netlist and compares what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LANE
    localparam int CHAINS = 2;
`else
    localparam int CHAINS = 11;
`endif
    localparam int MAX_CHAINS = 11;
    localparam int EXTRA = 256;                // pattern bits that pass the whole chain

    // CLOCKS AND PINS
    // Both clocks shift at 10 ns. Functional inputs are left open: every flop takes its scan input,
    // so an X from them that reaches a scan output shows a flop that does not shift.
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #5 clk = ~clk;
    always #5 hclk = ~hclk;

`ifdef LANE
    tmo_lane dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    delphos_tmo dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .hclk      (hclk),
        .hresetn   (1'b1),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // CHAINS
    int          length [MAX_CHAINS];
    bit          invert [MAX_CHAINS];
    int          known_after [MAX_CHAINS];
    int          compared [MAX_CHAINS];
    int          mismatches [MAX_CHAINS];
    logic [31:0] lfsr [MAX_CHAINS];
    bit          driven [MAX_CHAINS][$];

    task automatic drive(input int c);
        driven[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {lfsr[c][0], lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h0020_0003 : 32'h0);
    endtask

    initial begin
        int chains;
        int cycles;
        int failed;
        logic sample;
        logic expected;

        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $display("scan shift: FAIL the chain list gives %0d chains, the testbench has %0d", chains, CHAINS);
            $fatal(1);
        end
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) ||
                !$value$plusargs($sformatf("invert_%0d=%%d", c), invert[c])) begin
                $display("scan shift: FAIL no length or inversion for chain %0d", c);
                $fatal(1);
            end
            known_after[c] = -1;
            lfsr[c] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (c + 1));
            cycles = length[c] + EXTRA > cycles ? length[c] + EXTRA : cycles;
        end

        // SHIFT
        // The first bit is on the inputs before the first rising edge. Sample t is taken at the falling
        // edge after t rising edges, so it holds the bit driven t - length edges before.
        for (int c = 0; c < CHAINS; c++) begin
            drive(c);
        end
        for (int t = 1; t <= cycles; t++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                sample = scan_out[c];
                if (known_after[c] < 0 && !$isunknown(sample)) begin
                    known_after[c] = t;
                end
                if (t >= length[c] && t < length[c] + EXTRA) begin
                    expected = driven[c][t - length[c]] ^ invert[c];
                    compared[c]++;
                    if (sample !== expected) begin
                        if (mismatches[c] < 3) begin
                            $display("scan shift: chain %0d bit %0d out is %b, expected %b", c, t - length[c], sample, expected);
                        end
                        mismatches[c]++;
                    end
                end
                drive(c);
            end
        end

        // RESULT
        // From an all-X start a scan output becomes known exactly when the first bit has passed the chain.
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (mismatches[c] != 0 || known_after[c] != length[c]) begin
                failed++;
            end
            $display("scan shift: %s chain %0d: %0d flops, known after %0d shifts, %0d bits compared, %0d wrong",
                     mismatches[c] == 0 && known_after[c] == length[c] ? "PASS" : "FAIL",
                     c, length[c], known_after[c], compared[c], mismatches[c]);
        end
        if (failed != 0) begin
            $display("scan shift: FAIL %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("scan shift: PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
