source $::env(FLOW_DIR)/load.tcl

# GLOBAL ROUTE
# Overflow stops the stage: the congestion map in the report then shows where.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

# TIMING ON THE ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion_final.rpt
check_placement -verbose

# SUMMARY
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

source $::env(FLOW_DIR)/save.tcl
