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
    logic        faulty;

    initial begin
        path = $sformatf("%m");
    end

    always_comb begin
        faulty = sram_fault_pkg::enable
            && path.len() >= sram_fault_pkg::instance_suffix.len()
            && path.substr(path.len() - sram_fault_pkg::instance_suffix.len(), path.len() - 1) == sram_fault_pkg::instance_suffix;
    end

    logic [63:0] read_word;

    always_comb begin
        read_word = mem[raddr_in];
        if (faulty && raddr_in == sram_fault_pkg::address[6:0]) begin
            read_word[sram_fault_pkg::bit_index] = sram_fault_pkg::stuck_value;
        end
    end

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the word being written returns the old word.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= read_word;
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
