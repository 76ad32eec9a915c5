source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# PIN REGIONS
lassign [dict get $pin_regions west] low high
set_io_pin_constraint -pin_names [get_ports pix_in_*] -region left:$low-$high
lassign [dict get $pin_regions east] low high
set_io_pin_constraint -pin_names [get_ports pix_out_*] -region right:$low-$high
lassign [dict get $pin_regions north] low high
set_io_pin_constraint -pin_names [get_ports {h* irq scan_* test_mode clk rst_n}] -region top:$low-$high

# PLACEMENT
# The pixel buses share the 12 um edge of a channel, so their pins stand one track apart.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

source $::env(FLOW_DIR)/save.tcl
