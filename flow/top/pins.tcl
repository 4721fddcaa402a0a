# Top pin placement

source flow/common/setup.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc ordered {patterns} {
  set order {}
  foreach pattern $patterns {
    foreach name [port_bits $pattern] {
      if {$name ni $order} {
        lappend order $name
      }
    }
  }
  return $order
}

# Order the pins of each edge
# The south edge takes the host streams at its two ends and the clocks,
# resets, test and AXI4-Lite pins between them. The north edge takes the
# buffer streams alike.
set south [ordered {host_in_valid host_in_ready host_in_tag* host_in_offset* host_in_length* host_in_kind host_in_nsid* host_in_last host_in_data*
  scan_in* axi_aw* axi_w* axi_b* rst_n clk axi_clk axi_rst_n scan_en test_mode axi_ar* axi_r* scan_out*
  host_out_data* host_out_valid host_out_ready host_out_tag* host_out_offset* host_out_length* host_out_kind host_out_last host_out_error}]
set north [ordered {buf_in_valid buf_in_ready buf_in_tag* buf_in_offset* buf_in_length* buf_in_kind buf_in_nsid* buf_in_last buf_in_data*
  buf_out_data* buf_out_valid buf_out_ready buf_out_tag* buf_out_offset* buf_out_length* buf_out_kind buf_out_last buf_out_error}]
set placed [expr {[llength $south] + [llength $north]}]
set unplaced [expr {[llength [$block getBTerms]] - $placed}]
if {$unplaced != 0} {
  error "$unplaced ports have no place in the pin order"
}

# Spread each edge's pins evenly on M5 tracks under the spine
# The capture and launch registers sit between their pins and the hub, so the
# pins keep to the spine's width, where the strip meets the spine. M5 tracks
# run at 48 nm from 12 nm.
set slice_width [expr {[[[ord::get_db] findMaster mda_slice] getWidth] / double($dbu)}]
proc spread {names edge_y left right} {
  set first [expr {int(ceil(($left - 0.012) / 0.048))}]
  set tracks [expr {int(floor(($right - 0.012) / 0.048)) - $first}]
  set step [expr {$tracks / [llength $names]}]
  if {$step < 2} {
    error "[llength $names] pins do not fit the edge"
  }
  set offset [expr {($tracks - $step * ([llength $names] - 1)) / 2}]
  set index 0
  foreach name $names {
    set x [expr {0.012 + 0.048 * ($first + $offset + $index * $step)}]
    place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -force_to_die_boundary
    incr index
  }
  puts [format "placed %d pins every %d tracks (%.3f um) from %.3f to %.3f um" [llength $names] $step [expr {$step * 0.048}] \
    [expr {0.012 + 0.048 * ($first + $offset)}] [expr {0.012 + 0.048 * ($first + $offset + $step * ([llength $names] - 1))}]]
}
spread $south 0 $slice_width [expr {$width - $slice_width}]
spread $north $height $slice_width [expr {$width - $slice_width}]

save_stage 3_pins
