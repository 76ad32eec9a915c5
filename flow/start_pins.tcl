source $::env(FLOW_DIR)/load.tcl
source $::env(START_PINS)

# OUTLINE
# The level keeps the outline of the layout that its pins come from.
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $edge }]
foreach edge $outline start $start_die {
    if {abs($edge - $start) > 0.0005} {
        error "outline $outline differs from the start's $start_die"
    }
}

# PINS
# Each signal pin takes the shapes that it has in the start, so the level drops into its place.
set tech [[ord::get_db] getTech]
foreach pin $start_pins {
    lassign $pin name shapes
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the start's pin $name is not a port of [$block getName]"
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
        $bpin setPlacementStatus PLACED
    }
}
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "[llength $missing] ports have no pin in the start: [lrange $missing 0 9]"
}
puts "pins: [llength $start_pins] pins from the start"

source $::env(FLOW_DIR)/save.tcl
