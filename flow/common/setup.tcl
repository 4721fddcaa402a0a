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
# hardened level are written one corner a session.
set corner SS
if {[info exists ::env(MDA_CORNER)]} {
  set corner $::env(MDA_CORNER)
}
set lib_dir $platform/lib/NLDM
foreach vt $vt_list {
  foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach lib $::env(MDA_MACRO_LIBS) {
  read_liberty $lib
}

# Keep repair to the cells that synthesis may use
# The small xp and x1p cells crowd the lower metals, DFFHQx4 has no scan twin,
# and asynchronous flops and latches have no place in this design.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFASRHQN* */DFFLQ* */DHL* */DLL*}]

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "saved stage $name"
}

# Load a stage with its constraints and wire model
proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::sdc
  source $::platform/setRC.tcl
  puts "loaded stage $name"
}
