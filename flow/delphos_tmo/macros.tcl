source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# Instances of one master, by name.
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    return $found
}

proc place_in_slots {master slots} {
    set found [instances_of $master]
    if {[dict size $found] != [llength $slots]} {
        error "[dict size $found] instances of $master for [llength $slots] slots"
    }
    foreach name [lsort -dictionary [dict keys $found]] slot $slots {
        lassign $slot x y orientation
        place_macro -macro_name $name -location "$x $y" -orientation $orientation -exact
        [dict get $found $name] setPlacementStatus FIRM
    }
}

# LANES
# u_lane0 to u_lane3 go north-west, south-west, north-east and south-east.
place_in_slots tmo_lane $lane_slots

# SRAMS
dict for {master slots} $macro_slots {
    place_in_slots $master $slots
}

source $::env(FLOW_DIR)/save.tcl
