source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# CURVE BANKS
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        dict set banks [$inst getName] $inst
    }
}
if {[dict size $banks] != [llength $bank_slots]} {
    error "[dict size $banks] instances of $bank_master for [llength $bank_slots] slots"
}
foreach name [lsort [dict keys $banks]] slot $bank_slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location "$x $y" -orientation $orientation -exact
    [dict get $banks $name] setPlacementStatus FIRM
}

source $::env(FLOW_DIR)/save.tcl
