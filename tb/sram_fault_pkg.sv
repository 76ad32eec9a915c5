// Stuck-at faults that the SRAM models inject for the memory test runs.
package sram_fault_pkg;

    localparam int SLOTS = 16;

    bit          enable = 1'b0;             // at least one fault is armed
    int unsigned count = 0;
    string       owner [SLOTS];             // instance of the block that holds the macro
    string       tail [SLOTS];              // end of the macro's hierarchical name inside that block
    int unsigned address [SLOTS];
    int unsigned bit_index [SLOTS];
    bit          stuck_value [SLOTS];

    // A netlist flattened by the sign-off command prefixes the first level inside a block with "u_"
    // (u_lane0.u_u_banks...), so the name is matched by its owner and its tail, not by one suffix.
    function automatic bit names_match(input string path, input int slot);
        int path_length;
        int tail_length;
        int owner_length;
        path_length = path.len();
        tail_length = tail[slot].len();
        owner_length = owner[slot].len();
        if (path_length < tail_length || path.substr(path_length - tail_length, path_length - 1) != tail[slot]) begin
            return 1'b0;
        end
        for (int start = 0; start + owner_length <= path_length - tail_length; start++) begin
            if (path.substr(start, start + owner_length - 1) == owner[slot]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

endpackage
