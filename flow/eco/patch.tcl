# Functional ECO on the routed top

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/eco/config.tcl

set reports $build/reports
file mkdir $reports

# Load the released layout
read_db $eco_start
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "loaded $eco_start"
source flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$block getTech] getDbUnitsPerMicron]
source $eco_patch

# Note every start cell and its place
set start_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start layout"

# Open the router's incremental window before the first edit
# Fillers leave the rows first, so that the new cells find free sites.
remove_fillers
set_global_routing_layer_adjustment [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]-[[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName] $routing_adjustment
global_route -start_incremental

# Keep the nets whose pins change, for rerouting
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# Find a cell by its netlist name, brackets escaped or not
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Find the net of a reference in the patch
# A port that the release buffered is read behind its buffer, as the logic
# behind the port reads it.
set new_nets [dict create]
proc resolve {ref} {
  set block $::block
  if {[dict exists $ref new]} {
    set name [dict get $ref new]
    if {![dict exists $::new_nets $name]} {
      set net [odb::dbNet_create $block $name]
      if {$net eq "NULL"} {
        error "eco: net $name already exists"
      }
      dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
  }
  if {[dict exists $ref port]} {
    set bterm [$block findBTerm [dict get $ref port]]
    if {$bterm eq "NULL"} {
      error "eco: no port [dict get $ref port]"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set gate [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$gate getMaster] getName]]} {
        return [[$gate findITerm Y] getNet]
      }
    }
    return $net
  }
  lassign [dict get $ref driver] name pin
  set inst [find_cell $name]
  if {$inst eq "NULL"} {
    error "eco: the layout has no cell $name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${::eco_prefix}net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Add the registers as scan flops
# The kit's scan flop has the plain flop's QN and CLK and adds SE and SI, as
# the release's scan swap made them. SE and SI are joined with the chains.
set registers {}
set added {}
foreach register [dict get $patch registers] {
  set plain [dict get $register master]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $plain -> size flavour]} {
    error "eco: no scan flop for $plain"
  }
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  # Brackets in a register's name are part of it, not a bus index, and the
  # database keeps them escaped, as the release's own flops are.
  set name [string map {[ \\[ ] \\]} [dict get $register name]]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: the layout already has a cell $name"
  }
  [$inst findITerm QN] connect [resolve [dict get $register pins QN]]
  lappend registers [list $inst [dict get $register pins CLK clock]]
  lappend added $inst
}
puts "eco: added [llength $registers] registers"

# Add the gates
foreach gate [dict get $patch gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $gate master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $gate name]]
  if {$inst eq "NULL"} {
    error "eco: the layout already has a cell [dict get $gate name]"
  }
  dict for {pin ref} [dict get $gate pins] {
    set net [resolve $ref]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}
puts "eco: added [expr {[llength $added] - [llength $registers]}] gates"

