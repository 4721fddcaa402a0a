# Fill

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/setup.tcl
load_stage 13_drt

set reports $build/reports
file mkdir $reports

# Free the rows kept empty during placement
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill the rows
# Decaps go first and fillers close the rest, so that every row is whole for
# the wells and the rails.
set filler_masters {}
foreach vt $vt_list {
  foreach cell $filler_cells {
    lappend filler_masters ${cell}_ASAP7_75t_[dict get $tags $vt]
  }
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# Check the routes against the fill
drt::check_drc -output_file $reports/fill_drc.rpt
save_stage 14_fill
