source $::env(FLOW_DIR)/load.tcl

# GLOBAL PLACEMENT
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFHQN* DFFLQN* DHL* DLL*}
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/save.tcl
