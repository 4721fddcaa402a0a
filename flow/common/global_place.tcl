# Timing-driven global placement

source flow/common/setup.tcl
load_stage 8_scan_stitch

# Buffer the ports
# Every port that switches gets its own buffer, placed with the rest.
buffer_ports -inputs -outputs

# Place for timing, anew from the stitched netlist
global_placement -timing_driven -density $place_density

save_stage 9_global_place
