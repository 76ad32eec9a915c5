// Stuck-at fault that the SRAM models inject for the memory test runs.
package sram_fault_pkg;

    bit          enable = 1'b0;
    string       instance_suffix = "";  // end of the macro's hierarchical name
    int unsigned address = 0;
    int unsigned bit_index = 0;
    bit          stuck_value = 1'b0;

endpackage
