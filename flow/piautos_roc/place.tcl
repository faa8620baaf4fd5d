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

# PORT BUFFERS
# Every port but the clocks meets one buffer, so that the outside sees a
# single cell's pin. The fences below take in the buffers of their regions.
buffer_ports -inputs -outputs

# MARGINS
# The margins beside the slices hold the backbone stages alone. Each port
# buffer stands beside its stage, the input's behind the hop driver, and a
# soft blockage keeps every other cell out, or the placer fills the narrow
# margins with strip logic whose wires then crowd them.
proc other_cell {net inst} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no cell but [$inst getName]"
}

foreach port [ports_matching {^backbone_(in|out)\[}] {
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  if {[string match backbone_in* $port]} {
    set stage [other_cell [[$buffer findITerm X] getNet] $buffer]
    set neighbour [other_cell [[$stage findITerm Q] getNet] $stage]
    lassign [$neighbour getLocation] x y
    set x [expr {$x + [[$neighbour getMaster] getWidth]}]
  } else {
    set neighbour [other_cell [[$buffer findITerm A] getNet] $buffer]
    lassign [$neighbour getLocation] x y
    set x [expr {$x - [[$buffer getMaster] getWidth]}]
  }
  $buffer setOrient [$neighbour getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
}
set row_top [expr {$margin_south + [microns [[[lindex [instances_of $slice_master] 0] getMaster] getHeight]]}]
create_blockage -soft -region [list $core_inset_x $margin_south [expr {$margin_west - $slice_halo_x}] $row_top]
create_blockage -soft -region [list [expr {[microns $row_east] + $slice_halo_x}] $margin_south \
  [expr {$die_width - $core_inset_x}] $row_top]

# FENCES
# A fence holds a group of registers with the cells that feed nothing but
# them, found by walking back from the registers' inputs.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc feeds_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc with_feeders {registers levels} {
  set members {}
  foreach inst $registers {
    dict set members $inst 1
  }
  for {set level 0} {$level < $levels} {incr level} {
    foreach inst [dict keys $members] {
      set sequential [[$inst getMaster] isSequential]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$sequential && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set feeder [$driver getInst]
          set master [$feeder getMaster]
          if {![$driver isOutputSignal] || [dict exists $members $feeder] || [$master isSequential] ||
              [$master isBlock] || [$master getName] in $::tech_tie_cells} {
            continue
          }
          if {[feeds_only $feeder $members]} {
            dict set members $feeder 1
          }
        }
      }
    }
  }
  return [dict keys $members]
}

proc cell_area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc fence {name insts left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $left $bottom $right $top] {$block micronsToDbu $value}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "fence %s: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $insts] \
    [cell_area_of $insts] [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

set strip_top [microns [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]]
set strip_bottom [expr {$margin_south + [microns [[[lindex [instances_of $slice_master] 0] getMaster] getHeight]] + $slice_halo_y}]

# INTAKE DATA PATHS
# Region r's skid entries, request and broadcast registers and last frame
# ID stand under its pins, so that its 32 data wires come straight down
# from the edge. Its control stays free, because it meets the admission and
# allocator logic in the middle of the strip. Each fence is as deep as its
# cells need at the fence fill, and neighbouring fences leave a gap for the
# tree and the repair buffers.
set data_registers {}
foreach inst [$block getInsts] {
  if {[regexp $intake_data_registers [plain_name $inst] -> region]} {
    dict lappend data_registers $region $inst
  }
}
if {[dict size $data_registers] != 16} {
  error "intake data registers found for [dict size $data_registers] regions, not 16"
}
set share [expr {$die_width / 16}]
dict for {region registers} $data_registers {
  set members [with_feeders $registers $fence_feeder_levels]
  set left [expr {$region * $share + $intake_fence_gap / 2}]
  set right [expr {($region + 1) * $share - $intake_fence_gap / 2}]
  set depth [expr {3.78 * ceil([cell_area_of $members] / ($right - $left) / $fence_fill / 3.78)}]
  set intake_depth($region) $depth
  fence intake_$region $members $left [expr {$strip_top - $depth}] $right $strip_top
}

