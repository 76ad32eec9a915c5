// Simulation model of the fakeram7_2048x39 macro: write replaces the word, read data is registered.
module fakeram7_2048x39 (
    output logic [38:0] rd_out,
    input  logic [10:0] addr_in,
    input  logic        we_in,
    input  logic [38:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [38:0] mem [0:2047];
    string       path;

    initial begin
        path = $sformatf("%m");
    end

    // The names are compared only while a fault is armed, which keeps the model fast.
    function automatic logic [38:0] read_word(input logic [10:0] address);
        read_word = mem[address];
        if (sram_fault_pkg::enable) begin
            for (int i = 0; i < sram_fault_pkg::count; i++) begin
                if (address == sram_fault_pkg::address[i][10:0] && sram_fault_pkg::names_match(path, i)) begin
                    read_word[sram_fault_pkg::bit_index[i]] = sram_fault_pkg::stuck_value[i];
                end
            end
        end
    endfunction

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= read_word(addr_in);
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
