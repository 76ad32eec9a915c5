source $::env(FLOW_DIR)/load.tcl

# SETUP AND HOLD
# The session holds SS and FF, and the SDC was read behind the tree, so the port budgets count from
# the registers' mean arrival.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUMMARY
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

source $::env(FLOW_DIR)/save.tcl
