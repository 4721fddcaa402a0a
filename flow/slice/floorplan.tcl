# Slice floorplan

source flow/common/setup.tcl

read_verilog $::env(MDA_NETLIST)
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

# Size the outline
# The slice stands tall at 1:2, and its core is sized so that cells, scan
# flops, taps and the five macros fill 48% of it after repair. Width and
# height are kept to multiples of 0.432 and 2.16 um, which hold whole sites,
# rows and tracks, so that the mirrored copies at the top stay on track.
set target_utilization 0.48
set repair_growth 1.08
set scan_growth 0.0729
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set placed_area [expr {($cell_area + $flops * $scan_growth) * $repair_growth + $macro_area}]
set core_area [expr {$placed_area / $target_utilization}]
if {[info exists ::env(MDA_SLICE_OUTLINE)]} {
  lassign $::env(MDA_SLICE_OUTLINE) width height
} else {
  set height [expr {ceil(sqrt(2.0 * $core_area) / 2.16) * 2.16}]
  set width [expr {ceil($core_area / $height / 0.432) * 0.432}]
}
puts [format "cells %.1f um2, flops %d, macros %.1f um2, outline %.3f x %.3f um, expected utilization %.1f%%" \
  $cell_area $flops $macro_area $width $height [expr {100.0 * $placed_area / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Route on M2 to M5, and keep the top of the slice free for the spine
set_routing_layers -signal M2-M5 -clock M4-M5

save_stage 1_floorplan
