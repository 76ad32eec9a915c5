source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF)

# ENDPOINTS UNDER THE LIMIT
# One path for each endpoint, setup at the session's corner with its derates and uncertainty.
set limit $::env(SLACK_BELOW)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]

# CLASSES
# An endpoint's class is its register or port with bit indices, lane copies and the synthesis suffix
# folded, so that a bus, its copies in the four lanes and its bits count as one.
proc fold {name} {
    regsub {/[A-Z]+$} $name {} name
    regsub -all {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub -all {u_lane\d} $name {u_lane*} name
    regsub -all {_\d+_$} $name {_*_} name
    return $name
}
set classes {}
foreach path $paths {
    set slack [get_property $path slack]
    set end [fold [get_full_name [get_property $path endpoint]]]
    set start [fold [get_full_name [get_property $path startpoint]]]
    if {![dict exists $classes $end]} {
        dict set classes $end [list 0 $slack $start]
    }
    lassign [dict get $classes $end] count worst from
    dict set classes $end [list [incr count] $worst $from]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [format "# %s at %s: %d endpoints under %s ps in %d classes" $::env(STAGE_IN) $corner [llength $paths] $limit [dict size $classes]]
puts $report "worst_ps\tendpoints\tendpoint_class\tworst_startpoint_class"
foreach {end entry} $classes {
    lassign $entry count worst from
    puts $report [format "%.1f\t%d\t%s\t%s" $worst $count $end $from]
}
close $report
puts "endpoint classes: [llength $paths] endpoints under $limit ps in [dict size $classes] classes"
