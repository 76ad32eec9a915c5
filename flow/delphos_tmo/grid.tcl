source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals stop at M7, so M8 and M9 carry power alone and the bumps land on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset 2.5

# Vias from M8 to M9 at the kit's default pitch break the wire rules of the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane has its supply pins on M7 straps, which the M8 straps cross.
define_pdn_grid -name lanes -macro -cells tmo_lane -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch {0.34 0.08}

# SRAMS
# Their supply is on M4 straps inside the outline, which the M5 straps above cross.
define_pdn_grid -name srams -macro -cells {fakeram.* fakeregfile.*} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save.tcl
