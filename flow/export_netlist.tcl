source $::env(FLOW_DIR)/load.tcl

# NETLIST FOR THE RTL CHECK
# The RTL ties the scan outputs low, so the check compares the layout without them, and without the
# well taps, which have no logic.
set block [ord::get_db_block]
foreach port $::env(DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $port [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
