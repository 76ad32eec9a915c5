source $::env(FLOW_DIR)/load.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/save.tcl
