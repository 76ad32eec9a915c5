source $::env(FLOW_DIR)/load.tcl
source $::env(PLAN)

# OUTLINE
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# CHANNELS
# The channels between the lanes of one side carry the pixel buses alone, so rows that cross a
# channel are cut back to the spine.
set block [ord::get_db_block]
lassign [lmap edge $spine { ord::microns_to_dbu $edge }] spine_left spine_right
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign [lmap edge $channel { ord::microns_to_dbu $edge }] left bottom right top
        if {[$box yMin] < $top && [$box yMax] > $bottom} {
            set site [$row getSite]
            set step [$site getWidth]
            set name [$row getName]
            set orientation [$row getOrient]
            odb::dbRow_destroy $row
            odb::dbRow_create $block $name $site $spine_left [$box yMin] $orientation HORIZONTAL \
                [expr {($spine_right - $spine_left) / $step}] $step
            break
        }
    }
}

source $::env(FLOW_DIR)/save.tcl
