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

    // The name is compared only while a fault is armed, which keeps the model fast.
    function automatic logic [63:0] read_word(input logic [6:0] address);
        read_word = mem[address];
        if (sram_fault_pkg::enable && address == sram_fault_pkg::address[6:0]
            && path.len() >= sram_fault_pkg::instance_suffix.len()
            && path.substr(path.len() - sram_fault_pkg::instance_suffix.len(), path.len() - 1) == sram_fault_pkg::instance_suffix) begin
            read_word[sram_fault_pkg::bit_index] = sram_fault_pkg::stuck_value;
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
