source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF)

# WORST PATHS THROUGH THE CHANGE
# Every net that the edit list names, at the session's corner: the worst setup and hold slack of a path
# through it and the endpoint of that path.
set out [open $::env(PATHS_OUT) w]
puts $out "net\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
set names {}
set file [open $::env(METAL_ECO_EDITS)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in {create connect}} {
        lappend names [lindex $words 1]
    }
}
close $file
foreach name [lsort -unique $names] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        error "changed paths: no net $name"
    }
    set row [list $name]
    foreach kind {max min} {
        set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            lappend row [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
        } else {
            lappend row - -
        }
    }
    puts $out [join $row \t]
}
close $out
