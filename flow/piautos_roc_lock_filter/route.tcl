source [file join [file dirname [info script]] ../piautos_roc/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# SCRATCH SESSION
# The router reroutes neighbours and clock trunks of a net that it routes
# again, whatever their wire type. Here every wire but those of the nets to
# route is held as special wiring, so that only those nets can move; their
# new routes are spliced into the patched layout afterwards. The session
# reads the patched DEF, since the router stopped on the database written by
# the patch stage.
foreach lef $lef_files {
  read_lef $lef
}
read_def [stage_file 12_patch def]
set block [ord::get_db_block]

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

set touched [read_lines $build_dir/12_lock_filter_nets.txt]
array set is_routed {}
foreach name $touched {
  set is_routed($name) 1
}

proc overlaps {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  return [expr {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0}]
}

proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set layer [[$shape getTechLayer] getName]
  return [list $layer $layer]
}

set patch_layers {}
set on 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set on [expr {$on || [$layer getName] eq $eco_bottom_layer}]
  if {$on} {
    lappend patch_layers [$layer getName]
  }
  if {[$layer getName] eq $eco_top_layer} {
    break
  }
}

# Anchor segments must lie on a track along their layer's direction: the
# tracks of Metal1 to Metal5 are 0.48 um apart across and 0.42 um along.
set track_pitch_x [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set track_pitch_y [expr {round(0.42 * [$block getDbUnitsPerMicron])}]

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

# NEIGHBOURS IN THE WAY
# Release 1.1's router ran wires over the unused outputs of spares; their
# inputs were reached by the tie nets, which are routed again anyway. A
# signal net whose Metal1, Via1 or Metal2 shapes come within 0.2 um of an
# output of a used spare makes way, so it is routed again as well; a net to
# be tapped that does so is routed again whole instead. The patch stage uses
# no spare whose outputs a held wire covers.
set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set used_spares {}
foreach line [read_lines $build_dir/12_lock_filter_cells.txt] {
  lappend used_spares [lindex [regexp -all -inline {\S+} $line] end]
}
set pin_boxes {}
foreach name [array names is_routed] {
  foreach pin [[$block findNet $name] getITerms] {
    if {[$pin isOutputSignal] && [[$pin getInst] getName] in $used_spares} {
      set box [$pin getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
set pin_boxes [lsort -unique $pin_boxes]

set tap_lines {}
array set is_tap {}
foreach line [read_lines $build_dir/12_lock_filter_taps.txt] {
  set fields [regexp -all -inline {\S+} $line]
  set is_tap([lindex $fields 0]) [lrange $fields 1 end]
}

set neighbours {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [info exists is_routed([$net getName])] || $wire eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set bounds [$wire getBBox]
  set near {}
  foreach box $pin_boxes {
    if {[overlaps $box [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
      lappend near $box
    }
  }
  if {![llength $near]} {
    continue
  }
  $itr begin $wire
  set blocking 0
  while {!$blocking && [$itr next $shape]} {
    if {[lindex [shape_layers $shape] 0] ni {Metal1 Metal2}} {
      continue
    }
    foreach box $near {
      if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set blocking 1
        break
      }
    }
  }
  if {!$blocking} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[lindex [shape_layers $shape] 1] in $eco_held_layers} {
      error "[$net getName] covers a used spare's output and has wires on [lindex [shape_layers $shape] 1], which the patch holds"
    }
  }
  if {[info exists is_tap([$net getName])]} {
    unset is_tap([$net getName])
    lappend touched [$net getName]
  } else {
    lappend neighbours [$net getName]
  }
  set is_routed([$net getName]) 1
  odb::dbWire_destroy $wire
}
set channel [open $build_dir/12_lock_filter_neighbours.txt w]
puts $channel [join $neighbours "\n"]
close $channel
puts "route: [llength $neighbours] neighbours make way for [llength $pin_boxes] spare outputs"

# TAPS
# A net that only gains pins keeps its wires. Its new pins go to a scratch
# net of their own, whose other pin is the net's wire segment on a routing
# layer of the patch nearest to them, along a track. The branch that the router draws is
# added to the net's wires when the routes are spliced.
set tap_index 0
set tap_map [open $build_dir/12_lock_filter_tap_nets.txt w]
array set anchor {}
foreach name [lsort [array names is_tap]] {
  set net [$block findNet $name]
  set pins {}
  set xs 0.0
  set ys 0.0
  foreach pin $is_tap($name) {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
    lappend pins $iterm
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$xs / [llength $pins]}]
  set y [expr {$ys / [llength $pins]}]

  set best ""
  set best_distance Inf
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $patch_layers} {
      continue
    }
    set tech_layer [$shape getTechLayer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
      set length [$shape getDY]
      set across [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set pitch $track_pitch_x
    } else {
      set length [$shape getDX]
      set across [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set pitch $track_pitch_y
    }
    if {$length < 4 * [$tech_layer getWidth] || $across % $pitch != 0} {
      continue
    }
    set dx [expr {max([$shape xMin] - $x, 0, $x - [$shape xMax])}]
    set dy [expr {max([$shape yMin] - $y, 0, $y - [$shape yMax])}]
    if {$dx + $dy < $best_distance} {
      set best_distance [expr {$dx + $dy}]
      set best [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  # A short net with no such segment is routed again whole.
  if {$best eq ""} {
    lappend touched $name
    set is_routed($name) 1
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set anchor($name) $best

  set tap_name lock_filter_tap_$tap_index
  set tap [odb::dbNet_create $block $tap_name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap
  }
  set terminal [odb::dbBTerm_create $tap $tap_name]
  $terminal setIoType INOUT
  set terminal_pin [odb::dbBPin_create $terminal]
  lassign $best layer left bottom right top
  odb::dbBox_create $terminal_pin [[[ord::get_db] getTech] findLayer $layer] $left $bottom $right $top
  $terminal_pin setPlacementStatus FIRM
  set is_routed($tap_name) 1
  puts $tap_map "$tap_name $name"
  incr tap_index
}
close $tap_map

set channel [open $build_dir/12_lock_filter_routed.txt w]
puts $channel [join $touched "\n"]
close $channel

# HELD WIRES
# A tapped net's anchor segment is its branch's pin here, so it is left out.
set held_wires {}
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {[$net isSpecial] || [info exists is_routed($name)] || $wire eq "NULL"} {
    continue
  }
  set skip [expr {[info exists anchor($name)] ? $anchor($name) : ""}]
  set special [odb::dbSWire_create $net ROUTED]
  lappend held_wires $special
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set box [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq $skip} {
        continue
      }
      odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
puts "route: [llength $held_wires] nets held with $shapes shapes, [llength [array names is_routed]] nets to route, $tap_index of them branches"

# ROUTES
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -verbose 1
detailed_route -check_only -output_drc $report_dir/12_lock_filter_scratch_drc.rpt

# Only the routed nets leave this session: the held wires go before the DEF
# is written, which could not hold some of their slivers as special wiring.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def [stage_file 12_scratch def]
