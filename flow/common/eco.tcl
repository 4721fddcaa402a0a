# Timing ECO on the routed layout

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage 14_fill

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Time the extracted routes, one parasitic annotation for each corner
# A single read_spef with two corners loaded leaves the fast corner's hold a
# few picoseconds off the sign-off figure.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/reports/15_eco_routed.spef
write_spef $spef
foreach corner_name $corners {
  read_spef -corner $corner_name $spef
}
report_stage 15_eco_routed

# Find the ends that miss
set worst_setup [expr {min([worst_slack -max -corner SS], [worst_slack -max -corner FF])}]
set worst_hold [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
puts [format "routed layout: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]

# Leave the routed layout as it is when every end meets its target
if {$worst_setup >= $eco_setup_target && $worst_hold >= $eco_hold_target} {
  puts "eco: every end meets its target, the routed layout stands"
  save_stage 15_eco
} else {
  # Note each cell and its master before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on the extracted routes
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin $eco_setup_target -hold_margin $eco_hold_target

  # Place only new and resized cells
  # The others are locked around the legalisation, so that their wires stay valid.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $changed] new or resized cells"

  # Reroute the nets of the changed cells
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  set bottom_layer [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
  set top_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"

  # Fill the rows again
  set filler_masters {}
  foreach vt $vt_list {
    foreach cell $filler_cells {
      lappend filler_masters ${cell}_ASAP7_75t_[dict get $tags $vt]
    }
  }
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  drt::check_drc -output_file $reports/eco_fill_drc.rpt
  save_stage 15_eco
  if {$violations > 0} {
    error "eco: detailed route left $violations violations"
  }
}
