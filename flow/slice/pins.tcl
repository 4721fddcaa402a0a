# Slice pin placement

source flow/common/setup.tcl
load_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[$block getTech] getDbUnitsPerMicron]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Order the pins
# All pins stand on the east edge, the one that faces the spine in u_slice0,
# from the north end down: clock and test first, then the input beat, then the
# output beat. Buses keep their bit order.
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
set order {}
foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out* in_valid in_tag* in_offset* in_length* in_kind in_direction in_format* in_last in_data* in_hold out_valid out_tag* out_direction out_last out_error out_data_offset* out_meta_offset* out_word_kind* out_dword_valid* out_data*} {
  foreach name [port_bits $pattern] {
    if {$name ni $order} {
      lappend order $name
    }
  }
}
set all_ports [llength [$block getBTerms]]
set unplaced [expr {$all_ports - [llength $order]}]
if {$unplaced != 0} {
  error "$unplaced ports have no place in the pin order"
}

# Place them on M4 tracks, two tracks apart
# M4 tracks run at 48 nm from 12 nm, so each pin takes every other track from
# 1.2 um below the north corner.
set pitch 0.096
set y [expr {floor(($die_top - 1.2 - 0.012) / 0.048) * 0.048 + 0.012}]
foreach name $order {
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts [format "placed %d pins on the east edge from %.3f down to %.3f um" [llength $order] [expr {$y + $pitch * [llength $order]}] [expr {$y + $pitch}]]

save_stage 3_pins
