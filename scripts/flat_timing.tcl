# Flat timing of mda_top

# Pick the corner and the mode
# The slow corner is judged for setup and the fast one for hold, one corner
# and one mode a session, as sign-off does.
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
if {$corner ni {SS FF}} {
  puts "flat timing: FLAT_CORNER must be SS or FF, not $corner"
  exit 1
}
if {$mode ni {func shift}} {
  puts "flat timing: SIGNOFF_MODE must be func or shift, not $mode"
  exit 1
}
set check [dict get {SS max FF min} $corner]
set check_name [dict get {max setup min hold} $check]
set run "$mode $corner $check_name"
set report_file $::env(FLAT_REPORT)
set paths_file $::env(FLAT_PATHS)
set report_lines [list "flat $run"]
set started [clock seconds]

# Write the report so far and stop
proc fail {message} {
  lappend ::report_lines "FAIL: $message"
  set handle [open $::report_file w]
  puts $handle [join $::report_lines \n]
  close $handle
  puts "flat $::run: FAIL $message"
  exit 1
}

proc note {message} {
  puts "flat $::run: $message ([expr {[clock seconds] - $::started}] s)"
}

# Check the inputs
set lib_dir $::env(FLAT_LIB_DIR)
set libs {}
foreach vt $::env(FLAT_VT) {
  foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    lappend libs $lib_dir/asap7sc7p5t_$group
  }
}
set memory_cells {fakeram_256x64 fakeregfile_64x64}
foreach cell $memory_cells {
  lappend libs $lib_dir/$cell.lib
}
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
foreach file [list $slice_netlist $top_netlist $slice_spef $top_spef $sdc {*}$libs] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
sta::set_thread_count $::env(FLAT_THREADS)

# Read the corner's cells and the memories
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}
note "read [llength $libs] libraries"

# Link the top with the slice as a module
if {[catch {read_verilog $slice_netlist} message] || [catch {read_verilog $top_netlist} message]} {
  fail "read_verilog: $message"
}
if {[catch {link_design mda_top} message] || !$message} {
  fail "link_design mda_top: $message"
}
set slice_copies {u_slice0 u_slice1 u_slice2 u_slice3}
foreach copy $slice_copies {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || ![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "mda_slice"} {
    fail "$copy is not linked as an mda_slice module"
  }
}

# Count leaf cells and refuse black boxes
# OpenSTA links a cell without Liberty as a black box with only a warning.
set leaf_count 0
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_count
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] cells without Liberty, first [lindex $black_boxes 0]"
}
lappend report_lines "cells: $leaf_count leaf instances, slices [join $slice_copies {, }]"
note "linked mda_top with $leaf_count cells"

# Read the parasitics of the top and of each slice copy
if {[catch {read_spef $top_spef} message]} {
  fail "read_spef $top_spef: $message"
}
foreach copy $slice_copies {
  if {[catch {read_spef -path $copy $slice_spef} message]} {
    fail "read_spef -path $copy $slice_spef: $message"
  }
}
note "read the parasitics"

# Count drivers without parasitics
# A driver whose net has no load (an unused full-adder output) has no wire
# in either SPEF. It is listed apart and does not fail the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed annotation report: [string range $annotation 0 200]"
}
set unannotated {}
set unloaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unannotated] + [llength $unloaded] != $unannotated_count} {
  fail "annotation report lists [expr {[llength $unannotated] + [llength $unloaded]}] of $unannotated_count unannotated drivers"
}
lappend report_lines "parasitics: [llength $unannotated] unannotated and $partial partially annotated drivers with loads, [llength $unloaded] drivers without load"
foreach name [lrange $unannotated 0 19] {
  lappend report_lines "  unannotated $name"
}