# Reconnect the changed pins
foreach connection [dict get $patch connections] {
  set inst [find_cell [dict get $connection inst]]
  if {$inst eq "NULL"} {
    error "eco: the layout has no cell [dict get $connection inst]"
  }
  set iterm [$inst findITerm [dict get $connection pin]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [resolve [dict get $connection net]]
  $iterm connect $net
  touch $net
}
puts "eco: reconnected [llength [dict get $patch connections]] pins"

# Remove the logic that nothing reads any more
# Starting from the nets that lost a load, a gate or buffer whose outputs
# drive nothing goes, and its inputs are looked at in turn. Registers, macros
# and ports stay.
proc unread {net} {
  expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]}
}
set removed {}
set queue [dict keys $touched]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![unread $net]} {
    continue
  }
  set gate [[lindex [$net getITerms] 0] getInst]
  set master [[$gate getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || [[$gate getMaster] isBlock]} {
    continue
  }
  set alive 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} {
      set alive 1
    }
  }
  if {$alive} {
    continue
  }
  set inputs {}
  foreach iterm [$gate getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
    touch $pin_net
  }
  lappend removed [list [$gate getName] $master]
  set outputs [lmap iterm [$gate getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
  odb::dbInst_destroy $gate
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
  lappend queue {*}$inputs
}
set expected [lsort [dict get $patch dead]]
set removed_names [lsort [lmap entry $removed { lindex $entry 0 }]]
puts "eco: removed [llength $removed] cells that nothing reads, [llength $expected] of the synthesized netlist's expected"
foreach name $expected {
  if {$name ni $removed_names && [find_cell $name] ne "NULL"} {
    error "eco: $name should be unread but still drives a load"
  }
}

# Place the new cells
set unplaced [dict create]
foreach inst $added {
  dict set unplaced [$inst getName] $inst
}

# A new flop fed straight from a start flop sits beside it, so that a pin
# register's sample stays in its edge strip and the hop stays short.
proc feeding_flop {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [catch {$driver getInst} gate] || ![dict exists $::start_cells [$gate getName]]} {
      return ""
    }
    set master [[$gate getMaster] getName]
    if {[string match SDFH* $master]} {
      return $gate
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set iterm [$gate findITerm A]
  }
  return ""
}
foreach entry $registers {
  set inst [lindex $entry 0]
  set gate [feeding_flop [$inst findITerm D]]
  if {$gate eq ""} {
    continue
  }
  set box [$gate getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  dict unset unplaced [$inst getName]
}

# Pull each new cell to the mean of what it connects to
# A start net counts by its driver, since the new cell is one more load of
# it; a new net counts by all its cells that have a place.
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  if {[catch {$driver getInst} gate]} {
    set box [$driver getBBox]
    return [list [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
  }
  return [list [instance_centre $gate]]
}
proc place_pass {movable unplaced} {
  set placed_now {}
  foreach inst $movable {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {[dict exists $::new_nets [$net getName]]} {
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell ne $inst && ![dict exists $unplaced [$cell getName]]} {
            lappend points [instance_centre $cell]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        lappend points {*}[driver_point $net]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {round($x / [llength $points] * $::dbu)}] [expr {round($y / [llength $points] * $::dbu)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend placed_now [$inst getName]
  }
  return $placed_now
}

# Tap a start signal at the point of its buffer tree nearest the new cell
# Repair buffered many start nets on their way across the die. The buffers
# do not invert, so every net of the tree carries the same signal, and the
# nearest one saves a wire back to the root.
proc tree_nets {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [catch {$driver getInst} gate] || ![dict exists $::start_cells [$gate getName]] ||
        ![regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
      break
    }
    set net [[$gate findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 400} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $::start_cells [$gate getName]] && [regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
        set out [[$gate findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}
proc retap {movable} {
  set moved 0
  foreach inst $movable {
    lassign [instance_centre $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [dict exists $::new_nets [$net getName]] ||
          [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set best $net
      set best_distance 1e9
      foreach candidate [tree_nets $net] {
        set point [driver_point $candidate]
        if {[llength $point] == 0} {
          continue
        }
        lassign [lindex $point 0] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance - 0.5} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        touch $best
        incr moved
      }
    }
  }
  return $moved
}

set movable [dict values $unplaced]
for {set pass 0} {$pass < 8 && [dict size $unplaced] > 0} {incr pass} {
  foreach name [place_pass [dict values $unplaced] $unplaced] {
    dict unset unplaced $name
  }
}
if {[dict size $unplaced] > 0} {
  error "eco: no place found for [dict keys $unplaced]"
}
for {set round 0} {$round < 6} {incr round} {
  set moved [retap $movable]
  place_pass $movable {}
  puts "eco: placement round $round, $moved pins moved to a nearer point of their start net"
}

# Keep the new flops of the port modules in their edge strip
# The strips lie below and above the macros, and the pin registers of each
# port live there. Each such flop takes the free gap in a strip row nearest
# its start, and stays there while the rest is legalized.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set south_edge [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box yMin }]]
set north_edge [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMax }]]
set strip_flops {}
foreach {prefix side} $eco_strips {
  switch -- $side {
    south {
      lassign [list -1 $south_edge] y_low y_high
    }
    north {
      lassign [list $north_edge 1e12] y_low y_high
    }
    default {
      error "eco: strip side $side is neither south nor north"
    }
  }
  set members {}
  foreach entry $registers {
    set inst [lindex $entry 0]
    if {[string match $prefix* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    continue
  }

  # Find the rows of the strip and what occupies them
  set strip_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      lappend strip_rows $row
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || $inst in $members} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} {
      continue
    }
    foreach row $strip_rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Put each flop in the nearest gap of its width
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set box [$inst getBBox]
    set want_x [$box xMin]
    set want_y [$box yMin]
    set best ""
    foreach row $strip_rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set intervals [lsort -integer -index 0 [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]]
      set cursor [$row_box xMin]
      lappend intervals [list [$row_box xMax] [$row_box xMax]]
      foreach interval $intervals {
        lassign $interval low high
        set gap_low [expr {[$row_box xMin] + int(ceil(double($cursor - [$row_box xMin]) / $site)) * $site}]
        if {$low - $gap_low >= $width} {
          set x [expr {max($gap_low, min($want_x, $low - $width))}]
          set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
          set cost [expr {abs($x - $want_x) + abs([$row_box yMin] - $want_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $row]
          }
        }
        set cursor [expr {max($cursor, $high)}]
      }
    }
    if {$best eq ""} {
      error "eco: no free gap in the strip for [$inst getName]"
    }
    lassign $best cost x row
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
    lappend strip_flops $inst
  }
  set first [lindex $members 0]
  puts "eco: [llength $members] flops of $prefix* placed in their strip, [$first getName] at [instance_centre $first]"
}

# Legalize the new cells alone
# Every start cell is locked, so only new cells move into free sites.
set locked {}
foreach inst [concat [$block getInsts]] {
  if {([dict exists $start_cells [$inst getName]] || $inst in $strip_flops) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the clock source of every start flop, through the tree's buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[catch {$driver getInst} gate]} {
      return "port:[$driver getName]"
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$gate getMaster] getName]]} {
      return "driver:[$gate getName]/[[$driver getMTerm] getName]"
    }
    set iterm [$gate findITerm A]
  }
  return ""
}
set flops_by_source [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
    dict lappend flops_by_source [clock_source [$inst findITerm CLK]] $inst
  }
}

