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
set edits {}
set file [open $::env(METAL_ECO_EDITS)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    if {[llength $words] != 3} {
        error "metal eco: '$line' is not a net, its old pin and its new pin"
    }
    lappend edits $words
}
close $file
if {![llength $edits]} {
    error "metal eco: $::env(METAL_ECO_EDITS) lists no edit"
}

# START CELLS
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CONNECTIONS
# Every old pin is freed before any new pin is taken, so that two nets can trade pins. A new pin must be
# open, freed by another edit, or alone on a net of its own: such a net then takes the freed old pin, so
# that the cell that no longer drives keeps an open net as it had before.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
set changed {}
set freed {}
set taken {}
foreach edit $edits {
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
foreach edit $edits {
    lassign $edit name from to
    set pin [find_pin $block $to]
    set other [$pin getNet]
    if {$other eq "NULL" || [dict exists $freed $to]} continue
    if {[llength [$other getITerms]] != 1 || [llength [$other getBTerms]]} {
        error "metal eco: $to is on [$other getName], which has other pins"
    }
    dict set lone $from $other
}
# The cells and nets of the change may be held against the repairs, as the revision pairs are. They are
# released while their pins move, and held again after.
set held {}
foreach edit $edits {
    lassign $edit name from to
    foreach object [list [[find_pin $block $from] getInst] [[find_pin $block $to] getInst] [$block findNet $name]] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}
foreach edit $edits {
    lassign $edit name from to
    [find_pin $block $from] disconnect
}
dict for {from other} $lone {
    [lindex [$other getITerms] 0] disconnect
    if {[$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
    }
}
foreach edit $edits {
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

foreach object $held {
    $object setDoNotTouch 1
}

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
