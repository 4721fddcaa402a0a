# Clock tree

set corners {SS FF}
source flow/common/setup.tcl
load_stage 10_repair

set block [ord::get_db_block]

# Find the clock source nets
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend root_nets [$bterm getNet]
    }
  }
}

# Take the memories off the clock
# The tree builder would give the macros a tree of their own, balanced on
# their insertion delay, and clock them well ahead of the registers. Their
# clock pins are hung on the register tree once it stands.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_detached_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $root_nets} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
}

# Take the memories' clock gates off the clock as well
# A gate that clocks nothing but memory pins stands in for the buffer that a
# free-running memory pin gets below, so it is hung on the register tree the
# same way, beside its memory, and its enable meets the leaf registers'
# latency less one stage.
set detached_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set memory_only [expr {[llength $sinks] > 0}]
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] ni $clock_detached_masters} {
      set memory_only 0
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {$memory_only && [$clock_pin getNet] ne "NULL" && [$clock_pin getNet] in $root_nets} {
    lappend detached_gates [list $clock_pin [lindex $sinks 0]]
    $clock_pin disconnect
  }
}
puts "detached [llength $detached] macro clock pins and [llength $detached_gates] memory clock gates"

# Build the tree
# The router's own tree options, such as its skew bound, come from the make
# include.
set tree_options {}
if {[info exists ::env(MDA_CTS_OPTIONS)]} {
  set tree_options $::env(MDA_CTS_OPTIONS)
}
if {[info exists clock_tree_options]} {
  lappend tree_options {*}$clock_tree_options
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# Find the leaf nets of the register tree
# The walk follows buffers and inverters from the clock ports, not clock
# gates, and keeps the nets that reach register clock pins upright.
proc leaf_nets {roots} {
  set leaves {}
  set queue [lmap net $roots { list $net 0 }]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV)} $name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [string match INV* $name]}]]
        }
      } elseif {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Distance in microns from the nearest register clock pin of a net to a point
proc sink_distance {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set best [expr {min($best, ($dx + $dy) / 1000.0)}]
  }
  return $best
}

# Net that drives the buffer of a leaf net
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Hang the memories on the register tree
# Each macro clock pin gets a buffer of its own beside it, fed from the
# parent of the leaf whose registers lie nearest, so that it sees the leaf
# registers' latency and its wire loads no leaf.
set leaves [leaf_nets $root_nets]
if {([llength $detached] || [llength $detached_gates]) && ![llength $leaves]} {
  error "the clock tree has no leaf net to hang the macros on"
}
set dbu [[$block getTech] getDbUnitsPerMicron]
foreach iterm $detached {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e9
  foreach net $leaves {
    set distance [sink_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [parent_net $best]
  $iterm connect $parent
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macro_clock -net_name macro_clock
  puts [format "%s behind a buffer on %s, the parent of %s (registers %.1f um away)" $pin [$parent getName] [$best getName] $best_distance]
}

# Hang the memory clock gates on the register tree
# Each gate takes the parent of the leaf nearest its memory's clock pin and
# stands a little into the rows beside that pin, where the rail is fed from
# both sides. The gates of one memory go two rows apart, on rails of their
# own, since two of them on one rail end next to the macro broke the slice's
# IR-drop limit. They are locked while the other cells are legalized around
# them.
set row_ys [lsort -unique -integer [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates_placed [dict create]
foreach entry $detached_gates {
  lassign $entry clock_pin macro_pin
  set gate [$clock_pin getInst]
  set macro [$macro_pin getInst]
  set box [$macro_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e9
  foreach net $leaves {
    set distance [sink_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [parent_net $best]
  $clock_pin connect $parent
  $gate swapMaster [[ord::get_db] findMaster $clock_macro_gate]

  set order [expr {[dict exists $gates_placed [$macro getName]] ? [llength [dict get $gates_placed [$macro getName]]] : 0}]
  set index [lsearch -exact [lmap row_y $row_ys { expr {$row_y <= $y && $y < $row_y + $row_height} }] 1]
  if {$index < 0} {
    error "no row at the clock pin of [$macro getName]"
  }
  set index [expr {$index + 2 * $order < [llength $row_ys] ? $index + 2 * $order : $index - 2 * $order}]
  set inset [expr {round($clock_gate_inset * $dbu)}]
  set macro_box [$macro getBBox]
  if {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set gate_x [expr {[$macro_box xMin] - $inset - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + $inset}]
  }
  set row ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[lindex [$candidate getOrigin] 1] == [lindex $row_ys $index] && [$row_box xMin] <= $gate_x && $gate_x < [$row_box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row beside the clock pin of [$macro getName]"
  }
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set gate_x [expr {$row_x + round(double($gate_x - $row_x) / $site_width) * $site_width}]
  $gate setOrient [$row getOrient]
  $gate setLocation $gate_x $row_y
  $gate setPlacementStatus LOCKED
  dict lappend gates_placed [$macro getName] $index
  puts [format "%s beside %s/%s in row %d on %s, the parent of %s (registers %.1f um away)" [$gate getName] \
    [$macro getName] [[$macro_pin getMTerm] getName] $index [$parent getName] [$best getName] $best_distance]
}
detailed_placement
foreach entry $detached_gates {
  [[lindex $entry 0] getInst] setPlacementStatus PLACED
}

# Read the constraints again with the tree built
# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]

# Mean clock latency at a clock's registers, macros aside
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "clock $clock reaches no register"
  }
  expr {$total / $count}
}

# Delay the trees of related clocks to the first one's latency
# Paths between clk and axi_clk are timed as synchronous, but the tree
# builder balances each clock alone, and the small AXI tree would be clocked
# hundreds of ps ahead. A chain of buffers at its root takes up the
# difference, measured at the slow corner.
foreach clock [lrange $clock_balanced 1 end] {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set root [[$block findBTerm [get_full_name $port]] getNet]
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set target [mean_latency [lindex $clock_balanced 0]]
  set added 0
  while {1} {
    set gap [expr {$target - [mean_latency $clock]}]
    if {$gap < $clock_balance_step / 2.0 || $added >= 64} {
      break
    }
    insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets [$root getName]] -location $location -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr added
  }
  puts [format "delayed %s by %d buffers, %.1f ps from the latency of %s" $clock $added $gap [lindex $clock_balanced 0]]
}
detailed_placement
report_stage 11_cts_tree

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 11_cts
save_stage 11_cts
