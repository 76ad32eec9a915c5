source $::env(FLOW_DIR)/load.tcl

# DETAILED ROUTE
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(STAGE_OUT).drc.rpt \
    -droute_end_iter 64 -verbose 1

source $::env(FLOW_DIR)/save.tcl
