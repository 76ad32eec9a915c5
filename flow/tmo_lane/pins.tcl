source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# PIN GROUPS
# Every port sits on the east edge, which faces the spine, in groups by prefix from the south end.
set test_ports [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]
foreach region $pin_regions {
    lassign $region group start end
    if {$group eq "test"} {
        set ports $test_ports
    } else {
        set ports [get_ports $group*]
    }
    set_io_pin_constraint -pin_names $ports -region right:$start-$end
}

# PLACEMENT
# Pins stay on M4. The mirrored copies at the top cannot keep M6 pins on the top's M6 tracks as well.
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

source $::env(FLOW_DIR)/save.tcl
