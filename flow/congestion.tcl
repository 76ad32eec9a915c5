# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set_thread_count $::env(THREADS)

# GLOBAL ROUTE
# Overflow is let through here, unlike in the stage, because the map matters most when the route fails.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion -verbose

# HEAT MAP
# The map is set in full, since the viewer would otherwise start from the settings of an earlier session.
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Layer All
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
