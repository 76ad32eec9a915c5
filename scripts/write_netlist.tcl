read_db $::env(LAYOUT_ODB)

# Taps and fill hold no logic, and the simulation models have no cell for them.
set physical {}
foreach master {TAPCELL FILLER FILLERxp5} {
    foreach vt {L R SL} {
        lappend physical ${master}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
