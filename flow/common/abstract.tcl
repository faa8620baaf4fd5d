source [file join [file dirname [info script]] ../$::env(FLOW_LEVEL)/setup.tcl]

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set source_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "7_place"}]
set corners [list $corner]
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build_dir/abstract"}]
file mkdir $abstract_dir

# CONSTRAINTS
# The port drivers name a cell of the slow library, which would count its
# delay into every arc of the view. The view is written without them.
set channel [open $sdc_file]
set constraints [split [read $channel] "\n"]
close $channel
set sdc_file $abstract_dir/$level.abstract.sdc
set channel [open $sdc_file w]
foreach line $constraints {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel

# A placed slice has ideal clocks. Behind the clock tree the views carry
# its latency, and the wires come from extraction when a SPEF is given.
set clock_tree_built [expr {$source_stage ne "7_place"}]
open_stage $source_stage
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib

# LAYOUT VIEW
# Every layer up to TopMetal1 is blocked, but the TopMetal1 blockage leaves
# the supply stripes free at their own spacing, so that the top can drop vias
# onto these pins without touching an obstruction.
if {$corner ne "slow"} {
  return
}
set lef_file $abstract_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set spacing 1.64
set stripes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      lappend stripes [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
}
set stripes [lsort -real -index 0 -unique $stripes]
set free_left 0.0
set gaps {}
foreach stripe $stripes {
  lassign $stripe left right
  if {$left - $spacing > $free_left} {
    lappend gaps [format "     RECT  %.3f 0 %.3f %.3f ;" $free_left [expr {$left - $spacing}] $die_height]
  }
  set free_left [expr {max($free_left, $right + $spacing)}]
}
if {$free_left < $die_width} {
  lappend gaps [format "     RECT  %.3f 0 %.3f %.3f ;" $free_left $die_width $die_height]
}

set channel [open $lef_file]
set lines [split [read $channel] "\n"]
close $channel
set edited {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {$in_obstruction && [regexp {^\s*(LAYER|END)} $line]} {
    set skipping 0
  }
  if {$skipping} {
    continue
  }
  lappend edited $line
  if {$in_obstruction && [regexp "^\\s*LAYER $supply_layer ;" $line]} {
    lappend edited {*}$gaps
    set skipping 1
  }
}
set channel [open $lef_file w]
puts -nonewline $channel [join $edited "\n"]
close $channel
