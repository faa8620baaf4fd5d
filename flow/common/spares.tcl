# The level sets spare_reach, the longest wire in um (Manhattan) from any
# point of spare_area {left bottom right top} to a group, before sourcing
# this file. The Layout flow note derives the reach of each level.
# spare_domains pairs a fence name pattern with the clock and reset nets
# {clock reset} of the spare flops that stand there, the first match binding.

# GROUP
# Cells west to east: name, master and the tie cell that holds its inputs.
# A tie cell drives at most 8 inputs, the fanout limit of the constraints.
# A flop's clock and reset pins go to its domain's nets instead.
set spare_cells {
  tie0   sg13g2_tielo   {}
  flop0  sg13g2_dfrbp_1 tie0
  flop1  sg13g2_dfrbp_1 tie0
  tie1   sg13g2_tielo   {}
  mux    sg13g2_mux2_1  tie1
  aoi21  sg13g2_a21oi_1 tie1
  inv0   sg13g2_inv_2   tie1
  inv1   sg13g2_inv_2   tie1
  tie2   sg13g2_tielo   {}
  oai21  sg13g2_o21ai_1 tie2
  aoi22  sg13g2_a22oi_1 tie2
  buf    sg13g2_buf_2   tie2
}

set spare_flop_clock CLK
set spare_flop_reset RESET_B

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]
if {![info exists spare_domains] || [llength $spare_domains] % 2 != 0} {
  error "spare_domains must pair fence patterns with {clock reset} nets"
}
foreach {pattern nets} $spare_domains {
  foreach net $nets {
    if {$net eq "" || $net eq "NULL"} {
      error "spare_domains gives no net for fences '$pattern'"
    }
  }
}
set run_width 0
foreach {name master_name tie} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the libraries"
  }
  if {$master_name in $tech_dont_use} {
    error "spare cell $master_name is barred by the technology set-up"
  }
  incr run_width [$master getWidth]
}
set half_run [microns [expr {$run_width / 2}]]

# GRID
# The points within reach of a group form a diamond, and diamonds tile the
# plane on a staggered grid: rows half as far apart as the groups along a
# row, every other row shifted by half a step. The reach is cut by half the
# group's length, so that every cell of the group is within it. The first
# and last rows lie on the south and north edges of the area, and the end
# groups of a row half a group inside its west and east edges.
set reach [expr {$spare_reach - $half_run}]
lassign $spare_area area_left area_bottom area_right area_top
set area_width [expr {$area_right - $area_left - 2 * $half_run}]
set area_height [expr {$area_top - $area_bottom}]
set row_count [expr {int(ceil($area_height / $reach))}]
set row_pitch [expr {$area_height / $row_count}]
set column_count [expr {int(ceil($area_width / (4 * ($reach - $row_pitch / 2))))}]
set column_pitch [expr {$area_width / $column_count}]

set points {}
for {set row 0} {$row <= $row_count} {incr row} {
  set shift [expr {$row % 2 ? 0.5 : 0.0}]
  for {set column 0} {$column + $shift <= $column_count} {incr column} {
    lappend points [list [expr {$area_left + $half_run + ($column + $shift) * $column_pitch}] \
      [expr {$area_bottom + $row * $row_pitch}]]
  }
}

# FREE SITES
# A group stands on one row, off every blockage and fixed cell, and either
# wholly inside one fence or wholly outside all of them. The SRAM halos
# hold no rows.
set area_box [lmap value $spare_area {expr {round($value * $scale)}}]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc cut_runs {runs left right} {
  set kept {}
  foreach run $runs {
    lassign $run start end fence
    if {$right <= $start || $left >= $end} {
      lappend kept $run
      continue
    }
    if {$left > $start} {
      lappend kept [list $start $left $fence]
    }
    if {$right < $end} {
      lappend kept [list $right $end $fence]
    }
  }
  return $kept
}

proc free_runs {row} {
  global area_box obstacles fences
  set box [$row getBBox]
  set low [$box yMin]
  set high [$box yMax]
  set runs [list [list [expr {max([$box xMin], [lindex $area_box 0])}] \
    [expr {min([$box xMax], [lindex $area_box 2])}] ""]]
  foreach entry $fences {
    lassign $entry region left bottom right top
    if {$bottom >= $high || $top <= $low} {
      continue
    }
    set inside {}
    if {$bottom <= $low && $top >= $high} {
      foreach run $runs {
        lassign $run start end
        if {$right > $start && $left < $end} {
          lappend inside [list [expr {max($start, $left)}] [expr {min($end, $right)}] $region]
        }
      }
    }
    set runs [concat [cut_runs $runs $left $right] $inside]
  }
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$bottom < $high && $top > $low} {
      set runs [cut_runs $runs $left $right]
    }
  }
  return $runs
}

# A row belongs to the area when its centre does, as a cell's centre decides
# for the cell. The top's lowest strip row starts below the area's edge, and
# taken only whole, its cells were left out of reach (run R25).
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre >= [lindex $area_box 1] && $centre <= [lindex $area_box 3]} {
    lappend rows [list $row [microns $centre]]
  }
}

