# Top scan chains

source flow/common/setup.tcl
load_stage 7_place_first
source flow/common/scan_stitch.tcl

set block [ord::get_db_block]

# Collect the spine's scan flops by clock
# Chains 0 to 15 run through the slices, as the RTL wires them. The spine's
# clk flops take chains 16 to 22 and its axi_clk flops chain 23, so no chain
# mixes the clocks.
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [clock_port $inst] {
    clk {
      lappend core_flops $inst
    }
    axi_clk {
      lappend axi_flops $inst
    }
    default {
      error "[$inst getName] is clocked from neither clk nor axi_clk"
    }
  }
}

# Check the slices' chains
for {set k 0} {$k < 16} {incr k} {
  set slice [$block findInst "u_slice[expr {$k / 4}]"]
  set pin [$slice findITerm "scan_in\[[expr {$k % 4}]\]"]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "scan_in\[$k\]"} {
    error "scan_in\[$k\] does not reach its slice"
  }
}

# Order flops by their clock net, then along bands
# Neighbours in a chain then share a clock gate and its leaf buffers. Flops of
# different per-entry gates differ by up to 60 ps at the fast corner once the
# tree is built, and ordering by place alone took about 37,000 hold buffers
# on scan inputs. Each gate's group follows the bands by its first flop.
proc gate_order {insts band} {
  set groups [dict create]
  foreach inst [serpentine $insts $band] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  dict for {clock_net members} $groups {
    lappend ordered {*}$members
  }
  return $ordered
}

# Order the spine flops and cut the chains
set chains [concat [split_chains [gate_order $core_flops 10.8] 7] [split_chains [gate_order $axi_flops 10.8] 1]]
set names {}
foreach chain $chains k {16 17 18 19 20 21 22 23} {
  stitch_chain "scan_in\[$k\]" "scan_out\[$k\]" $chain
  lappend names $k
}
report_chains $names $chains

save_stage 8_scan_stitch
