// Simulation model of the fakeram_256x64 macro: write replaces the word, read data is registered.
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0] addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];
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
        read_word = mem[addr_in];
        if (faulty && addr_in == sram_fault_pkg::address[7:0]) begin
            read_word[sram_fault_pkg::bit_index] = sram_fault_pkg::stuck_value;
        end
    end

    // Read is undefined when the macro is not enabled, as in the kit's view.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= read_word;
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
