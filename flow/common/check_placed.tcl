# Checks at the end of placement

source flow/common/setup.tcl
set stage 10_repair
if {[info exists ::env(MDA_CHECK_STAGE)]} {
  set stage $::env(MDA_CHECK_STAGE)
}
read_db $build/$stage.odb
source $platform/setRC.tcl

set failures 0
proc fail {text} {
  puts "CHECK FAIL: $text"
  incr ::failures
}

# Read the constraints with every object query watched
# A pattern that matches nothing is a constraint that covers nothing, so each
# pattern of each query is tried alone.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
    if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] > 0} {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {[llength [uplevel 1 [list ::watched_COMMAND -quiet {*}$options [list $pattern]]]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}
source $sdc
foreach item $unmatched {
  fail "constraint matches nothing: $item"
}
puts "constraints read, [llength $unmatched] unmatched patterns"

# Find unconstrained endpoints and other gaps
set gaps $build/reports/check_setup.rpt
file delete $gaps
estimate_parasitics -placement
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $gaps
if {![file exists $gaps]} {
  fail "check_setup wrote no report"
} else {
  set handle [open $gaps]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[string match Warning* $line]} {
      fail "check_setup: $line"
    }
  }
}

# Hold the macros to the floorplan
set block [ord::get_db_block]
set tech [$block getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orients} {
    fail "macro $name is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "checked [llength $macros] macros"

# Every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "checked $supply_pins supply pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# Every cell placed legally
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

if {$failures} {
  puts "PLACED CHECK FAILED: $failures faults"
  exit 1
}
puts "PLACED CHECK PASSED"
