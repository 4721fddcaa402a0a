# Global routing

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage 11_cts

set reports $build/reports
file mkdir $reports

# Route on the layers that the floorplan set
# Overflow stops the stage, since a congested route only gets worse in
# detailed routing.
set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_stage 12_grt_routed
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage 12_grt
save_stage 12_grt
