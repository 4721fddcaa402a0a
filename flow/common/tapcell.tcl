# Tap and end cells

source flow/common/setup.tcl
load_stage 3_pins

# Cut the rows around macros and tap them
# Taps every 25 um keep each cell well within the kit's 30 um of a tap, and
# the 1.08 um halo keeps cells off the macro edges, clear for the macros' pins.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 1.08 -halo_width_y 1.08

save_stage 4_tapcell
