source [file join [file dirname [info script]] ../piautos_roc/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# BASE LAYOUT AND NEW NETLIST
# The base is release 1.1's routed top, rebuilt by make. The resynthesized
# RTL must add exactly the filtered lock registers and change no other
# register, or the mapping below does not state the change.
set base_dir $::env(ECO_BASE_DIR)
read_libraries
read_db $base_dir/11_eco.odb
read_technology
set clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $base_dir/11_eco_$corner.spef
}
read_sdc $sdc_file
set block [ord::get_db_block]

proc netlist_registers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {\n\s*sg13g2_\w+\s+(\\?\S+\$_\w+)\s*\(} $text] {
    lappend names [string trimleft $name "\\"]
  }
  return [lsort -unique $names]
}

set base_registers [netlist_registers $::env(ECO_BASE_NETLIST)]
set new_registers [netlist_registers $::env(ECO_NETLIST)]
set added {}
foreach name $new_registers {
  if {[lsearch -sorted -exact $base_registers $name] < 0} {
    lappend added $name
  }
}
set dropped {}
foreach name $base_registers {
  if {[lsearch -sorted -exact $new_registers $name] < 0} {
    lappend dropped $name
  }
}
set expected {}
for {set link 0} {$link < $filter_links} {incr link} {
  lappend expected "link_locked_filtered_q\[$link\]\$_DFF_PN0_"
}
if {[lsort $added] ne [lsort $expected] || [llength $dropped]} {
  error "the new netlist adds [llength $added] and drops [llength $dropped] registers, not the $filter_links filtered locks: [lrange $added 0 5] [lrange $dropped 0 5]"
}
puts "patch: the new netlist adds the $filter_links filtered lock registers and drops none"

# LOOKUPS
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Scan data pins keep the chains as stitched.
proc is_scan_data {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc feeds_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_scan_data $iterm]} {
      return 1
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL" && [feeds_scan [output_net $inst]]} {
      return 1
    }
  }
  return 0
}

# The functional loads of a net as {iterm polarity}. Repeat buffers that
# also carry a scan path stay where they are, and the loads behind them are
# taken one by one; an inverter on the way gives polarity 1.
proc functional_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_scan_data $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[is_repeater $inst] ? [output_net $inst] : "NULL"}]
    if {$output ne "NULL" && [feeds_scan $output]} {
      set inverted [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend loads {*}[functional_loads $output [expr {$polarity ^ $inverted}]]
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  return $loads
}

# SOURCES
# For each link: the sample register, its D net (the slice's link_locked
# after its hold buffers) and the functional loads of its Q.
array set sample {}
for {set link 0} {$link < $filter_links} {incr link} {
  set inst [find_instance [escaped "link_locked_q\[$link\]\$_DFF_PN0_"]]
  set sample($link) $inst
  set sample_d($link) [[$inst findITerm D] getNet]
  set sample_q($link) [[$inst findITerm Q] getNet]
  set loads [functional_loads $sample_q($link) 0]
  set sample_loads($link) $loads
  set load_centre {0 0}
  foreach load $loads {
    set place [centre [[lindex $load 0] getInst]]
    set load_centre [list [expr {[lindex $load_centre 0] + [lindex $place 0] / [llength $loads]}] \
      [expr {[lindex $load_centre 1] + [lindex $place 1] / [llength $loads]}]]
  }
  set sample_load_centre($link) $load_centre
}

# SPARE GROUPS
# A group serves two links: the first with flop0 and the mux as its OR, the
# second with flop1 and aoi21 with inv0. A group is free when none of those
# cells has left its tie net.
set slot_cells {{flop0 mux} {flop1 aoi21 inv0}}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_flop0$} [$inst getName] -> group]} {
    continue
  }
  set free 1
  foreach cell [concat {*}$slot_cells] {
    set spare [$block findInst ${group}_$cell]
    if {$spare eq "NULL"} {
      error "spare group $group has no $cell"
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && ![string match "${group}_low*" [[$iterm getNet] getName]]} {
        set free 0
      }
    }
  }
  if {$free} {
    lappend groups $group
  }
}

# A wire of release 1.1 that comes within 0.2 um of a used spare's output on
# Metal1, Via1 or Metal2 must make way, and is routed again (routing stage).
# Clock wires, and wires with shapes on the grid's layers, are held, so a
# slot whose outputs they cover is not used.
set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set output_boxes {}
foreach group $groups {
  foreach cell [concat {*}$slot_cells] {
    foreach iterm [[find_instance ${group}_$cell] getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        lappend output_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] ${group}_$cell]
      }
    }
  }
}

