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
# The cells' current reaches M2 through single-cut stacks at each M5 strap, and at 4.32 um a stack fed
# 44 uA of a clock buffer's row and dropped 2.8 mV of the 3.2 mV there. M5 at 2.16 um halves that.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
# The top feeds the lane through the M7 straps alone, and with its whole current entering M7 at mid-height
# the top's drop check read 12 mV at the lanes with M7 at 8.64 um. At 4.32 um, twice the straps share it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 4.32 -offset 2.16

# DATAPATH BETWEEN THE BANKS
# The blend multipliers draw most current here. Extra M6 straps go halfway between those above, so
# that M2 to M4 keep their tracks for the blend and normalization paths.
lassign $bank_band_x left right
lassign $bank_band_y bottom top
set first [expr {ceil($bottom / 4.32) * 4.32}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset $first \
    -number_of_straps [expr {int(($top - $first) / 4.32) + 1}]

# Vias from M6 to M7 at the kit's default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# CURVE BANKS
# Their supply is on M4 straps inside the outline. Each bank draws about 4 mW, a sixth of the lane, and
# with two M5 straps a rail over a bank the west column read 3.0 mV of drop against 1.3 mV at the
# datapath beside it. M5 straps in between the core's take the pitch over each bank column to 1.08 um.
# A macro grid with straps of its own cut the core's straps around the banks, and its M6 straps met
# the core's M7 in split via arrays that broke the V6 spacing rule, so the core grid carries them.
set block [ord::get_db_block]
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
    }
}
dict for {low high} $columns {
    set low [expr {double($low) / [$block getDbUnitsPerMicron]}]
    set high [expr {double($high) / [$block getDbUnitsPerMicron]}]
    set first [expr {ceil(($low - 0.54) / 2.16) * 2.16 + 0.54}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset $first \
        -number_of_straps [expr {int(($high - $first) / 2.16) + 1}]
}

define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# SUPPLY PINS
# The grid makes pins of every rail and strap that reaches the edge. The top joins the lane from M8
# alone, so every M7 strap, and nothing else, becomes a pin.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set shapes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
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
