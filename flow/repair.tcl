source $::env(FLOW_DIR)/load.tcl

# PORT BUFFERS
# Each input drives one buffer, so the block outside sees a single known load, whatever the port fans
# out to inside. Clock inputs and ports held by case analysis are left alone.
buffer_ports -inputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical

# LEGALIZATION
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/save.tcl
