source $::env(FLOW_DIR)/load.tcl

# WELL TAPS
# Row ends get a tap as their end cap, and the halo keeps rows clear of the macros' pins.
set tap TAPCELL_ASAP7_75t_R
tapcell -tapcell_master $tap -endcap_master $tap -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source $::env(FLOW_DIR)/save.tcl
