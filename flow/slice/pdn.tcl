# Slice power grid

source flow/common/setup.tcl
load_stage 4_tapcell

# Join the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. Vertical M5 straps, one VDD and one VSS
# every 4.32 um (90 M5 tracks), feed the rails and cross the macros' M4 supply
# bars. The M5 straps are the slice's supply pins, which the top's grid meets
# from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.02
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro grid
# The memories bring their supplies as horizontal M4 bars, joined to the M5
# straps that pass over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage 5_pdn
