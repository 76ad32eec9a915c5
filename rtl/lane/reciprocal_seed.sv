// Seed table of the reciprocal, 2^17 / (2i + 129) for the six mantissa bits below the leading one.
module reciprocal_seed (
    input  logic [5:0] index,
    output logic [8:0] seed      // bit 9 is set in every entry (514 to 1016) and is left out
);

    function automatic logic [63:0][8:0] seed_table();
        for (int i = 0; i < 64; i++) begin
            seed_table[i] = 9'(131072 / (2 * i + 129));
        end
    endfunction

    localparam logic [63:0][8:0] SEED = seed_table();

    assign seed = SEED[index];

endmodule
