# Detailed routing

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage 12_grt

set reports $build/reports
file mkdir $reports

# Route on the tracks, on the layers that the floorplan set
# M1 is left to the rails and to the ways into the cell pins.
set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Stop on violations left
set violations [detailed_route_num_drvs]
puts "detailed route left $violations violations"
save_stage 13_drt
if {$violations > 0} {
  error "detailed route left $violations violations"
}
