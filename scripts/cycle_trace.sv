// Writes the ports of the top testbench's design, one line at every edge of their clock, for a cycle comparison.
module cycle_trace (
    input logic         clk,
    input logic         hclk,
    input logic         hresetn,

    input logic         pix_in_ready,
    input logic         pix_out_valid,
    input logic         pix_out_ready,
    input logic [119:0] pix_out_data,
    input logic         pix_out_sof,
    input logic         pix_out_eol,

    input logic         hsel,
    input logic [15:0]  haddr,
    input logic [1:0]   htrans,
    input logic         hwrite,
    input logic [2:0]   hsize,
    input logic         hready,
    input logic         hreadyout,
    input logic         hresp,
    input logic [31:0]  hrdata,
    input logic         irq
);

    // FILES
    string  trace_name;
    integer core_file;
    integer fabric_file;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name)) begin
            $fatal(1, "cycle_trace: no +trace=NAME given");
        end
        core_file = $fopen({trace_name, ".clk"}, "w");
        fabric_file = $fopen({trace_name, ".hclk"}, "w");
        if (core_file == 0 || fabric_file == 0) begin
            $fatal(1, "cycle_trace: cannot write %s.clk and %s.hclk", trace_name, trace_name);
        end
    end

    // EDGES
    // Each line holds the values that a rising edge samples, before the design's own updates of that
    // edge, as the testbench takes them. The design changes its outputs at rising edges alone, so the
    // falling edge before holds the same values. The testbench may stop at an edge before the rising
    // edge's block has run, so each falling edge forms the line of the next rising edge, and the final
    // block writes it when the clock has risen since.
    longint core_edge = 0;
    longint fabric_edge = 0;
    realtime core_rise = 0;
    realtime fabric_rise = 0;
    string fabric_pending = "";

    // ID DATA
    // hrdata is loaded by a register read at the edge that takes it and by a table read at the edge
    // that ends its wait, and keeps its value until the next load. The mark is set where hrdata holds
    // the data of a read of ID. A table read is known to have loaded only once its data phase has
    // ended with OKAY, so at that edge the mark is already clear.
    logic id_held = 1'b0;
    logic table_read = 1'b0;
    logic read_taken;
    logic read_legal;
    logic table_loaded;

    assign read_taken   = hresetn && hsel && hready && htrans[1] && !hwrite;
    assign read_legal   = hsize == 3'd2 && haddr[1:0] == 2'b00;
    assign table_loaded = table_read && hreadyout && !hresp;

    function automatic string core_line(input longint edge_index, input realtime edge_time, input logic in_ready,
                                        input logic out_valid, input logic out_ready, input logic out_sof,
                                        input logic out_eol, input logic [119:0] out_data);
        return $sformatf("%0d %0t %b %b %b %b %b %h", edge_index, edge_time, in_ready, out_valid, out_ready, out_sof,
                         out_eol, out_data);
    endfunction

    function automatic string fabric_line(input longint edge_index, input realtime edge_time);
        return $sformatf("%0d %0t %b %b %b %b %h", edge_index, edge_time, id_held && !table_loaded, irq,
                         hreadyout, hresp, hrdata);
    endfunction

    // CORE CLOCK
    // pix_out_ready is driven at the falling edge after this block has read it, so the final block takes
    // it as it stands then.
    logic         core_pending = 1'b0;
    realtime      pending_time;
    logic         pending_in_ready;
    logic         pending_valid;
    logic         pending_sof;
    logic         pending_eol;
    logic [119:0] pending_data;

    always @(negedge clk) begin
        core_pending     = 1'b1;
        pending_time     = 2 * $realtime - core_rise;
        pending_in_ready = pix_in_ready;
        pending_valid    = pix_out_valid;
        pending_sof      = pix_out_sof;
        pending_eol      = pix_out_eol;
        pending_data     = pix_out_data;
    end

    always @(posedge clk) begin
        $fdisplay(core_file, "%s", core_line(core_edge, $realtime, pix_in_ready, pix_out_valid, pix_out_ready,
                                             pix_out_sof, pix_out_eol, pix_out_data));
        core_pending = 1'b0;
        core_rise = $realtime;
        core_edge <= core_edge + 1;
    end

    // FABRIC CLOCK
    always @(negedge hclk) begin
        fabric_pending = fabric_line(fabric_edge, 2 * $realtime - fabric_rise);
    end

    always @(posedge hclk) begin
        $fdisplay(fabric_file, "%s", fabric_line(fabric_edge, $realtime));
        fabric_pending = "";
        fabric_rise = $realtime;
        fabric_edge <= fabric_edge + 1;

        if (table_read && hreadyout) begin
            table_read <= 1'b0;
            if (!hresp) begin
                id_held <= 1'b0;
            end
        end
        if (read_taken && read_legal) begin
            if (haddr[15:13] == 3'b001) begin
                table_read <= 1'b1;
            end else begin
                id_held <= haddr[15:2] == 14'd0;
            end
        end
    end

    // A line formed at a falling edge is written only where the clock has risen since.
    final begin
        if (clk === 1'b1 && core_pending) begin
            $fdisplay(core_file, "%s", core_line(core_edge, pending_time, pending_in_ready, pending_valid, pix_out_ready,
                                                 pending_sof, pending_eol, pending_data));
        end
        if (hclk === 1'b1 && fabric_pending != "") begin
            $fdisplay(fabric_file, "%s", fabric_pending);
        end
        $fclose(core_file);
        $fclose(fabric_file);
    end

`ifdef CURVE_HOLD_RTL
    // CURVE HOLD
    // The comparison holds only while the bit is clear, so a run that sets it anywhere stops.
    always @(posedge clk) begin
        if (tb_delphos_tmo.dut.u_control.u_register_file.curve_hold === 1'b1
            || tb_delphos_tmo.dut.u_control.u_settings_core.curve_hold === 1'b1
            || tb_delphos_tmo.dut.u_input.curve_hold === 1'b1
            || tb_delphos_tmo.dut.u_input.curve_hold_late === 1'b1) begin
            $display("cycle_trace: CURVE_HOLD set at clk edge %0d", core_edge);
            $fatal(1, "CURVE_HOLD set");
        end
    end

`endif
endmodule

bind tb_delphos_tmo cycle_trace u_cycle_trace (
    .clk           (clk),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix_in_ready  (pix_in_ready),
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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq)
);