# Trace the spine's chains, to name the chain of each flop
# A hop between flops may pass hold buffers, one after another.
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach hop $nets {
      foreach iterm [$hop getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set gate [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $gate
        }
        if {[regexp {^(BUF|HB|INV)} [[$gate getMaster] getName]]} {
          set out [[$gate findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# Follow every chain from its scan input
# The chains that enter a macro at once hold no start flop and are left out.
set chain_of [dict create]
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> k]} {
    lappend chain_ports [list $k $bterm]
  }
}
foreach entry [lsort -integer -index 0 $chain_ports] {
  lassign $entry k bterm
  set net [$bterm getNet]
  set length 0
  while {[set next [next_in_chain $net]] ne ""} {
    dict set chain_of [$next getName] $k
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length > 0} {
    puts "eco: chain $k holds $length start flops"
  }
}
if {[dict size $chain_of] == 0} {
  error "eco: no scan chain of the start layout holds a flop"
}

# Hang each new flop on the leaf of its nearest start flop of the same
# clock source, take the same branch of the shift enable, and put it in that
# flop's chain just ahead of it
# Neighbours on one leaf see the least skew, which keeps hold on the new
# flop-to-flop paths and on the scan hop short.
set report [open $reports/eco_registers.rpt w]
puts $report [format "%-48s %-44s %-22s %5s %8s" register anchor clock_net chain distance]
foreach entry $registers {
  lassign $entry inst clock_ref
  if {[dict exists $clock_ref port]} {
    set source "port:[dict get $clock_ref port]"
  } else {
    lassign [dict get $clock_ref driver] name pin
    set source "driver:$name/$pin"
  }
  if {![dict exists $flops_by_source $source]} {
    error "eco: no start flop is clocked from $source"
  }
  lassign [instance_centre $inst] x y
  set best ""
  set best_distance 1e9
  foreach flop [dict get $flops_by_source $source] {
    if {![dict exists $chain_of [$flop getName]]} {
      continue
    }
    lassign [instance_centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chained start flop is clocked from $source"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  set enable_net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  touch $enable_net
  set anchor_si [$best findITerm SI]
  set chain_net [$anchor_si getNet]
  [$inst findITerm SI] connect $chain_net
  touch $chain_net
  $anchor_si disconnect
  set own [[$inst findITerm QN] getNet]
  $anchor_si connect $own
  touch $own
  dict set chain_of [$inst getName] [dict get $chain_of [$best getName]]
  puts $report [format "%-48s %-44s %-22s %5d %8.1f" [$inst getName] [$best getName] [$clock_net getName] [dict get $chain_of [$best getName]] $best_distance]
}
close $report
puts "eco: hung [llength $registers] flops on the tree and the chains ([file tail $reports/eco_registers.rpt])"

# Check that no start cell moved and count what changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $moved start cells moved, $resized resized"
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# Reroute only the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
set handle [open $reports/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Report the new nets by their span
set spans {}
dict for {name net} $new_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [instance_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend spans [list $name [llength $xs] $span]
  }
}
set handle [open $reports/eco_new_nets.rpt w]
foreach entry [lsort -real -decreasing -index 2 $spans] {
  puts $handle [format "%-48s %4d pins %8.1f um" {*}$entry]
}
close $handle

# Repair slew, load and timing on the new nets alone
# Every start cell and every start net is marked untouchable, so repair can
# only size new cells and buffer new nets. A start net that only gained a load
# (a leaf of the shift enable, a scan hop, a read-mux input) is left as
# routed, since buffering it would change wires that the patch need not touch.
estimate_parasitics -global_routing
report_stage eco_patched
global_route -start_incremental
# The strip flops keep their size, so that they keep their gap in the strip.
set frozen_cells [lmap inst $strip_flops { $inst getName }]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend frozen_cells [$inst getName]
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
    lappend frozen_nets [$net getName]
  }
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]

# Lock the start cells and the strip flops through repair and legalization
# Repair may move a driver towards its loads, which a routed start cell and
# a flop placed in its strip must not do.
set locked {}
foreach inst [$block getInsts] {
  if {([dict exists $start_cells [$inst getName]] || $inst in $strip_flops) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_nets]

# Legalize what repair added
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco_repaired.rpt
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst findITerm Y] ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr repaired
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr new_cells
  }
}
puts "eco: $new_cells cells added with repair, of which $repaired buffers"

