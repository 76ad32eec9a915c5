// Simulation model of the fakeregfile_128x64 macro: masked write port and registered read port.
module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic        wclk,
    input  logic [63:0] wmask_in,
    input  logic [63:0] wdata_in
);

    logic [63:0] mem [0:127];
    string       path;

    initial begin
        path = $sformatf("%m");
    end

    // The names are compared only while a fault is armed, which keeps the model fast.
    function automatic logic [63:0] read_word(input logic [6:0] address);
        read_word = mem[address];
        if (sram_fault_pkg::enable) begin
            for (int i = 0; i < sram_fault_pkg::count; i++) begin
                if (address == sram_fault_pkg::address[i][6:0] && sram_fault_pkg::names_match(path, i)) begin
                    read_word[sram_fault_pkg::bit_index[i]] = sram_fault_pkg::stuck_value[i];
                end
            end
        end
    endfunction

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the word being written returns the old word.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= read_word(raddr_in);
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
