# Scan flop swap

source flow/common/setup.tcl
load_stage 5_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every DFFHQN for the SDFH of its size and flavour
# The kit's SDFH has only a QN output, like DFFHQN, so the swap keeps the
# function with SE low. The masters differ in pins, so each flop is made anew
# under its own name, on the same nets and in the same placement group. SI
# stays open until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
}
set swapped [llength $flops]

# Stop on any flop left without a scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}
puts "swapped $swapped flops for scan flops"

# Join the new flops' supplies
global_connect

save_stage 6_scan_swap