# Derate the memories by 10%
# The memories ship a typical view only. The top's constraints carry no such
# derate because the slices are macros there.
set memories [get_lib_cells [lmap cell $memory_cells {string cat */ $cell}]]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Read the constraints behind the clock tree
# The port budgets count from the mean clock arrival, which the constraints
# measure only once the tree is flagged as built and the parasitics are in.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]

note "read $sdc in $mode mode"

# Record the mean clock arrival that the port budgets count from
# The registers inside the slices count here too, while the top's own
# sign-off sees only its own.
set clock_means {}
foreach clock {clk axi_clk} {
  lappend clock_means [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
lappend report_lines "mean clock arrival at the registers: [join $clock_means {, }] ps"
note "mean clock arrival"

# Measure the slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set violators [sta::endpoint_violation_count $check]
set ends [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  fail "no $check_name paths found"
}
lappend report_lines [format "%s: WNS %.1f TNS %.1f ps, %d violating endpoints" $check_name $worst $total $violators]

# List paths with the levels they pass
proc list_paths {title ends} {
  lappend ::report_lines "$title:"
  if {![llength $ends]} {
    lappend ::report_lines "  none"
    return
  }
  lappend ::report_lines [format "  %8s  %-13s  %-22s  %s" slack clocks levels "startpoint -> endpoint"]
  foreach end [lrange $ends 0 4] {
    set levels {}
    foreach point [get_property $end points] {
      set side top
      regexp {^(u_slice\d+)/} [get_full_name [get_property $point pin]] -> side
      if {[lindex $levels end] ne $side} {
        lappend levels $side
      }
    }
    set clocks {}
    foreach clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
      lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    }
    lappend ::report_lines [format "  %8.1f  %-13s  %-22s  %s -> %s" [get_property $end slack] [join $clocks >] [join $levels >] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

list_paths "worst $check_name paths" $ends

# List the worst paths across the slice boundary
set boundary [get_pins [lmap copy $slice_copies {string cat $copy /*}]]
set crossing [find_timing_paths -path_delay $check -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
list_paths "worst $check_name paths across the slice boundary" $crossing
note "listed the paths"

# Measure the paths between the two clocks at this corner
# Both checks are read in every session, since the skew that a chip may
# leave between the clk and axi_clk pins follows from the setup and the hold
# slack of these paths in each direction.
if {$mode eq "func"} {
  foreach pair {{clk axi_clk} {axi_clk clk}} {
    lassign $pair from to
    foreach pair_check {max min} {
      set pair_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $pair_check \
                       -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $pair_ends]} {
        fail "no [dict get {max setup min hold} $pair_check] paths from $from to $to"
      }
      set pair_end [lindex $pair_ends 0]
      lappend report_lines [format "between clocks %s > %s %s: worst slack %.1f ps, %s -> %s" $from $to \
        [dict get {max setup min hold} $pair_check] [get_property $pair_end slack] \
        [get_full_name [get_property $pair_end startpoint]] [get_full_name [get_property $pair_end endpoint]]]
    }
  }
  note "measured the paths between the clocks"
}

# Write the worst paths in full
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $paths_file
report_checks -path_delay $check -through $boundary -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths_file

# Judge the run
set problems {}
if {$worst < 0} {
  lappend problems "negative $check_name slack"
}
if {[llength $unannotated] || $partial} {
  lappend problems "[expr {[llength $unannotated] + $partial}] loaded drivers without full parasitics"
}
set verdict [expr {[llength $problems] ? "FAIL: [join $problems {, }]" : "PASS"}]
lappend report_lines "run time: [expr {[clock seconds] - $started}] s"
lappend report_lines $verdict
set handle [open $report_file w]
puts $handle [join $report_lines \n]
close $handle
puts [format "flat %s: WNS %.1f TNS %.1f ps, %d violating endpoints, %d unannotated drivers, %d s: %s" \
  $run $worst $total $violators [expr {[llength $unannotated] + $partial}] [expr {[clock seconds] - $started}] $verdict]
if {[llength $problems]} {
  exit 1
}
