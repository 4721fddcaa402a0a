# Placement repair

source flow/common/setup.tcl
load_stage 9_global_place

set reports $build/reports
file mkdir $reports

# Repair slew, load and fanout, then setup on placement wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Join the supplies of the cells added here
global_connect

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/placed_wns.rpt
report_tns -digits 1 > $reports/placed_tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {slew capacitance fanout input_pin} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > $reports/placed_ends.rpt
report_design_area > $reports/placed_area.rpt
puts "worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"

write_verilog $build/$design.placed.v
save_stage 10_repair
