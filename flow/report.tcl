source $::env(FLOW_DIR)/load.tcl
set reports $::env(REPORT_DIR)

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

# MACROS
# The bank read of the lane is fixed at one cycle, so paths into and out of every macro are listed apart.
file delete $reports/macro_paths.txt
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    report_checks -path_delay max -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
        -digits 1 >> $reports/macro_paths.txt
    report_checks -path_delay max -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
        -digits 1 >> $reports/macro_paths.txt
}

# AREA
report_design_area >> $reports/summary.txt
report_cell_usage -verbose > $reports/cells.txt

# CONGESTION
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set routable [check_routability -report_file $reports/congestion.rpt]
set summary [open $reports/summary.txt a]
puts $summary "routable $routable"
close $summary
global_route -verbose -allow_congestion
