source $::env(FLOW_DIR)/load.tcl

# CLOCK TREE
# Non-default rules on the tree's upper levels take tracks that the datapath needs, and the trunk is
# short at this size, so every level is built on the default rule.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# LEGALIZATION
detailed_placement
check_placement -verbose

# MACRO CLOCK PINS
# The SRAMs must be clocked with the registers around them, not ahead of them on a tree of their own.
# Their arrival is printed against the mean of the registers, and a spread beyond the limit stops here.
# A hardened partition is printed too: its pin is early by its own insertion delay.
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
set register_arrivals {}
foreach pin [all_registers -clock $::env(CTS_SRAM_CLOCK) -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "registers of %s: %d clock pins, mean arrival %.1f" $::env(CTS_SRAM_CLOCK) [llength $register_arrivals] $mean]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins [$inst getName]/*clk] {
        set arrival [get_property $pin arrival_max_rise]
        set offset [expr {$arrival - $mean}]
        puts [format "%s %s: clock arrival %.1f, %+.1f from the registers' mean" [[$inst getMaster] getName] [get_full_name $pin] $arrival $offset]
        if {[string match $::env(CTS_SRAMS) [[$inst getMaster] getName]] && abs($offset) > $::env(CTS_SRAM_SPREAD)} {
            error "[get_full_name $pin] is clocked [format %.1f $offset] ps from the registers' mean"
        }
    }
}

source $::env(FLOW_DIR)/save.tcl
