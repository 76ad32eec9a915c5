source $::env(FLOW_DIR)/load.tcl

# FILLER CELLS
# Every gap in the rows is filled, since the rule deck wants unbroken wells and implants. Decap
# cells are left out, because they can break spacing to wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/save.tcl
