source $::env(FLOW_DIR)/load.tcl

# PARASITICS
read_spef $::env(SPEF)

# VIEWS FOR THE TOP
# The SDC of this session has no driving cells, since the timing model would count the driver of the
# clock port into every arc. Each corner has a session of its own, because with several corners loaded
# the fast view would get the slow clock-to-output.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef
}
# A speed grade names its library apart from the release's, though the cell keeps its name.
set library [expr {[info exists ::env(VIEW_LIBRARY)] ? $::env(VIEW_LIBRARY) : $::env(TOP)}]
write_timing_model -library_name ${library}_[string tolower $corner] $::env(VIEW_OUT)_[string tolower $corner].lib
