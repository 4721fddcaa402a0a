# Top views for the chip

set ::clock_tree_built 1
source flow/common/setup.tcl

set views $build/views
file mkdir $views

# Drop the port drivers from a copy of the constraints
# The top's constraints give every input a driver, the clock ports too, and
# the timing model would count that driver into every arc.
set handle [open $sdc]
set text [read $handle]
close $handle
regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text
if {[regexp -line {^[^#]*set_driving_cell} $text]} {
  error "$sdc still sets a port driver"
}
set sdc $build/mda_top_view_$corner.sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

load_stage final

# Time the routes as the final stage extracted them
# Extraction in this session would leave the timer on its placement
# estimates, so the final SPEF is read in its place.
read_spef $build/final.spef

# Write the timing view of this session's corner
set names [dict create SS slow FF fast TT typical]
write_timing_model -library_name mda_top_[dict get $names $corner] -cell_name mda_top $views/mda_top_[dict get $names $corner].lib

# Write the abstract and the netlist once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mda_top.lef
  write_verilog $views/mda_top.v
}
puts "wrote the $corner views of mda_top"