# LINK PORTS
# Each link's port buffers stand in its window of the south margin, straight
# between the slice pins and the ports, and are kept as they are.
set link_buffers {}
foreach port [ports_matching {^link_(symbol|lock)\[}] {
  set bterm [$block findBTerm $port]
  set x [microns [[[lindex [$bterm getBPins] 0] getBBox] xCenter]]
  foreach iterm [[$bterm getNet] getITerms] {
    dict lappend link_buffers $x [$iterm getInst]
  }
}
set index 0
foreach window [link_windows] {
  lassign $window left right
  set members {}
  dict for {x buffers} $link_buffers {
    if {$x > $left && $x < $right} {
      lappend members {*}$buffers
    }
  }
  set_dont_touch $members
  fence link_$index $members $left $core_inset_y $right [expr {$margin_south - $slice_halo_y}]
  incr index
}

# APB DOMAIN
# The apb_clk registers stand at the west end, beside the APB pins and under
# region 0's fence, so that the apb_clk tree stays there. Only the
# handshakes and the snapshot read cross to core_clk, and their bounds
# leave ample time for the wire.
set apb_registers {}
foreach iterm [[[$block findBTerm apb_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    lappend apb_registers [$iterm getInst]
  }
}
set members [with_feeders $apb_registers $fence_feeder_levels]
set top [expr {$strip_top - $intake_depth(0)}]
set width [expr {0.48 * ceil([cell_area_of $members] / ($top - $strip_bottom) / $fence_fill / 0.48)}]
fence apb $members $core_inset_x $strip_bottom [expr {$core_inset_x + $width}] $top

# QUEUE COUNTS
# The registers that take a slice's queue counts and lock-loss flags stand
# above the slice's pins, so that these nets are short and straight. From
# there the registered counts run to the committed-word logic with the
# whole cycle to spare, on nets that repair may buffer.
foreach slice [instances_of $slice_master] {
  set members {}
  set xs {}
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || ![regexp $slice_count_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend members [$load getInst]
      }
    }
  }
  set left [expr {0.48 * floor(([tcl::mathfunc::min {*}$xs] - $count_fence_margin) / 0.48)}]
  set right [expr {0.48 * ceil(([tcl::mathfunc::max {*}$xs] + $count_fence_margin) / 0.48)}]
  set depth [expr {3.78 * ceil([cell_area_of $members] / ($right - $left) / $fence_fill / 3.78)}]
  fence counts_[$slice getName] $members $left $strip_bottom $right [expr {$strip_bottom + $depth}]
}

# FIRST GLOBAL PLACEMENT
global_placement -density $placement_density -skip_io
save_stage 5_global

# START FLAGS
# Each region's start flag feeds the release logic of every region late in
# the cycle. A strong buffer under the region's pins drives it along a free
# TopMetal2 track to a second buffer beside its loads; on the thin layers
# the far regions' flags took about 1.5 ns of repeaters (run R46). Both
# buffers stand on their track's row, clear of the TopMetal1 stripes, so
# that the hop climbs straight up, runs along the track and comes straight
# down: TopMetal2 cannot turn over the strip, where the supply straps cross
# it. Regions within reach of the loads keep the thin layers.
proc power_boxes {layer axis} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [microns [$box ${axis}Min]] [microns [$box ${axis}Max]]]
        }
      }
    }
  }
  return $boxes
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] <= $y && [microns [$box yMax]] > $y} {
      return $row
    }
  }
  error "no row at $y um"
}

# Nearest site to x whose cell of the given width keeps 3 um from every stripe
proc clear_of_stripes {x width stripes} {
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + 0.48 * $step}] [expr {$x - 0.48 * $step}]] {
      set candidate [expr {0.48 * round($candidate / 0.48)}]
      set clear 1
      foreach stripe $stripes {
        lassign $stripe low high
        if {$candidate + $width + 3.0 > $low && $candidate - 3.0 < $high} {
          set clear 0
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no site near $x um clear of the TopMetal1 stripes"
}

set flags {}
set load_xs {}
set load_ys {}
foreach inst [$block getInsts] {
  if {![regexp {^g_intake\[(\d+)\]\.u_intake\.u_start_flag$} [plain_name $inst] -> region]} {
    continue
  }
  dict set flags $region $inst
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend load_xs [microns $x]
      lappend load_ys [microns $y]
    }
  }
}
if {[dict size $flags] != 16} {
  error "start flags found for [dict size $flags] regions, not 16"
}
set loads_x [expr {[::tcl::mathop::+ {*}$load_xs] / [llength $load_xs]}]
set loads_y [expr {[::tcl::mathop::+ {*}$load_ys] / [llength $load_ys]}]

set straps [power_boxes TopMetal2 y]
set stripes [power_boxes TopMetal1 x]
set tracks {}
for {set y [expr {2.0 + 4.0 * ceil(($strip_bottom + 4.0) / 4.0)}]} {$y < $strip_top - 4.0} {set y [expr {$y + 4.0}]} {
  set free 1
  foreach strap $straps {
    lassign $strap low high
    if {$y + 6.0 > $low && $y - 6.0 < $high} {
      set free 0
    }
  }
  if {$free} {
    lappend tracks [list [expr {abs($y - $loads_y)}] $y]
  }
}
set tracks [lmap track [lsort -real -index 0 $tracks] {lindex $track 1}]

