# First global placement

source flow/common/setup.tcl
load_stage 6_scan_swap

# Place once for wire length alone
# This placement only orders the scan chains and is thrown away after them.
global_placement -density $place_density -skip_routability

save_stage 7_place_first
