source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# REVISION PAIRS
# Each revision bit is a tie-high and a tie-low cell. The one that drives the bit stays where placement put it,
# beside the ID read logic, on a legal site, and its open partner is put against it in the same row, so that a
# later release moves the bit by metal alone. Both are held there through the later legalizations.
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
set core [$block getCoreArea]
proc loaded {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set pairs 0
set taken {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*u_revision)\.u_tie_high$} $name -> prefix]} continue
    set high $inst
    set low [$block findInst $prefix.u_tie_low]
    if {$low eq "NULL"} {
        error "$name has no partner $prefix.u_tie_low"
    }
    set high_loaded [loaded [$high findITerm H]]
    set low_loaded [loaded [$low findITerm L]]
    if {$high_loaded == $low_loaded} {
        error "exactly one of $name and its partner must drive the bit"
    }
    lassign [expr {$high_loaded ? [list $high $low] : [list $low $high]}] used open

    # Synthesis leaves a net without loads on the open cell, which goes.
    set open_pin [$open findITerm [expr {$open eq $high ? "H" : "L"}]]
    set dangling [$open_pin getNet]
    if {$dangling ne "NULL"} {
        $open_pin disconnect
        odb::dbNet_destroy $dangling
    }

    lassign [$used getLocation] x y
    set y [expr {int(round(double($y) / $row_height)) * $row_height}]
    set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}]
    set orientation ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x + 2 * [[$used getMaster] getWidth] <= [$box xMax]} {
            set orientation [$row getOrient]
        }
    }
    if {$orientation eq ""} {
        error "no row holds $prefix at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    # Pairs in one row stand side by side.
    set width [expr {[[$used getMaster] getWidth] + [[$open getMaster] getWidth]}]
    foreach span [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
            set x $right
        }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $used setLocationOrient $orientation
    $used setLocation $x $y
    $open setLocationOrient $orientation
    $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $used setPlacementStatus FIRM
    $open setPlacementStatus FIRM

    # The repair gives each load of a tie net a tie cell of its own, which would leave a load behind when the
    # bit's wire moves. The bit's net and both cells stay as they are.
    [[$used findITerm [expr {$used eq $high ? "H" : "L"}]] getNet] setDoNotTouch 1
    $used setDoNotTouch 1
    $open setDoNotTouch 1
    puts [format "revision pair %s: %s drives the bit at (%.3f, %.3f), %s beside it" $prefix \
        [[$used getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[$open getMaster] getName]]
    incr pairs
}
if {$pairs != 8} {
    error "$pairs revision pairs found, not 8"
}

source $::env(FLOW_DIR)/save.tcl