# Report every added cell, and the start driver behind each new buffer
proc first_start_driver {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "?"
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      return "?"
    }
    if {[catch {$driver getInst} gate]} {
      return "port [$driver getName]"
    }
    if {[dict exists $::start_cells [$gate getName]] || ![regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set inst $gate
  }
  return "?"
}
set handle [open $reports/eco_cells.rpt w]
puts $handle [format "%-52s %-24s %9s %9s  %s" cell master x y "driven from"]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  lassign [instance_centre $inst] x y
  set from ""
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set from [first_start_driver $inst]
  }
  puts $handle [format "%-52s %-24s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] $x $y $from]
}
foreach entry $removed {
  puts $handle [format "%-52s %-24s %9s %9s  %s" [lindex $entry 0] [lindex $entry 1] - - removed]
}
close $handle

# Check again that no start cell moved or changed size
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "eco: after repair, $moved start cells moved and $resized resized"
if {$moved > 0 || $resized > 0} {
  error "eco: repair moved or resized start cells"
}

# Judge the patch on the global routes
estimate_parasitics -global_routing
report_stage eco_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/eco_grt_electrical.rpt
save_stage eco_grt

# Route the changed nets in detail, unless only the global routes are judged
if {[info exists ::env(MDA_ECO_STOP)] && $::env(MDA_ECO_STOP) eq "grt"} {
  puts "eco: stopped after global route"
} else {
  set bottom_layer [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
  set top_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  save_stage 13_drt
  if {$violations > 0} {
    error "eco: detailed route left $violations violations"
  }
}
