source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

proc find_pin {block name} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        error "metal eco: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal eco: no pin $name"
    }
    return $iterm
}

# EDIT LIST
# Two forms. A line of three words moves a net from one pin to another, as the revision moves do. Otherwise
# a line creates a net, connects a pin to a net, or disconnects a pin, in the order of the list.
set moves {}
set steps {}
set file [open $::env(METAL_ECO_EDITS)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    switch -- [lindex $words 0] {
        create - disconnect {
            if {[llength $words] != 2} {
                error "metal eco: '$line' takes one name"
            }
            lappend steps $words
        }
        connect {
            if {[llength $words] != 3} {
                error "metal eco: '$line' is not a net and a pin"
            }
            lappend steps $words
        }
        default {
            if {[llength $words] != 3} {
                error "metal eco: '$line' is not a net, its old pin and its new pin"
            }
            lappend moves $words
        }
    }
}
close $file
if {![llength $moves] && ![llength $steps]} {
    error "metal eco: $::env(METAL_ECO_EDITS) lists no edit"
}

# START CELLS
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CONNECTIONS
# Every old pin of a move is freed before any new pin is taken, so that two nets can trade pins. A new pin
# must be open, freed by another move, or alone on a net of its own: such a net then takes the freed old
# pin, so that the cell that no longer drives keeps an open net as it had before.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
set changed {}
set freed {}
set taken {}
foreach edit $moves {
    lassign $edit name from to
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal eco: no net $name"
    }
    set pin [find_pin $block $from]
    if {[$pin getNet] ne $net} {
        error "metal eco: $from is not on $name"
    }
    if {[dict exists $taken $to]} {
        error "metal eco: $to is taken twice"
    }
    dict set freed $from 1
    dict set taken $to 1
    lappend changed $net
}
set lone {}
foreach edit $moves {
    lassign $edit name from to
    set pin [find_pin $block $to]
    set other [$pin getNet]
    if {$other eq "NULL" || [dict exists $freed $to]} continue
    if {[llength [$other getITerms]] != 1 || [llength [$other getBTerms]]} {
        error "metal eco: $to is on [$other getName], which has other pins"
    }
    dict set lone $from $other
}

# The cells and nets of the change may be held against the repairs, as the revision pairs and the spares
# are. They are released while their pins move, and held again after.
set held {}
proc release {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}
foreach edit $moves {
    lassign $edit name from to
    foreach object [list [[find_pin $block $from] getInst] [[find_pin $block $to] getInst] [$block findNet $name]] {
        release $object
    }
}
foreach edit $moves {
    lassign $edit name from to
    [find_pin $block $from] disconnect
}
dict for {from other} $lone {
    [lindex [$other getITerms] 0] disconnect
    if {[$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
    }
}
foreach edit $moves {
    lassign $edit name from to
    [find_pin $block $to] connect [$block findNet $name]
    puts "metal eco: $name moves from $from to $to"
}
dict for {from other} $lone {
    set pin [find_pin $block $from]
    if {[$pin getNet] eq "NULL"} {
        $pin connect $other
        puts "metal eco: [$other getName] moves to $from, which is open now"
    } else {
        puts "metal eco: [$other getName] is left with no pin"
        odb::dbNet_destroy $other
    }
}

# A pin is connected only while open, and a net is created only under a new name.
set created 0
set connected 0
set disconnected 0
foreach step $steps {
    switch -- [lindex $step 0] {
        create {
            set name [lindex $step 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal eco: net $name exists"
            }
            lappend changed [odb::dbNet_create $block $name]
            incr created
        }
        disconnect {
            set pin [find_pin $block [lindex $step 1]]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                error "metal eco: [lindex $step 1] is open already"
            }
            release [$pin getInst]
            release $net
            lappend changed $net
            $pin disconnect
            incr disconnected
        }
        connect {
            lassign $step word name target
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "metal eco: no net $name"
            }
            set pin [find_pin $block $target]
            if {[$pin getNet] ne "NULL"} {
                error "metal eco: $target is on [[$pin getNet] getName], not open"
            }
            release [$pin getInst]
            release $net
            $pin connect $net
            lappend changed $net
            incr connected
        }
    }
}
if {[llength $steps]} {
    puts "metal eco: $created nets created, $connected pins connected, $disconnected disconnected"
}

foreach object $held {
    $object setDoNotTouch 1
}
set changed [lsort -unique $changed]

# Each changed net keeps exactly one driver.
foreach net $changed {
    set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    if {$drivers != 1} {
        error "metal eco: [$net getName] has $drivers drivers"
    }
}

# ROUTE OF THE CHANGED NETS
# Only the changed nets lose their wires. The router keeps every other wire that is sound, though it may
# move one to make way, which the comparison of wires against the base shows.
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(STAGE_OUT).drc.rpt \
    -droute_end_iter 64 -verbose 1

# CHECKS OF THE STAGE
# A metal-only change leaves every cell and filler as it stood, and its route ends clean.
set differ [expr {abs([llength [$block getInsts]] - [dict size $start])}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] ||
        [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "metal eco: $name was added or changed"
        incr differ
    }
}
if {$differ} {
    error "metal eco: $differ cells differ from the start"
}
if {[file size $::env(STAGE_OUT).drc.rpt] > 0} {
    error "metal eco: the route left violations, see $::env(STAGE_OUT).drc.rpt"
}
set faults [check_wiring]
if {$faults > 0} {
    error "metal eco: $faults wiring faults"
}
set violations [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
if {$violations > 0} {
    error "metal eco: $violations antenna violations"
}

source $::env(FLOW_DIR)/save.tcl
