source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals stop at M6, so M7 carries the supply pins that the top reaches from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 8.64 -offset 2.16

# DATAPATH BETWEEN THE BANKS
# The blend multipliers draw most current here. Extra straps go on M5 to M7, halfway between the
# straps above, so that M2 to M4 keep their tracks for the blend and normalization paths.
lassign $bank_band_x left right
lassign $bank_band_y bottom top
set first [expr {ceil($left / 2.16) * 2.16}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset $first \
    -number_of_straps [expr {int(($right - $first) / 2.16) + 1}]
set first [expr {ceil($left / 4.32) * 4.32}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 8.64 -offset $first \
    -number_of_straps [expr {int(($right - $first) / 4.32) + 1}]
set first [expr {ceil($bottom / 4.32) * 4.32}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset $first \
    -number_of_straps [expr {int(($top - $first) / 4.32) + 1}]

# Vias from M6 to M7 at the kit's default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# CURVE BANKS
# Their supply is on M4 straps inside the outline, which the M5 straps above cross.
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# SUPPLY PINS
# The grid also makes pins of every rail and strap that reaches the edge. The top joins the lane
# from M8 alone, so only the M7 shapes stay pins.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
}
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save.tcl
