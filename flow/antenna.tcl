source $::env(FLOW_DIR)/load.tcl

# ANTENNA CHECK
# The kit's technology LEF gives no antenna rules and the library has no diode cell, so the router's
# own cure is all the repair there is. A violation found here stops the flow rather than pass silently.
set violations [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
puts "antenna violations: $violations"
if {$violations > 0} {
    error "$violations antenna violations after detailed routing"
}

source $::env(FLOW_DIR)/save.tcl
