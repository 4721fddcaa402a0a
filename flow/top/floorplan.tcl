# Top floorplan

source flow/common/setup.tcl

read_verilog $::env(MDA_NETLIST)
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster mda_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]

# Measure the spine's cells
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# Stack the outline from south to north
# South strip, south slices, channel, north slices and north strip. The
# channel is 4.344 um, an odd number of M4 half-pitches, so that the mirrored
# north slices keep their M4 pins on the top's M4 tracks. The north strip
# rounds the height up to whole rows and tracks (2.16 um).
set south_strip 8.64
set channel 4.344
set height [expr {ceil(($south_strip + 2 * $slice_height + $channel + 8.64) / 2.16) * 2.16}]
set north_strip [expr {$height - $south_strip - 2 * $slice_height - $channel}]

# Size the spine between the slice columns
# The spine, strips and channel together hold the spine's cells, grown by the
# scan flops and repair, at 55% of their rows.
set spine_utilization 0.55
set repair_growth 1.08
set scan_growth 0.0729
set placed_area [expr {($cell_area + $flops * $scan_growth) * $repair_growth}]
set free_area [expr {$placed_area / $spine_utilization}]
set width [expr {ceil(($free_area / $height + 2 * $slice_width) / 0.432) * 0.432}]

# Widen the spine to the pins of its busier edge
# The pins of each edge stand at least two M5 tracks apart within the
# spine's width. The south edge, with the host streams, the AXI4-Lite slave
# and the test pins, holds the most.
set south_pins 0
set north_pins 0
foreach bterm [$block getBTerms] {
  if {[string match buf_* [$bterm getName]]} {
    incr north_pins
  } else {
    incr south_pins
  }
}
set pin_span [expr {max($south_pins, $north_pins) * 2 * 0.048 + 2.0}]
set width [expr {max($width, ceil((2 * $slice_width + $pin_span) / 0.432) * 0.432)}]
set spine [expr {$width - 2 * $slice_width}]
puts [format "spine cells %.1f um2, flops %d, outline %.3f x %.3f um, spine %.3f um, strips %.3f and %.3f um" \
  $cell_area $flops $width $height $spine $south_strip $north_strip]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Route signals on M2 to M7; M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7

save_stage 1_floorplan
