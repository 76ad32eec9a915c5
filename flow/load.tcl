# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# Stages time at SS. The views of a partition are written in one session for each corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DESIGN
if {$::env(STAGE_IN) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $::env(STAGE_IN)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
