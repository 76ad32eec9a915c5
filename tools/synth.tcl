# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set libs $::env(PLATFORM_DIR)/lib/NLDM
set lefs $::env(PLATFORM_DIR)/lef
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the cells come before the macros.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# Only flops with a scan twin, and no scan flops yet: the layout swaps them after the floorplan.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*}

# DESIGN RULES
# Registers keep their names and values so that the RTL check pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be dissolved into its clock.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Tie cells that the RTL places hold the revision field, which a metal change can move, so neither cell
# of a pair may go and no constant may be folded across them. Synthesis makes its own tie cells only
# later, so the filter finds the RTL's alone.
set tie_cells [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $tie_cells]} {
    set_dont_touch $tie_cells
}

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
write_register_record $out/synth.registers.tsv
report_results > $out/synth.results.txt
report_cell_usage > $out/synth.cells.txt
report_estimate -path_count 4 > $out/synth.estimate.txt
report_checks -path_count 20 > $out/synth.paths.txt
