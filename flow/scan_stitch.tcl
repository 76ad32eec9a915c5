source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# A flop belongs to the clock port that its clock pin reaches through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [$inst findITerm CLK]]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [clock_port [$inst findITerm A]]
        }
    }
    return ""
}

# Chain order: away from the scan pins over the first half of the chain's column, in rows of flops,
# then back over the other half, so that both ends of the chain lie near its pins.
proc serpentine {flops band upward} {
    set rows {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $flop]
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set sorted [lsort -real -index 0 [expr {$flip ? "-decreasing" : "-increasing"}] [dict get $rows $row]]
        lappend order {*}[lmap entry $sorted { lindex $entry 1 }]
        set flip [expr {!$flip}]
    }
    return $order
}

# The RTL ties the scan outputs low. That tie and its buffers go once a chain drives the port.
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            error "[[$net getBTerms] getName] is driven by [$inst getName], which is no tie or buffer"
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach upstream $inputs {
            if {[llength [$upstream getITerms]] == 1} {
                drop_driver $upstream
                odb::dbNet_destroy $upstream
            }
        }
    }
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A spare flop has its data, scan input and scan enable on tie cells and its output open. It is known by
# these connections, so a spare taken into use joins no chain here and shows as a flop on no chain.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc spare {inst} {
    set output [[$inst findITerm QN] getNet]
    return [expr {[tied [$inst findITerm D]] && [tied [$inst findITerm SI]] && [tied [$inst findITerm SE]] &&
                  ($output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)}]
}

# DOMAINS
set domains {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[spare $inst]} {
        incr spares
        continue
    }
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
if {$spares} {
    puts "scan stitch: $spares spare flops left out of the chains"
}
if {[dict exists $domains ""]} {
    error "[llength [dict get $domains {}]] scan flops reach no clock port, such as [[lindex [dict get $domains {}] 0] getName]"
}

# CHAINS
# Each clock's flops are cut into columns, one column to a chain, so no chain mixes domains.
set band [expr {[ord::microns_to_dbu 0.27] * $::env(SCAN_BAND_ROWS)}]
set chains {}
foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] clock scan_in scan_out
    dict lappend chains $clock [list $scan_in $scan_out]
}
dict for {clock ports} $chains {
    if {![dict exists $domains $clock]} {
        error "no scan flop is clocked by $clock"
    }
    set flops [lsort -real -index 0 [lmap flop [dict get $domains $clock] { list [lindex [$flop getLocation] 0] $flop }]]
    set count [llength $ports]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $ports $chain] scan_in scan_out
        set column [lmap entry [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] { lindex $entry 1 }]
        set half [expr {[llength $column] / 2}]
        set pins_low [expr {[[[$block findBTerm $scan_in] getBBox] yMin] < [[$block getDieArea] yMax] / 2}]
        set order [concat [serpentine [lrange $column 0 [expr {$half - 1}]] $band $pins_low] \
                          [serpentine [lrange $column $half end] $band [expr {!$pins_low}]]]

        # A synchronizer's first stage must not drive the scan output, or it feeds more than its second stage.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [matches_any [[lindex $order $last] getName] $::env(SCAN_NOT_LAST)]} {
            incr last -1
        }
        if {$last != [llength $order] - 1} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        set in_port [$block findBTerm $scan_in]
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $scan_in]
            $in_port connect $previous
        }
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName].scan]
                [$flop findITerm QN] connect $previous
            }
        }
        set out_port [$block findBTerm $scan_out]
        set out_net [$out_port getNet]
        drop_driver $out_net

        # The last flop's output also feeds its own logic. With SCAN_PORT_BUFFERS set, a buffer stands
        # between it and the port, so the port sees one known driver and the logic no outside load.
        if {[info exists ::env(SCAN_PORT_BUFFERS)] && $::env(SCAN_PORT_BUFFERS) && [llength [$previous getITerms]] > 1} {
            # Bus brackets in a cell name do not survive the parasitics' name mapping, so the name has none.
            set port_name [string map {[ _ ] {}} $scan_out]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${port_name}_buffer]
            [$buffer findITerm A] connect $previous
            set previous [odb::dbNet_create $block ${port_name}_buffered]
            [$buffer findITerm Y] connect $previous
            $buffer setLocation {*}[[lindex $order end] getLocation]
            $buffer setPlacementStatus PLACED
            global_connect
        }
        $out_port connect $previous
        odb::dbNet_destroy $out_net
        puts "scan chain $scan_in to $scan_out: [llength $order] flops on $clock"
    }
}

source $::env(FLOW_DIR)/save.tcl
