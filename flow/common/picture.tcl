foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# DISPLAY
# The supply grid is left out unless asked for, since its rails would cover
# the cells.
set supply [expr {[info exists ::env(PICTURE_SUPPLY)] ? "true" : "false"}]
foreach {control visible} {
  "Tracks/*" false
  "Misc/Instances/Names" true
  "Misc/Scale bar" true
} {
  gui::set_display_controls $control visible $visible
}
gui::set_display_controls "Nets/Power" visible $supply
gui::set_display_controls "Nets/Ground" visible $supply

# At the scale of the whole top the cells are too small to draw, so the
# picture shows their density instead.
if {[info exists ::env(PICTURE_DENSITY)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# The image is written only once the console has printed something.
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $scale}] [expr {double([$die yMin]) / $scale}] \
  [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]
puts "picture $::env(PICTURE_PNG) of $area"
gui::fit
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
