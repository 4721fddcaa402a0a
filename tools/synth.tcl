# Synthesis with gatesyn

# Settings from tools.mk
set top $::env(MDA_TOP)
set out $::env(MDA_OUT)
set sdc $::env(MDA_SDC)
set rtl $::env(MDA_RTL)
set vt_list $::env(MDA_VT)
set threads $::env(MDA_THREADS)
set lib_dir $::env(MDA_LIB_DIR)
set macro_libs $::env(MDA_MACRO_LIBS)
set boxes [expr {[info exists ::env(MDA_BLACKBOX)] ? $::env(MDA_BLACKBOX) : ""}]

set_thread_count $threads

# Read the slow corner cells, every flavour, then the macros
# The first file sets the time unit (ps), so the memories' Liberty (ns) goes last.
set tags [dict create LVT L RVT R SLVT SL]
foreach vt $vt_list {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Bar cells the flow does not use
# DFFHQx4 has no scan twin, and only DFFHQN flops are swapped for SDFH after
# the floorplan. The small xp and x1p cells crowd the lower metals, scan
# flops come later. Clock gates are only those that the RTL instantiates, since
# no gating is inferred.
set dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFASRHQN* DFFLQ* DHL* DLL*}
set_dont_use -quiet $dont_use

# Keep registers as written
# Registers that are constant or equal from reset on stay, so that sign-off
# can pair every flop of the netlist with one of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the design
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl

read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -effort medium -stages $out/stages
report_results

# Write the netlist and its figures
write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
