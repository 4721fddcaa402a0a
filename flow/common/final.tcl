# Final layout and reports

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/setup.tcl
if {![info exists final_stage]} {
  set final_stage 14_fill
}
load_stage $final_stage

set reports $build/reports
file mkdir $reports

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical_masters} {
    lappend physical_masters $master
  }
}
write_verilog -remove_cells $physical_masters $build/$design.routed.v

# Time the extracted routes at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/final.spef
}
report_stage final
report_cell_usage
puts "saved final layout"
