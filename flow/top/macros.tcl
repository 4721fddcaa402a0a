# Top slice placement

source flow/common/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set slice_master [[ord::get_db] findMaster mda_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Place the slices in two mirrored pairs about the spine
# Slice pins lie at the north end of the east edge in R0. MX puts them at the
# south end, MY on the west edge and R180 at the south end of the west edge,
# so that all four groups face the spine and meet at the hub in its middle.
set south_strip 8.64
set channel 4.344
set south [expr {$south_strip}]
set north [expr {$south_strip + $slice_height + $channel}]
set east [expr {$width - $slice_width}]
set places [dict create \
  u_slice0 [list 0 $south R0] \
  u_slice1 [list 0 $north MX] \
  u_slice2 [list $east $south MY] \
  u_slice3 [list $east $north R180]]
dict for {name place} $places {
  lassign $place x y orient
  if {[$block findInst $name] eq "NULL"} {
    error "no slice $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

foreach name [dict keys $places] {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  puts [format "%s at %.3f %.3f %s %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
}

# Keep the pin capture and launch registers in the edge strips
# The host and AXI4-Lite side is captured and launched in the south strip and
# the buffer side in the north one, beside their pins.
set height [expr {[$die yMax] / double($dbu)}]
proc strip_region {name modules box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach module $modules {
      if {[string match "$module.*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "$name holds $members cells"
}
strip_region south_strip {u_south_port} [list 0 0 $width $south_strip]
strip_region north_strip {u_north_port} [list 0 [expr {$north + $slice_height}] $width $height]

save_stage 2_macros
