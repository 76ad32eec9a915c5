source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# OUTLINE
# The core fills the die, so the partition abuts its channels with rows up to the edge.
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/save.tcl
