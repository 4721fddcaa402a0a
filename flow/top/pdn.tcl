# Top power grid

source flow/common/setup.tcl
load_stage 4_tapcell

# Join the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Resistance of the power layers
# The platform gives M8 and M9 none, which stops the grid's own analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Core grid
# Rails on M1 and M2 and M5 straps feed the cells of the strips, the spine
# and the channels. M6 to M9 form the mesh over the whole die, M6 crossing the
# slices' M5 supply pins. The grid's pins are its M9 straps, where the bumps
# land. M6 and M7 straps are sparse, because the spine's buses run on them.
# M8 and M9 carry nothing else, so they stand every 10.8 um: each slice draws
# about 28 mW, and at 43.2 um its current ran up to 20 um along M7 and M8
# and dropped 11% of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.02
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts: pdngen's default arrays break the via spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice grid
# Each slice brings its supplies as M5 straps, and the static analysis draws
# each strap's current from one point on it. Over the slices M6 carries no
# bus, so the slice grid lays its own M6 straps every 1.08 um across them,
# joined to the M5 pins below and the M7 straps above, which keeps that
# current's way along the thin M5 short. It adds M7 straps every 5.4 um under
# the M8 mesh too: with the core grid's M7 every 21.6 um, the slices' 31.9 mW
# of the workload dropped 2.57% at their middle, against 2.5 allowed.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mda_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# Keep cells out of the two edge rows until fill
# The pins along the south and north edges stop the M5 straps short of the
# die's edge, so over the spine the rail on the edge itself has no via up to
# the grid. Hold buffers beside the host pins drew their current along 100 um
# of that rail and dropped 2.66% of the supply, against 2.5% allowed. The
# blockages leave out the rows' fixed end and tap cells.
set block [ord::get_db_block]
set die_area [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockages 0
foreach span [list [list 0 $row_height] [list [expr {[$die_area yMax] - $row_height}] [$die_area yMax]]] {
  lassign $span y0 y1
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set x [$die_area xMin]
  foreach cell [lsort -integer -index 0 $fixed] {
    lassign $cell cell_x0 cell_x1
    if {$cell_x0 > $x} {
      odb::dbBlockage_create $block $x $y0 $cell_x0 $y1
      incr blockages
    }
    set x [expr {max($x, $cell_x1)}]
  }
  if {$x < [$die_area xMax]} {
    odb::dbBlockage_create $block $x $y0 [$die_area xMax] $y1
    incr blockages
  }
}
puts "edge rows kept free until fill by $blockages blockages"

save_stage 5_pdn
