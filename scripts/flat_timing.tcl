# LIBRARIES
set platform $::env(PLATFORM_DIR)
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    # The SRAMs have a typical view alone, which serves both corners.
    foreach lib $::env(SRAM_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
# The lane is read as its netlist, not as its timing view, so each copy is timed flat inside the top.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design delphos_tmo
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# PARASITICS AND CLOCKS
# Without a routed database the clocks stay ideal and wires have no load, so only the logic and
# the placement's buffering are timed.
if {$::env(LANE_SPEF) ne ""} {
    set clock_tree_built 1
}
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
if {$::env(LANE_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(TOP_SPEF)
        foreach lane $lanes {
            read_spef -corner $corner -path $lane $::env(LANE_SPEF)
        }
    }
    puts "flat timing: parasitics from $::env(TOP_SPEF) and, for each of $lanes, $::env(LANE_SPEF)"
} else {
    puts "flat timing: no parasitics, ideal clocks (placed netlists, no routed database)"
}
set_thread_count $::env(THREADS)

# BOUNDARY PATHS
# A path crosses the boundary when it passes a pin of a lane instance, into the lane or out of it.
set boundary [get_pins -of_objects [get_cells $lanes]]
puts "flat timing: [llength $boundary] lane pins, [llength [get_cells -hierarchical *]] cells"
set failed 0
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -corner $corner -path_delay $side -through $boundary -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "flat timing: FAIL $corner $check: no path crosses the lane boundary"
            incr failed
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set status [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        if {$slack < 0} {
            incr failed
        }
        puts [format "flat timing: %s %s %s worst boundary slack %.1f ps, %s to %s" $status $corner $check $slack $from $to]
        set whole [get_property [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0] slack]
        puts [format "flat timing: %s %s worst slack of the whole block %.1f ps (not judged here)" $corner $check $whole]
        report_checks -corner $corner -path_delay $side -through $boundary -group_path_count 5 -digits 1 \
            > $::env(REPORT_DIR)/boundary_${check}_$corner.txt
    }
}
puts "flat timing: [expr {$failed ? "FAIL $failed of 4 checks" : "PASS"}]"
if {$failed} {
    exit 1
}
