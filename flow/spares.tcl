source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# GROUP CONTENTS
# Kind, cell and its output pin. Every input is tied low by the group's own tie cell, every output is open.
set kinds {
    inv_x1 INVx1_ASAP7_75t_R Y
    inv_x2 INVx2_ASAP7_75t_R Y
    buf_x2 BUFx2_ASAP7_75t_R Y
    buf_x4 BUFx4_ASAP7_75t_R Y
    nand2 NAND2xp5_ASAP7_75t_R Y
    nor2 NOR2xp33_ASAP7_75t_R Y
    aoi22 AOI22xp5_ASAP7_75t_R Y
    oai22 OAI22xp5_ASAP7_75t_R Y
    ao22 AO22x1_ASAP7_75t_R Y
    xor2 XOR2xp5_ASAP7_75t_R Y
    xnor2 XNOR2xp5_ASAP7_75t_R Y
    tiehi TIEHIx1_ASAP7_75t_R H
    flop0 SDFHx1_ASAP7_75t_R QN
    flop1 SDFHx1_ASAP7_75t_R QN
}

# GROUPS
set plan [open $::env(SPARE_PLAN)]
gets $plan
set row_height [ord::microns_to_dbu 0.27]
set created 0
while {[gets $plan line] >= 0} {
    lassign $line group x y clock room
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set room [ord::microns_to_dbu $room]
    set clock_net [[$block findBTerm $clock] getNet]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tielo]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]

    foreach {kind master output} $kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
        }
        lappend members $inst
    }

    # Row by row from the group's start, each row filled up to the width that the plan found free there. The
    # placement repair legalizes them with the rest.
    set row 0
    set offset 0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$offset > 0 && $offset + $width > $room} {
            incr row
            set offset 0
        }
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
    }

    # Gates and ties stay as they are through every repair. The flops stay free, since the tree builder
    # must take them as leaves.
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    incr created [llength $members]
}
close $plan
global_connect
puts "spares: $created cells"

source $::env(FLOW_DIR)/save.tcl
