foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# PATCH
# The spares in use are highlighted in one colour and the nets that the
# patch routed again or tapped in another. Only those nets are drawn, over
# the part of the strip where the patch lies.
foreach {control visible} {
  "Tracks/*" false
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/Names" false
  "Misc/Scale bar" true
} {
  gui::set_display_controls $control visible $visible
}

# The last name on each line is the object's name in the layout.
proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [string trim [read $channel]] "\n"] {
    lappend names [lindex [regexp -all -inline {\S+} $line] end]
  }
  close $channel
  return $names
}

set left Inf
set bottom Inf
set right -Inf
set top -Inf
foreach name [read_names $::env(PICTURE_CELLS)] {
  set inst [$block findInst $name]
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
# Each group in use gets its name beside it.
array set group_place {}
set channel [open $::env(PICTURE_CELLS)]
foreach line [split [string trim [read $channel]] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  regexp {^(spare_\d+)_} [lindex $fields 0] -> group
  set box [[$block findInst [lindex $fields end]] getBBox]
  set group_place($group) [list [expr {double([$box xMin]) / $scale}] [expr {double([$box yMax]) / $scale + 4.0}]]
}
close $channel
foreach group [array names group_place] {
  lassign $group_place($group) x y
  gui::add_label $x $y $group
}

foreach name [read_names $::env(PICTURE_NETS)] {
  set net [$block findNet $name]
  gui::focus_net $net
  gui::highlight_net $name 1
}

# The image is written only once the console has printed something.
set margin [expr {150.0 * $scale}]
set die [$block getDieArea]
set area [list [expr {max($left - $margin, [$die xMin]) / $scale}] [expr {max($bottom - $margin, [$die yMin]) / $scale}] \
  [expr {min($right + $margin, [$die xMax]) / $scale}] [expr {min($top + $margin, [$die yMax]) / $scale}]]
puts "picture $::env(PICTURE_PNG) of $area"
gui::fit
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