proc overlaps {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  return [expr {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0}]
}

array set blocked_cell {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set bounds [$wire getBBox]
  set near {}
  foreach box $output_boxes {
    if {[overlaps $box [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
      lappend near $box
    }
  }
  if {![llength $near]} {
    continue
  }
  set held [expr {[$net getSigType] eq "CLOCK"}]
  set covered {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
      set cut [[$via getTopLayer] getName]
      foreach via_layer [$via getBoxes] {
        if {[[$via_layer getTechLayer] getName] in $eco_held_layers} {
          set held 1
        }
      }
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $eco_held_layers} {
      set held 1
    }
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    foreach box $near {
      if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend covered [lindex $box 4]
      }
    }
  }
  if {$held} {
    foreach cell $covered {
      set blocked_cell($cell) 1
    }
  }
}

proc output_blocked {inst} {
  return [info exists ::blocked_cell([$inst getName])]
}

array set group_slots {}
set usable {}
foreach group $groups {
  set group_slots($group) {}
  set slot 0
  foreach cells $slot_cells {
    set blocked 0
    foreach cell $cells {
      if {[output_blocked [find_instance ${group}_$cell]]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend group_slots($group) $slot
    }
    incr slot
  }
  if {[llength $group_slots($group)]} {
    lappend usable $group
  }
}
puts "patch: [llength $groups] free groups, [llength $usable] with a usable slot"
set groups $usable

# ASSIGNMENT
# The filtered lock carries the allocator's liveness term. What the patch
# costs a link's liveness paths is mostly the wire from its filter flop to
# the sample's old loads, which the layout note's reach budget prices at
# 0.3 ns for 145 um. The wire from the sample to the group is on the
# filter's input side, with some 4 ns of slack, and counts a tenth. The
# assignment first makes the largest cost as small as it can be, then the
# sum of the costs (Hungarian method, links as rows and usable slots as
# columns).
set price_per_um [expr {0.3 / 145.0}]

proc link_cost {link group} {
  global sample sample_load_centre price_per_um
  set place [centre [find_instance ${group}_mux]]
  set wire [expr {[distance $place $sample_load_centre($link)] + 0.1 * [distance $place [centre $sample($link)]]}]
  return [expr {$price_per_um * $wire}]
}

set columns {}
foreach group $groups {
  foreach slot $group_slots($group) {
    lappend columns [list $group $slot]
  }
}
set column_count [llength $columns]
array set figure {}
set values {}
for {set link 0} {$link < $filter_links} {incr link} {
  set column 1
  foreach entry $columns {
    set figure($link,$column) [link_cost $link [lindex $entry 0]]
    lappend values $figure($link,$column)
    incr column
  }
}

# Bottleneck: the least bound under which every link still finds a slot.
proc augment {link bound} {
  global column_count figure owner seen
  for {set column 1} {$column <= $column_count} {incr column} {
    if {$figure($link,$column) > $bound || [info exists seen($column)]} {
      continue
    }
    set seen($column) 1
    if {![info exists owner($column)] || [augment $owner($column) $bound]} {
      set owner($column) $link
      return 1
    }
  }
  return 0
}

proc all_placed {bound} {
  global filter_links owner seen
  array unset owner
  for {set link 0} {$link < $filter_links} {incr link} {
    array unset seen
    if {![augment $link $bound]} {
      return 0
    }
  }
  return 1
}

set values [lsort -real -unique $values]
set low 0
set high [expr {[llength $values] - 1}]
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[all_placed [lindex $values $middle]]} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
set bound [lindex $values $low]
puts [format "patch: largest link cost %.3f ns by the reach budget's price" $bound]

array set weight {}
for {set link 0} {$link < $filter_links} {incr link} {
  for {set column 1} {$column <= $column_count} {incr column} {
    set value $figure($link,$column)
    set slot [lindex $columns [expr {$column - 1}] 1]
    set weight([expr {$link + 1}],$column) [expr {$value > $bound ? 1e9 : $value + 1.0 + 0.001 * $slot}]
  }
}

