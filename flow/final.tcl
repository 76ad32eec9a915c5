source $::env(FLOW_DIR)/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# DATABASE
# Written ahead of extraction, which drops the router's patches.
source $::env(FLOW_DIR)/save.tcl

# NETLIST
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers $::env(STAGE_OUT).v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
foreach view $corners {
    read_spef -corner $view $::env(STAGE_OUT).spef
}

# TIMING
set summary [open $reports/summary.txt w]
foreach view $corners {
    foreach {side label} {max setup min hold} {
        set path [lindex [find_timing_paths -corner $view -path_delay $side -sort_by_slack] 0]
        puts $summary [format "%s %s worst slack %.1f" $view $label [get_property $path slack]]
    }
    report_checks -corner $view -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $reports/setup_$view.txt
    report_checks -corner $view -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$view.txt
}
with_output_to_variable tns { report_tns -digits 1 }
puts $summary [string trim $tns]
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 >> $reports/clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# AREA
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
close $summary
report_cell_usage -verbose > $reports/cells.txt
