# Layout picture of an ECO, its cells highlighted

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
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the cells that the ECO added, as its cell report lists them
set handle [open $::env(PICTURE_CELLS)]
set count 0
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+\S+\s+[0-9.]+\s+[0-9.]+} $line -> name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    select -type Inst -name [$inst getName] -highlight 0
    incr count
  }
}
close $handle
if {$count == 0} {
  error "no cell of $::env(PICTURE_CELLS) is in the layout"
}
puts "highlighted $count cells"
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