array set row_potential {}
array set column_potential {}
array set match {}
array set way {}
for {set column 0} {$column <= $column_count} {incr column} {
  set column_potential($column) 0.0
  set match($column) 0
}
for {set row 0} {$row <= $filter_links} {incr row} {
  set row_potential($row) 0.0
}
for {set row 1} {$row <= $filter_links} {incr row} {
  set match(0) $row
  set current 0
  array unset least
  array unset used
  for {set column 0} {$column <= $column_count} {incr column} {
    set least($column) Inf
    set used($column) 0
  }
  while {1} {
    set used($current) 1
    set from $match($current)
    set delta Inf
    set next 0
    for {set column 1} {$column <= $column_count} {incr column} {
      if {$used($column)} {
        continue
      }
      set reduced [expr {$weight($from,$column) - $row_potential($from) - $column_potential($column)}]
      if {$reduced < $least($column)} {
        set least($column) $reduced
        set way($column) $current
      }
      if {$least($column) < $delta} {
        set delta $least($column)
        set next $column
      }
    }
    for {set column 0} {$column <= $column_count} {incr column} {
      if {$used($column)} {
        set row_potential($match($column)) [expr {$row_potential($match($column)) + $delta}]
        set column_potential($column) [expr {$column_potential($column) - $delta}]
      } else {
        set least($column) [expr {$least($column) - $delta}]
      }
    }
    set current $next
    if {$match($current) == 0} {
      break
    }
  }
  while {$current != 0} {
    set previous $way($current)
    set match($current) $match($previous)
    set current $previous
  }
}
array set assigned {}
for {set column 1} {$column <= $column_count} {incr column} {
  if {$match($column) > 0} {
    set assigned([expr {$match($column) - 1}]) [lindex $columns [expr {$column - 1}]]
  }
}

# CLOCK AND RESET TAPS
# The kit's fanout limit of 8 holds on clock and reset nets, and every clock
# leaf of a lock sample drives eight registers in release 1.1. A filter flop
# therefore takes its clock one level up, from the net that drives its
# sample's leaf buffer, and is clocked about a leaf buffer's delay (0.1 to
# 0.2 ns at slow corner) ahead of its sample. The liveness paths from the
# filter flops use that time, and the filter's own short paths, with about
# 0.2 ns of hold at the fast corner, can spare it. Where that net is full,
# the flop takes the net with room within reach whose arrival at its leaf
# buffers is nearest the sample's, with 0.5 ps per um of distance added.
# The branches slow the leaves of the tapped nets; the tap report gives by
# how much. The reset comes from the nearest leaf of the sample's own reset
# tree with room, one tap a leaf.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set clock_nets {}
set reset_leaves {}
set reset_root [tree_root [[$sample(0) findITerm RESET_B] getNet]]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match $clock_net_pattern $name]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        lappend clock_nets [list $net [clock_arrival [[$iterm getInst] getName]/A]]
        break
      }
    }
  } elseif {[string match reset_tree_*_net $name] && [tree_root $net] eq $reset_root} {
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "RESET_B"} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend reset_leaves $net
    }
  }
}
puts "patch: [llength $clock_nets] clock nets and [llength $reset_leaves] reset leaves to tap"

# Timing is read only before the first edit: the base's parasitics do not
# hold for the nets that the patch changes.
for {set link 0} {$link < $filter_links} {incr link} {
  set leaf_buffer [driver_of [[$sample($link) findITerm CLK] getNet]]
  set sample_leaf($link) [list [[$leaf_buffer findITerm A] getNet] [clock_arrival [$leaf_buffer getName]/A]]
}

array set taps {}
proc has_room {net limit} {
  global taps fanout_limit
  set added [llength [array names taps [$net getName],*]]
  return [expr {$added < $limit && [sink_count $net] < $fanout_limit}]
}

proc clock_net_for {preferred target place} {
  global clock_nets fanout_limit clock_gap_price clock_reach
  if {[has_room $preferred $fanout_limit]} {
    return $preferred
  }
  set best NULL
  set best_score Inf
  foreach entry $clock_nets {
    lassign $entry net arrival
    if {![has_room $net $fanout_limit]} {
      continue
    }
    set gap Inf
    foreach iterm [$net getITerms] {
      set gap [expr {min($gap, [distance $place [centre [$iterm getInst]]])}]
    }
    if {$gap > $clock_reach} {
      continue
    }
    set score [expr {abs($arrival - $target) + $clock_gap_price * $gap}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq "NULL"} {
    error "no clock net with room within $clock_reach um of $place"
  }
  return $best
}

proc nearest_with_room {nets place limit} {
  set best NULL
  set best_distance Inf
  foreach net $nets {
    if {![has_room $net $limit]} {
      continue
    }
    set gap Inf
    foreach iterm [$net getITerms] {
      set gap [expr {min($gap, [distance $place [centre [$iterm getInst]]])}]
    }
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "no net with room near $place"
  }
  return $best
}

# PATCH
# Used spares leave their tie nets and lose dont_touch. Nothing is removed:
# the lock sample keeps its place, its clock and its scan path, and drives
# only the filter's OR.
# A net that only gains pins keeps its wires and gets a branch to them (a
# tap). A net that loses a pin, and a new net, is routed again whole.
set touched {}
array set losing {}
array set gained {}
proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc take_spare {name} {
  set inst [find_instance $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      set ::losing([[$iterm getNet] getName]) 1
      $iterm disconnect
    }
  }
  return $inst
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    set ::losing([[$iterm getNet] getName]) 1
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::gained([$net getName]) "[$inst getName]/$pin"
}