set far {}
dict for {region inst} $flags {
  set pin_x [microns [[[lindex [[$block findBTerm "region_sof\[$region\]"] getBPins] 0] getBBox] xCenter]]
  set distance [expr {abs($pin_x - $loads_x)}]
  if {$distance > $start_hop_reach} {
    lappend far [list $distance $region $pin_x]
  }
}
set far [lsort -real -decreasing -index 0 $far]
if {[llength $far] > [llength $tracks]} {
  error "[llength $tracks] free TopMetal2 tracks over the strip for [llength $far] start flags"
}

set width [microns [[[ord::get_db] findMaster $start_driver] getWidth]]
foreach hop $far track [lrange $tracks 0 [expr {[llength $far] - 1}]] {
  lassign $hop distance region pin_x
  set flag_net [[[dict get $flags $region] findITerm X] getNet]
  set receiver [insert_buffer -net [$flag_net getName] -buffer_cell $start_receiver \
    -buffer_name start_receive -net_name start_flag]
  set driver [insert_buffer -net [[[$receiver findITerm A] getNet] getName] -buffer_cell $start_driver \
    -buffer_name start_drive -net_name start_hop]
  put $receiver [row_at $track] [clear_of_stripes $loads_x $width $stripes]
  put $driver [row_at $track] [clear_of_stripes $pin_x $width $stripes]
  set_dont_touch [list $driver [[$driver findITerm X] getNet] $receiver]
  puts [format "start flag %d: %.0f um on TopMetal2 at y %.1f um" $region $distance $track]
}
route_backbone_on_top_metal

# SCAN CHAINS
# Stitching hangs each scan_out port on its chain's end, where the last
# flop's output may feed logic as well, and leaves the port's buffer driving
# nothing. The buffer is moved onto the chain's end and takes the port
# again, so that the outside sees one cell's pin and no logic.
set scan_port_buffers {}
foreach port [ports_matching {^scan_out\[}] {
  set buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "$port is not driven by a buffer before stitching"
  }
  dict set scan_port_buffers $port $buffer
}

source $root/flow/scan/stitch_chains.tcl

dict for {port buffer} $scan_port_buffers {
  set bterm [$block findBTerm $port]
  set chain_net [$bterm getNet]
  set input [$buffer findITerm A]
  set old_input [$input getNet]
  if {$old_input ne $chain_net} {
    $input disconnect
    $input connect $chain_net
    release_tie_net $old_input
  }
  $bterm connect [[$buffer findITerm X] getNet]
}
global_connect
check_flow_inputs
save_stage 6_scan

# START FLAG PORT BUFFERS
# Repair once merged region_sof[11]'s port buffer into a gate on the start
# flag's path, which left the port without its buffer (run R46). The
# buffers of the valid and start pins are therefore set to the size that
# repair gives them anyway and kept. The other port buffers stay free to
# repair, as in release 2.1.
set port_buffers {}
foreach port [ports_matching {^region_(valid|sof)\[}] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^input\d+$} [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      lappend port_buffers $inst
    }
  }
}
if {[llength $port_buffers] != 32} {
  error "[llength $port_buffers] buffers on the region valid and start pins, not 32"
}
set_dont_touch $port_buffers

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $placement_density

# SPARE CELLS
# Over the strip only: the slices hold their own. The spare flops in the
# APB fence take apb_clk and the APB reset, all others core_clk and the
# core reset. They join the reset nets before the reset tree is planned.
set spare_reach 145.0
set spare_area [list $core_inset_x $strip_bottom [expr {$die_width - $core_inset_x}] $strip_top]
set spare_domains [list \
  apb [list [[$block findBTerm apb_clk] getNet] [[[$block findInst u_apb_reset.u_bypass] findITerm X] getNet]] \
  *   [list [[$block findBTerm core_clk] getNet] [[[$block findInst $reset_tree_driver] findITerm X] getNet]]]
source $root/flow/common/spares.tcl

# RESET TREE
source $root/flow/common/reset_tree.tcl
build_reset_tree [[$block findInst $reset_tree_driver] findITerm X]

estimate_parasitics -placement
source $root/flow/common/constant_nets.tcl
repair_design_switching {scan_en test_mode}
repair_timing -setup -setup_margin $tech_margin(place,setup)
tie_constant_loads place_constant
detailed_placement

# The improvement anneals for wire length, which barely changes when a
# buffer slides along its chain, so without a bound it carried repair
# buffers up to 680 um and left two rebuilt gates 350 um from their single
# loads, their weak outputs driving the wire (run R30). The bound of 5 rows
# (18.9 um) each way costs the weakest repaired gate 30 to 40 ps at most.
improve_placement -max_displacement $improve_displacement_rows
global_connect
check_placement
check_macros
check_supplies
save_stage 7_place
write_verilog [stage_file 7_place v]

# PLACED TIMING
report_stage_timing 7_place
