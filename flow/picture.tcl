# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The supply straps would hide the cells of a placed layout, so its picture leaves them out. A routed
# layout's picture keeps them (PICTURE_SUPPLY=1).
if {![info exists ::env(PICTURE_SUPPLY)] || !$::env(PICTURE_SUPPLY)} {
    foreach net {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
