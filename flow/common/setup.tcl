# Libraries and common settings

set design $::env(MDA_DESIGN)
set level $::env(MDA_LEVEL)
set build $::env(MDA_BUILD)
set sdc $::env(MDA_SDC)
set platform $::env(MDA_PLATFORM)
set vt_list $::env(MDA_VT)

set_thread_count $::env(MDA_THREADS)
source flow/$level/config.tcl

# Read the technology, the cells of each flavour and the macros
set tags [dict create LVT L RVT R SLVT SL]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
foreach lef $::env(MDA_MACRO_LEFS) {
  read_lef $lef
}

# One corner a session, the slow one unless named
# Placement and repair aim at the slow corner, which binds setup. Views of a
# hardened level are written one corner a session. Stages behind the clock
# tree name both the slow and the fast corner in `corners`, so that their
# repairs see hold at the fast one.
set corner SS
if {[info exists ::env(MDA_CORNER)]} {
  set corner $::env(MDA_CORNER)
}
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner_name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach vt $vt_list {
    foreach group [list INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz AO_${vt}_${corner_name}_nldm_211120.lib.gz OA_${vt}_${corner_name}_nldm_211120.lib.gz SEQ_${vt}_${corner_name}_nldm_220123.lib] {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_$group
    }
  }
  set macro_libs $::env(MDA_MACRO_LIBS)
  if {[info exists ::env(MDA_MACRO_LIBS_$corner_name)]} {
    set macro_libs $::env(MDA_MACRO_LIBS_$corner_name)
  }
  foreach lib $macro_libs {
    read_liberty {*}$scene $lib
  }
}

# Keep repair to the cells that synthesis may use
# The small xp and x1p cells crowd the lower metals, DFFHQx4 has no scan twin,
# and asynchronous flops and latches have no place in this design. The DC
# clock gates need 106 ps of enable setup at SS against 58 for the plain
# ones, which the slice's input-to-gate paths can't spare.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFASRHQN* */DFFLQ* */DHL* */DLL* */ICG*DC_ASAP7*}]

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "saved stage $name"
}

# Load a stage with its constraints and wire model
# Behind the tree (::clock_tree_built set by the stage) the constraints are
# read once the wires are estimated, because the port delays then count from
# the mean clock arrival at the registers. Clock wires are estimated on
# their own layer, since the platform's value is far above it.
proc load_stage {name} {
  read_db $::build/$name.odb
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_sdc $::sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  puts "loaded stage $name"
}

# Report setup and hold at each corner of the session
proc report_stage {name} {
  set reports $::build/reports
  file mkdir $reports
  set file $reports/${name}_timing.rpt
  file delete $file
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    set line [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name $corner \
      [worst_slack -max {*}$scene] [total_negative_slack -max {*}$scene] \
      [worst_slack -min {*}$scene] [total_negative_slack -min {*}$scene]]
    puts $line
    set handle [open $file a]
    puts $handle $line
    close $handle
    report_checks -path_delay max {*}$scene -group_path_count 5 -format full_clock -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -path_delay min {*}$scene -group_path_count 5 -format full_clock -fields {slew capacitance fanout} -digits 1 >> $file
    report_clock_latency {*}$scene -digits 1 >> $file
    report_clock_skew {*}$scene -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_design_area >> $file
}
