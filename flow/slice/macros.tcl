# Slice macro placement

source flow/common/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[$block getTech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the macros by their masters
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_of fakeram_256x64]
set trackers [macros_of fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $trackers] != 1} {
  error "expected four edge-store banks and one tracker, found [llength $banks] and [llength $trackers]"
}

# Place the edge store in two columns at the south end
# Bank pins lie on the west edge of the macro. The outer column is mirrored so
# that its pins face east, the inner column keeps R0 against the east edge,
# and the two columns face each other across the logic between them.
# Banks of one column stand four M4 tracks apart, because the lowest pin of
# the upper bank would otherwise lie against the corner of the lower bank's
# obstruction, closer than the M4 spacing allows.
set bank_width 16.72
set bank_height 42.0
set bank_gap 0.192
foreach bank [lrange $banks 0 1] row {0 1} {
  place_macro -macro_name $bank -location [list $core_left [expr {$core_bottom + $row * ($bank_height + $bank_gap)}]] -orientation MY
}
foreach bank [lrange $banks 2 3] row {0 1} {
  place_macro -macro_name $bank -location [list [expr {$core_right - $bank_width}] [expr {$core_bottom + $row * ($bank_height + $bank_gap)}]] -orientation R0
}

# Place the tracker at the north edge near the slice pins
# Its pins face west into the logic, and the room east of it carries the
# ingress and egress registers beside the pins, wide enough for tapped rows.
set tracker_width 8.36
set tracker_height 28.0
set tracker_clearance 16.2
place_macro -macro_name [lindex $trackers 0] \
  -location [list [expr {$core_right - $tracker_clearance - $tracker_width}] [expr {$core_top - $tracker_height}]] -orientation R0

foreach name [concat $banks $trackers] {
  puts "$name [[$block findInst $name] getPlacementStatus] [[$block findInst $name] getOrient]"
}

save_stage 2_macros
