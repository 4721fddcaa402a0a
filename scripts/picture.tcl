# Layout picture

# Read the layout as DEF
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die
# save_image finds no area of its own offscreen, so the die is given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[$block getTech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
# Hide the rails and the supply straps, which would cover the cells at this scale
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# Show cell density where the cells are too small to draw at this width
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
