# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# Stages time at SS, and the stages behind the clock tree at SS and FF together. The views of a
# partition are written in one session for each corner. The kit has a second SIMPLE RVT view at FF,
# so each file is named by its release.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_$release
        }
    }
    # A partition has a view for each corner, named after it. The SRAMs have a typical view alone.
    foreach lib $::env(MACRO_LIBS) {
        read_liberty {*}$scene [string map [list _ss.lib _[string tolower $view].lib] $lib]
    }
}

# DESIGN
if {$::env(STAGE_IN) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $::env(STAGE_IN)
}
# Behind the tree the port budgets count from the registers' mean clock arrival, which the SDC reads
# once the tree is flagged as built.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)

# CELLS
# Flops without a scan twin, and latches, stay out of every repair.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFHQN* DFFLQN* DHL* DLL*}

# SLEW AND LOAD REPAIR
# The functional SDC holds scan_en and test_mode by case analysis, and the repair leaves such nets as they
# are. They switch on the tester, and unbuffered they broke the slew limit at the top (0.38 ns at the
# lanes' test_mode pins), so their case analysis is lifted while the repair runs.
proc repair_electrical {} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
}