set used_cells {}
set mapping [open $report_dir/12_lock_filter_mapping.txt w]
puts $mapping "link group flop or_cells lock_net clock_net reset_leaf source_um loads_um register"
for {set link 0} {$link < $filter_links} {incr link} {
  if {![info exists assigned($link)]} {
    error "link $link has no spare group"
  }
  lassign $assigned($link) group slot
  lassign [lindex $slot_cells $slot] flop_cell or_cell inverter_cell
  set flop [take_spare ${group}_$flop_cell]

  # The flop takes the name of the register that it implements, so that the
  # equivalence check pairs it with the resynthesized netlist's register.
  set spare_flop [$flop getName]
  set register "link_locked_filtered_q\\\[$link\\\]\$_DFF_PN0_"
  if {![$flop rename $register]} {
    error "$spare_flop cannot take the name $register"
  }
  set gate [take_spare ${group}_$or_cell]
  set or_cells [$gate getName]

  set locked $sample_d($link)
  set previous $sample_q($link)
  set or_net [odb::dbNet_create $block lock_filter_d_$link]
  if {$slot == 0} {
    # mux2 with the lock as select and as input 1: X = lock | sample
    join_pin $gate S $locked
    join_pin $gate A1 $locked
    join_pin $gate A0 $previous
    join_pin $gate X $or_net
  } else {
    set inverter [take_spare ${group}_$inverter_cell]
    lappend or_cells [$inverter getName]
    set nor_net [odb::dbNet_create $block lock_filter_nor_$link]
    join_pin $gate A1 $locked
    join_pin $gate A2 $locked
    join_pin $gate B1 $previous
    join_pin $gate Y $nor_net
    join_pin $inverter A $nor_net
    join_pin $inverter Y $or_net
  }
  join_pin $flop D $or_net

  set place [centre $flop]
  lassign $sample_leaf($link) leaf_net leaf_arrival
  set clock_net [clock_net_for $leaf_net $leaf_arrival $place]
  set taps([$clock_net getName],$link) 1
  join_pin $flop CLK $clock_net
  set reset_leaf [nearest_with_room $reset_leaves $place 1]
  set taps([$reset_leaf getName],$link) 1
  join_pin $flop RESET_B $reset_leaf

  set farthest 0.0
  foreach load $sample_loads($link) {
    lassign $load iterm polarity
    set output [lindex {Q Q_N} $polarity]
    set filtered [[$flop findITerm $output] getNet]
    if {$filtered eq "NULL"} {
      set filtered [odb::dbNet_create $block lock_filter_[string tolower $output]_$link]
      join_pin $flop $output $filtered
    }
    set farthest [expr {max($farthest, [distance $place [centre [$iterm getInst]]])}]
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $filtered
  }
  touch $previous
  touch $locked
  lappend used_cells "$spare_flop $register" {*}$or_cells
  puts $mapping [format "%d %s %s %s %s %s %s %.1f %.1f %s" $link $group $spare_flop [join $or_cells ,] \
    [$locked getName] [$clock_net getName] [$reset_leaf getName] [distance $place [centre $sample($link)]] $farthest $register]
}
close $mapping

set channel [open $build_dir/12_lock_filter_cells.txt w]
puts $channel [join $used_cells "\n"]
close $channel

# WIRES OF THE TOUCHED NETS
# A net that lost a pin loses its wires and is routed again; a tap keeps
# them. The routing stage holds every other wire.
set names [open $build_dir/12_lock_filter_nets.txt w]
set tap_list [open $build_dir/12_lock_filter_taps.txt w]
set rerouted 0
set tapped 0
foreach net $touched {
  set name [$net getName]
  if {[$net getWire] ne "NULL" && ![info exists losing($name)]} {
    puts $tap_list "$name [join $gained($name) { }]"
    incr tapped
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names $name
  incr rerouted
}
close $names
close $tap_list
puts "patch: $rerouted nets to route again, $tapped nets tapped"
# DEF holds no dont_touch, so the final stage restores it from this list.
set channel [open $build_dir/12_lock_filter_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel [$inst getName]
  }
}
close $channel

write_db [stage_file 12_patch]
write_def [stage_file 12_patch def]
