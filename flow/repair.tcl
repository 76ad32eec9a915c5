source $::env(FLOW_DIR)/load.tcl

# ELECTRICAL REPAIR
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFHQN* DFFLQN* DHL* DLL*}
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/save.tcl
