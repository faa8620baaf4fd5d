source [file join [file dirname [info script]] setup.tcl]
open_stage 4_pins
set_routing_layers -signal $signal_layers

# BACKBONE STAGES
# A stage-one register sits in the west margin on the row of its input pin,
# with a strong buffer beside it that drives the hop to stage two. A
# stage-two register sits in the east margin on the row of its output pin.
# The hop takes no other cell, since a repeater could only stand in the
# strip and pull the wire into it.
set block [ord::get_db_block]
set slice_boxes [lmap slice [instances_of $slice_master] {$slice getBBox}]
set row_west [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set margin_rows {west {} east {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $row_west} {
    dict lappend margin_rows west $row
  } elseif {[$box xMin] >= $row_east} {
    dict lappend margin_rows east $row
  }
}
set taken {}
proc free_row_near {side y} {
  global margin_rows taken
  set best ""
  set best_distance Inf
  foreach row [dict get $margin_rows $side] {
    set box [$row getBBox]
    set distance [expr {abs(([microns [$box yMin]] + [microns [$box yMax]]) / 2 - $y)}]
    if {$distance < $best_distance && $row ni $taken} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $side margin row near $y um"
  }
  lappend taken $best
  return $best
}
proc put {inst row x} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $scale)}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

set bits [llength [ports_matching {^backbone_in\[}]]
for {set bit 0} {$bit < $bits} {incr bit} {
  set in_port [$block findBTerm "backbone_in\[$bit\]"]
  set out_port [$block findBTerm "backbone_out\[$bit\]"]
  set west [lindex [lmap iterm [[$in_port getNet] getITerms] {$iterm getInst}] 0]
  set east ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set east [$iterm getInst]
    }
  }
  if {![string match $backbone_west_stage [$west getName]] || $east eq "" ||
      ![string match $backbone_east_stage [$east getName]]} {
    error "backbone bit $bit is not a register pair on its ports"
  }
  set pin_y [microns [[[lindex [$in_port getBPins] 0] getBBox] yCenter]]

  set driver [insert_buffer -net [[[$west findITerm Q] getNet] getName] -buffer_cell $backbone_driver \
    -buffer_name backbone_drive -net_name backbone_hop]
  set row [free_row_near west $pin_y]
  set left [microns [[$row getBBox] xMin]]
  put $west $row $left
  put $driver $row [expr {$left + [microns [[$west getMaster] getWidth]]}]
  set_dont_touch [list $driver [[$driver findITerm X] getNet]]

  set row [free_row_near east $pin_y]
  set right [microns [[$row getBBox] xMax]]
  set width [microns [[$east getMaster] getWidth]]
  put $east $row [expr {0.48 * floor(($right - $width) / 0.48)}]
}
route_backbone_on_top_metal

# FIRST GLOBAL PLACEMENT
global_placement -density $placement_density -skip_io
save_stage 5_global

# SCAN CHAINS
source $root/flow/scan/stitch_chains.tcl
check_flow_inputs
save_stage 6_scan

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $placement_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tech_margin(place,setup)
detailed_placement
improve_placement
global_connect
check_placement
check_macros
check_supplies
save_stage 7_place
write_verilog [stage_file 7_place v]

# PLACED TIMING
report_stage_timing 7_place
