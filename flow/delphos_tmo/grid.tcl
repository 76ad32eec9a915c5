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
# M6 and M8 both run east to west and meet only where their straps overlap, which left the spine fed
# through a few vias (20% drop on VDD at the histogram banks). M7 straps, as in the lane, cross both.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 8.64 -offset 2.16
# M8 and M9 carry nothing else. A strap under 1.0 um wide needs 0.5 um to its neighbour, and a wider
# one 1.0 um, so straps of 0.98 um at 3.0 um cover 33% of each layer for each rail, against 30% for
# 1.6 um at 5.4 um, and a bump's pad lands on seven straps of its rail instead of two. With the
# lanes' power on their pins, the drop check read 1.94% on VDD with 1.6 um at 5.4 um and 1.59% with
# 0.98 um at 3.0 um (the worst place then moved to the histogram banks).
add_pdn_stripe -grid core -layer M8 -width 0.98 -pitch 3.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 0.98 -pitch 3.0 -offset 1.5

# Vias from M6 up to M8 and from M8 to M9 at the kit's default pitch break its spacing rules and
# the wire rules of the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane has its supply pins on M7 straps, which the M8 straps cross.
define_pdn_grid -name lanes -macro -cells tmo_lane -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch {0.34 0.08}

# SRAMS
# Their supply is on M4 straps inside the outline, which M5 straps above cross. The core's M5 straps
# alone gave the histogram banks 21.5 mV of drop at their own pins, so each SRAM gets M5 straps of its
# own at a quarter of the core's pitch. Above them, the core's M6 and M7 straps at 8.64 um crossed a
# histogram bank (8.4 um wide, 7.7 mW) once or not at all, and half of its 11 mV of drop lay between
# M8 and its pins. Each SRAM has M6 and M7 straps of its own at half the core's pitch, and each
# histogram bank at a quarter, which took the worst drop to 1.38% on VDD and 1.20% on VSS.
define_pdn_grid -name srams -macro -cells {fakeram.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid srams -layer M7 -width 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch {0.34 0.08}

define_pdn_grid -name regfiles -macro -cells {fakeregfile.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -pitch 2.16 -offset 0.54
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save.tcl
