# Slice views for the top

source flow/common/setup.tcl
read_db $build/10_repair.odb
read_sdc $sdc
source $platform/setRC.tcl

# Write the timing view of this session's corner
# The constraints are read without port drivers and with the scan controls
# free, so that the view holds the scan arcs and no driver delay.
set views $build/views
file mkdir $views
set names [dict create SS slow FF fast TT typical]
estimate_parasitics -placement
write_timing_model -library_name mda_slice_[dict get $names $corner] -cell_name mda_slice $views/mda_slice_[dict get $names $corner].lib

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mda_slice.lef
}
puts "wrote the $corner views of mda_slice"
