# CLOCK TREE ACROSS THE LEVELS
# Insertion delay and skew of each clock with the lanes' netlists and parasitics in place, at one corner.
# Every register clock pin and SRAM clock pin is a sink; its insertion delay is its clock arrival from the
# clock port. The spine's tree is built to meet the lanes' own insertion delay, so the mean arrival at the
# registers of each lane and at the SRAMs must lie within SPREAD ps of the spine registers' mean, and the
# skew of each clock over all its sinks must be at most SKEW ps. Both bounds come from the make file.

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design delphos_tmo
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
set_thread_count $::env(THREADS)

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set failed 0
foreach clock {clk hclk} {
    # Sinks by group: the spine's registers, each lane's registers, and the SRAMs.
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "clock tree: FAIL $corner $clock: $name has no clock arrival"
            incr failed
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $cell]} {
            set group srams
        } elseif {[regexp {^(u_lane[0-3])/} $name -> lane]} {
            set group $lane
        } else {
            set group spine
        }
        dict lappend groups $group $arrival
    }
    if {![dict exists $groups spine]} {
        puts "clock tree: FAIL $corner $clock: no register of the spine is on this clock"
        incr failed
        continue
    }
    set all {}
    lassign [stats [dict get $groups spine]] - spine_mean -
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        lappend all {*}$values
        lassign [stats $values] low mean high
        set offset [expr {$mean - $spine_mean}]
        set judged [expr {$group ne "spine"}]
        set status [expr {!$judged ? "    " : (abs($offset) <= $::env(SPREAD) ? "PASS" : "FAIL")}]
        if {$status eq "FAIL"} {
            incr failed
        }
        puts [format "clock tree: %s %s %s %-6s %5d sinks, insertion %.1f / %.1f / %.1f ps (min / mean / max), mean %+.1f ps from the spine's" \
            $status $corner $clock $group [llength $values] $low $mean $high $offset]
    }
    lassign [stats $all] low - high
    set skew [expr {$high - $low}]
    set status [expr {$skew <= $::env(SKEW) ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failed
    }
    puts [format "clock tree: %s %s %s skew %.1f ps over %d sinks (at most %s)" $status $corner $clock $skew [llength $all] $::env(SKEW)]
}
puts "clock tree: [expr {$failed ? "FAIL $failed" : "PASS"}]"
if {$failed} {
    exit 1
}
