source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# PIN REGIONS
lassign [dict get $pin_regions west] low high
set_io_pin_constraint -pin_names [get_ports pix_in_*] -region left:$low-$high
lassign [dict get $pin_regions east] low high
set_io_pin_constraint -pin_names [get_ports pix_out_*] -region right:$low-$high
lassign [dict get $pin_regions north] low high
set_io_pin_constraint -pin_names [get_ports {h* irq scan_* test_mode clk rst_n}] -region top:$low-$high

# SUPPLY STRAPS AT THE EDGES
# Pins are placed after the grid, and every strap on a pin layer that reaches a pin edge is kept clear
# with 0.2 um on each side. Pins beside the M5 and M6 straps broke the router's spacing and end-of-line
# rules.
set side_layers {M2 M4 M6}
set top_layers {M5 M7}
set block [ord::get_db_block]
set die [$block getDieArea]
set clearance [ord::microns_to_dbu 0.2]
set excluded {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set low_y [ord::dbu_to_microns [expr {[$box yMin] - $clearance}]]
            set high_y [ord::dbu_to_microns [expr {[$box yMax] + $clearance}]]
            set low_x [ord::dbu_to_microns [expr {[$box xMin] - $clearance}]]
            set high_x [ord::dbu_to_microns [expr {[$box xMax] + $clearance}]]
            if {$layer in $side_layers && [$box xMin] <= [$die xMin]} {
                lappend excluded -exclude left:$low_y-$high_y
            }
            if {$layer in $side_layers && [$box xMax] >= [$die xMax]} {
                lappend excluded -exclude right:$low_y-$high_y
            }
            if {$layer in $top_layers && [$box yMax] >= [$die yMax]} {
                lappend excluded -exclude top:$low_x-$high_x
            }
        }
    }
}
puts "pins: [expr {[llength $excluded] / 2}] stretches of edge kept clear of the straps"

# PLACEMENT
# The pixel buses share the 12 um edge of a channel. Pins on neighbouring tracks left the router no
# room to leave them without shorts, so they take every second track. M4 and M6 alone then hold 97 of
# the 124 pins of a bus, and M2 is free in the channel, which has no rows.
place_pins -hor_layers $side_layers -ver_layers $top_layers {*}$excluded

source $::env(FLOW_DIR)/save.tcl
