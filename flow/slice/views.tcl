# Slice views for the top

set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage final

# Time the routes as the final stage extracted them
# Extraction in this session would leave the timer on its placement
# estimates, so the final SPEF is read in its place.
read_spef $build/final.spef

# Write the timing view of this session's corner
# The constraints are read without port drivers and with the scan controls
# free, so that the view holds the scan arcs and no driver delay.
set views $build/views
file mkdir $views
set names [dict create SS slow FF fast TT typical]
write_timing_model -library_name mda_slice_[dict get $names $corner] -cell_name mda_slice $views/mda_slice_[dict get $names $corner].lib

# Write the abstract, the netlist and the constraints once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mda_slice.lef
  write_verilog $views/mda_slice.v
  write_sdc $views/mda_slice.sdc
}
puts "wrote the $corner views of mda_slice"
