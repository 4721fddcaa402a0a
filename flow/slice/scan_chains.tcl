# Slice scan chains

source flow/common/setup.tcl
load_stage 7_place_first
source flow/common/scan_stitch.tcl

set block [ord::get_db_block]

# Collect the scan flops
# Every flop of the slice runs on clk, so the four chains share one order.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[clock_port $inst] ne "clk"} {
      error "[$inst getName] is not clocked from clk"
    }
    lappend flops $inst
  }
}

# Order them in 5.4 um bands and cut four chains
set ordered [serpentine $flops 5.4]
set chains [split_chains $ordered 4]
set names {}
foreach chain $chains k {0 1 2 3} {
  stitch_chain "scan_in\[$k\]" "scan_out\[$k\]" $chain
  lappend names $k
}
report_chains $names $chains

save_stage 8_scan_stitch