# The group goes to the nearest stretch of free sites that holds it.
proc nearest_run {x y} {
  global rows run_width scale
  set best {}
  set best_distance Inf
  set by_distance [lsort -real -index 0 [lmap entry $rows {
    list [expr {abs([lindex $entry 1] - $y)}] [lindex $entry 0]
  }]]
  foreach entry $by_distance {
    lassign $entry dy row
    if {$dy >= $best_distance} {
      break
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set want [expr {round($x * $scale) - $run_width / 2}]
    foreach run [free_runs $row] {
      lassign $run start end fence
      set first [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($end - $run_width - $origin) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set left [expr {$origin + round(double($want - $origin) / $site) * $site}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {$dy + abs([microns [expr {$left + $run_width / 2}]] - $x)}]
      if {$distance < $best_distance} {
        set best [list $row $left $fence]
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# SITES TO COVER
# The free stretches of each row, in um, taken before any group stands
# there. A group covers on a row the stretch round its centre that is
# within reach.
set free {}
foreach entry $rows {
  lassign $entry row centre
  foreach run [free_runs $row] {
    dict lappend free $centre [list [microns [lindex $run 0]] [microns [lindex $run 1]]]
  }
}

proc covered_on {y centre_x centre_y} {
  set half [expr {$::reach - abs($y - $centre_y)}]
  return [expr {$half < 0 ? {} : [list [expr {$centre_x - $half}] [expr {$centre_x + $half}]]}]
}

proc subtract {stretches left right} {
  set kept {}
  foreach stretch $stretches {
    lassign $stretch start end
    if {$right <= $start || $left >= $end} {
      lappend kept $stretch
      continue
    }
    if {$left > $start} {
      lappend kept [list $start $left]
    }
    if {$right < $end} {
      lappend kept [list $right $end]
    }
  }
  return $kept
}

proc overlap {stretches left right} {
  set length 0.0
  foreach stretch $stretches {
    lassign $stretch start end
    set length [expr {$length + max(0.0, min($end, $right) - max($start, $left))}]
  }
  return $length
}

proc uncover {centre_x centre_y} {
  global uncovered
  dict for {y stretches} $uncovered {
    set span [covered_on $y $centre_x $centre_y]
    if {$span ne ""} {
      dict set uncovered $y [subtract $stretches {*}$span]
    }
  }
}

# GRID GROUPS
# Every grid point gets a group on the nearest free stretch, and the
# stretch is taken at once.
set plans {}
proc plan_group {found x y} {
  global plans obstacles run_width
  lassign $found row left fence
  set box [$row getBBox]
  lappend obstacles [list $left [$box yMin] [expr {$left + $run_width}] [$box yMax]]
  set centre [list [microns [expr {$left + $run_width / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend plans [list $found $x $y {*}$centre]
  return $centre
}

set uncovered $free
foreach point $points {
  lassign $point x y
  lassign [nearest_run $x $y] found distance
  if {$found eq ""} {
    error "no free stretch for a spare group in the area"
  }
  uncover {*}[plan_group $found $x $y]
}
set grid_groups [llength $plans]

# GAPS
# A group moved off its point, over an SRAM say, leaves sites out of reach.
# While some are, a group goes to the place within reach of the first of
# them that brings the most free length within reach. Places are tried
# every 10 um.
proc first_uncovered {} {
  foreach y [lsort -real [dict keys $::uncovered]] {
    set stretches [dict get $::uncovered $y]
    if {[llength $stretches] > 0} {
      return [list [lindex [lsort -real -index 0 $stretches] 0 0] $y]
    }
  }
  return {}
}

set unreachable 0.0
while {[set first [first_uncovered]] ne ""} {
  lassign $first first_x first_y
  set best ""
  set best_length 0.0
  dict for {y stretches} $free {
    set dy [expr {abs($y - $first_y)}]
    if {$dy > $reach} {
      continue
    }
    foreach stretch $stretches {
      lassign $stretch start end
      set low [expr {max($start + $half_run, $first_x - ($reach - $dy))}]
      set high [expr {min($end - $half_run, $first_x + ($reach - $dy))}]
      for {set x $low} {$x <= $high} {set x [expr {$x + 10.0}]} {
        set length 0.0
        dict for {row_y row_stretches} $uncovered {
          set span [covered_on $row_y $x $y]
          if {$span ne ""} {
            set length [expr {$length + [overlap $row_stretches {*}$span]}]
          }
        }
        if {$length > $best_length} {
          set best [list $x $y]
          set best_length $length
        }
      }
    }
  }
  set found ""
  if {$best ne ""} {
    lassign [nearest_run {*}$best] found distance
  }
  if {$found ne ""} {
    uncover {*}[plan_group $found {*}$best]
  }
  if {[first_uncovered] eq $first} {
    set stretches [dict get $uncovered $first_y]
    set stretch [lindex [lsort -real -index 0 $stretches] 0]
    set unreachable [expr {$unreachable + [lindex $stretch 1] - [lindex $stretch 0]}]
    dict set uncovered $first_y [subtract $stretches {*}$stretch]
  }
}

# GROUPS NOT NEEDED
# A group whose free length lies wholly within reach of other groups is
# taken out, those that moved furthest from their points first.
proc needed {index kept} {
  global plans free
  lassign [lindex $plans $index] found x y centre_x centre_y
  dict for {row_y stretches} $free {
    set span [covered_on $row_y $centre_x $centre_y]
    if {$span eq ""} {
      continue
    }
    set alone [lmap stretch $stretches {
      lassign $stretch start end
      set start [expr {max($start, [lindex $span 0])}]
      set end [expr {min($end, [lindex $span 1])}]
      if {$end <= $start} continue
      list $start $end
    }]
    foreach other $kept {
      if {$other == $index || [llength $alone] == 0} {
        continue
      }
      set other_span [covered_on $row_y {*}[lrange [lindex $plans $other] 3 4]]
      if {$other_span ne ""} {
        set alone [subtract $alone {*}$other_span]
      }
    }
    if {[llength $alone] > 0} {
      return 1
    }
  }
  return 0
}

set kept_plans {}
set order {}
set index 0
foreach plan $plans {
  lassign $plan found x y centre_x centre_y
  lappend kept_plans $index
  lappend order [list $index [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
  incr index
}
set removed {}
foreach entry [lsort -real -decreasing -index 1 $order] {
  set index [lindex $entry 0]
  if {![needed $index $kept_plans]} {
    lappend removed $index
    set kept_plans [lsearch -all -inline -not -exact $kept_plans $index]
  }
}

proc spare_domain_nets {fence} {
  set name [expr {$fence eq "" ? "" : [$fence getName]}]
  foreach {pattern nets} $::spare_domains {
    if {[string match $pattern $name]} {
      return $nets
    }
  }
  error "no entry of spare_domains matches fence '$name'"
}

# PLACE AND TIE
# The cells are FIRM, so that placement and legalization work round them
# and every later stage leaves them where they are. Combinational spares and
# tie cells are kept with dont_touch. The flops are not: a dont_touch flop
# stops the clock tree builder.
# The flops take their domain's clock and reset here, before either tree is
# built, so that both trees balance them as registers and a later fix in
# metal needs no new branch on a clock or reset net. Their data stays tied
# and their outputs open, so they hold 0 and drive nothing.
set record [open $build_dir/spares.txt w]
puts $record [format "reach %.2f area %.2f %.2f %.2f %.2f" $spare_reach {*}$spare_area]
puts $record "cells [join [lmap {name master_name tie} $spare_cells {list $name $master_name}]]"
set groups 0
set spare_count 0
set clocked_flops 0
set spare_area_um2 0.0
set kept {}
set index -1
foreach plan $plans {
  if {[incr index] in $removed} {
    continue
  }
  lassign $plan found x y
  lassign $found row left fence
  set prefix spare_$groups
  set row_bottom [[$row getBBox] yMin]
  puts $record [format "group %s point %.2f %.2f at %.2f %.2f fence %s" $prefix $x $y \
    [microns $left] [microns $row_bottom] [expr {$fence eq "" ? "none" : [$fence getName]}]]
  foreach {name master_name tie} $spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_bottom
    $inst setPlacementStatus FIRM
    if {$fence ne ""} {
      $fence addInst $inst
    }
    if {$tie eq ""} {
      set tie_net($name) [odb::dbNet_create $block ${prefix}_[string map {tie low} $name]]
      [$inst findITerm [dict get $tech_tie_cells $master_name]] connect $tie_net($name)
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net($tie)
        }
      }
    }
    if {[$master isSequential]} {
      lassign [spare_domain_nets $fence] clock_net reset_net
      foreach {pin net} [list $spare_flop_clock $clock_net $spare_flop_reset $reset_net] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "spare flop $master_name has no pin $pin"
        }
        $iterm disconnect
        $iterm connect $net
      }
      incr clocked_flops
    }
    if {![$master isSequential]} {
      lappend kept $inst
    }
    incr left [$master getWidth]
    incr spare_count
    set spare_area_um2 [expr {$spare_area_um2 + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  incr groups
}
close $record
set_dont_touch $kept
global_connect

puts [format "spares: %d groups of %d cells, %d cells, %.0f um2; rows %.1f um apart, groups %.1f um apart along a row; %d on the grid, %d in its gaps, %d taken out, %.1f um of free rows out of reach; %d flops on their domain's clock and reset" \
  $groups [expr {[llength $spare_cells] / 3}] $spare_count $spare_area_um2 $row_pitch $column_pitch \
  $grid_groups [expr {[llength $plans] - $grid_groups}] [llength $removed] $unreachable $clocked_flops]
