set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] ../flow/$level/setup.tcl]
set stage [expr {[info exists ::env(SPARES_STAGE)] ? $::env(SPARES_STAGE) : "11_eco"}]
set stage_dir [expr {[info exists ::env(SPARES_BUILD)] ? $::env(SPARES_BUILD) : $build_dir}]
source $tech_settings

proc fail {message} {
  puts "FAIL spares $::level: $message"
  exit 1
}

set failures 0
proc result {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# RECORD OF THE PLACE STAGE
# The reach, the area and each group with the point that it serves.
set record_file $build_dir/spares.txt
if {![file exists $record_file]} {
  fail "$record_file is missing"
}
set groups [dict create]
set channel [open $record_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^reach ([\d.]+) area ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$} $line -> reach left bottom right top]} {
    set area [list $left $bottom $right $top]
  } elseif {[regexp {^cells (.+)$} $line -> cells]} {
    set group_cells $cells
  } elseif {[regexp {^group (\S+) point [\d.]+ [\d.]+ at ([\d.]+) ([\d.]+) fence \S+$} $line -> name x y]} {
    dict set groups $name [list $x $y]
  } else {
    close $channel
    fail "$record_file line $line_number not understood: $line"
  }
}
close $channel
foreach needed {reach area group_cells} {
  if {![info exists $needed]} {
    fail "$record_file gives no $needed"
  }
}
if {[dict size $groups] == 0} {
  fail "$record_file lists no group"
}

# SPARES IN USE
# An ECO names the spares that it has put to work, one instance a line. They
# answer to the rule on used spares in place of the rules on ties, open
# outputs and dont_touch.
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set database $stage_dir/$stage.odb
foreach file [concat [list $database $build_dir/scan_chains.txt] $used_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
# A line of the list is a spare's name, and then the name that the spare
# took in the patch where it has a new one (a flop that implements a
# register of the RTL takes that register's name).
set used {}
array set spare_alias {}
if {$used_file ne ""} {
  set channel [open $used_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    lappend used [lindex $fields 0]
    if {[llength $fields] > 1} {
      set spare_alias([lindex $fields 1]) [lindex $fields 0]
    }
  }
  close $channel
  set used [lsort -unique $used]
  if {[llength $used] == 0} {
    fail "$used_file lists no spare"
  }
}

proc spare_name {inst} {
  set name [$inst getName]
  return [expr {[info exists ::spare_alias($name)] ? $::spare_alias($name) : $name}]
}

proc instance_of {spare} {
  foreach {name alias} [array get ::spare_alias] {
    if {$alias eq $spare} {
      return [[ord::get_db_block] findInst $name]
    }
  }
  return [[ord::get_db_block] findInst $spare]
}

read_db $database
if {[info exists ::env(SPARES_CASE)]} {
  source $::env(SPARES_CASE)
}
set block [ord::get_db_block]

# SPARES BY GROUP
set spares [dict create]
set logic {}
set physical [concat $tech_fill_cells $tech_decap_cells $tech_antenna_cells]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(spare_\d+)_(\w+)$} [spare_name $inst] -> group cell]} {
    dict set spares $group $cell $inst
  } elseif {![$master isBlock] && [$master getName] ni $physical} {
    lappend logic $inst
  }
}

proc is_tie {inst} {
  return [dict exists $::tech_tie_cells [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc is_used {inst} {
  return [expr {[lsearch -exact -sorted $::used [spare_name $inst]] >= 0}]
}

# COUNTS
set counts [dict create]
set used_counts [dict create]
set spare_area 0.0
set spare_cells 0
set used_groups {}
set used_area 0.0
set used_cells 0
dict for {group cells} $spares {
  dict for {cell inst} $cells {
    set master [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + $cell_area}]
    incr spare_cells
    if {[is_used $inst]} {
      dict incr used_counts [$master getName]
      set used_area [expr {$used_area + $cell_area}]
      incr used_cells
      lappend used_groups $group
    }
  }
}
set used_groups [lsort -unique $used_groups]
set logic_area 0.0
foreach inst $logic {
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares %s %s: %d groups, %d cells, %.0f um2; other cells %d, %.0f um2 (spares %.1f%% of the cells, %.1f%% of the area)" \
  $level $stage [dict size $spares] $spare_cells $spare_area [llength $logic] $logic_area \
  [expr {100.0 * $spare_cells / ($spare_cells + [llength $logic])}] [expr {100.0 * $spare_area / ($spare_area + $logic_area)}]]
if {$used_file ne ""} {
  puts [format "spares %s %s in use: %d groups, %d cells, %.0f um2; free: %d whole groups, %d cells, %.0f um2" \
    $level $stage [llength $used_groups] $used_cells $used_area [expr {[dict size $spares] - [llength $used_groups]}] \
    [expr {$spare_cells - $used_cells}] [expr {$spare_area - $used_area}]]
}
foreach master [lsort [dict keys $counts]] {
  set line [format "  %-16s %5d" $master [dict get $counts $master]]
  if {$used_file ne ""} {
    set in_use [expr {[dict exists $used_counts $master] ? [dict get $used_counts $master] : 0}]
    append line [format " %5d used %5d free" $in_use [expr {[dict get $counts $master] - $in_use}]]
  }
  puts $line
}

# GROUPS
set wrong {}
dict for {group place} $groups {
  if {![dict exists $spares $group]} {
    lappend wrong "$group is missing"
    continue
  }
  set cells [dict get $spares $group]
  foreach {cell master_name} $group_cells {
    if {![dict exists $cells $cell]} {
      lappend wrong "${group}_$cell is missing"
    } elseif {[[[dict get $cells $cell] getMaster] getName] ne $master_name} {
      lappend wrong "${group}_$cell is [[[dict get $cells $cell] getMaster] getName], not $master_name"
    }
  }
  if {[dict size $cells] != [llength $group_cells] / 2} {
    lappend wrong "$group has [dict size $cells] cells, not [expr {[llength $group_cells] / 2}]"
  }
}
foreach group [dict keys $spares] {
  if {![dict exists $groups $group]} {
    lappend wrong "$group is not in the record"
  }
}
result spare_groups [expr {[llength $wrong] == 0}] "[dict size $groups] groups of [expr {[llength $group_cells] / 2}] cells [lrange $wrong 0 2]"

# INPUTS TIED, OUTPUTS OPEN
# Every input of a spare but a flop's clock and reset is on a net that a tie
# cell of its own group drives, with no port and no load outside the group,
# and every output of a spare but a tie cell's drives nothing.
set floating {}
set loaded {}
set tie_loads {}
dict for {group cells} $spares {
  dict for {cell inst} $cells {
    if {[is_used $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # A spare flop takes its domain's clock and reset from the trees, which
      # the spare clock check reads.
      if {[is_flop $inst] && [[$iterm getMTerm] getName] in {CLK RESET_B}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
          lappend floating "$pin open"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
          }
        }
        if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1 || ![is_tie [lindex $drivers 0]] ||
            ![string match "${group}_*" [[lindex $drivers 0] getName]]} {
          lappend floating "$pin on [$net getName]"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[is_tie $inst]} {
          foreach other [$net getITerms] {
            if {![string match "${group}_*" [[$other getInst] getName]]} {
              lappend tie_loads "[$inst getName] drives [[$other getInst] getName]"
            }
          }
          if {[llength [$net getBTerms]] > 0 || $others > 8} {
            lappend tie_loads "[$inst getName] drives $others pins"
          }
        } elseif {$others > 0} {
          lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
}
result spare_inputs [expr {[llength $floating] == 0 && [llength $tie_loads] == 0}] \
  "[expr {$spare_cells - $used_cells}] spares, [llength $floating] inputs not on their group's tie cell [lrange $floating 0 2], [llength $tie_loads] tie cells with other or more than 8 loads [lrange $tie_loads 0 2]"
result spare_outputs [expr {[llength $loaded] == 0}] "[llength $loaded] spare outputs drive a net [lrange $loaded 0 2]"

# USED SPARES
# Each listed spare is a spare, every input of it is driven, and some output
# of it drives a load.
if {$used_file ne ""} {
  set spare_names {}
  dict for {group cells} $spares {
    dict for {cell inst} $cells {
      lappend spare_names [spare_name $inst]
    }
  }
  set wrong {}
  foreach name $used {
    if {$name ni $spare_names} {
      lappend wrong "$name is not a spare"
      continue
    }
    set inst [instance_of $name]
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend wrong "$pin open"
          continue
        }
        set drivers 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            incr drivers
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
          }
        }
        if {$drivers != 1} {
          lappend wrong "$pin on [$net getName] with $drivers drivers"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      lappend wrong "$name drives nothing"
    }
  }
  result spare_used [expr {[llength $wrong] == 0}] \
    "[llength $used] spares in use in [llength $used_groups] groups, [llength $wrong] wrong [lrange $wrong 0 2]"
}

# OUTSIDE THE SCAN CHAINS
set scan_spares {}
dict for {group cells} $spares {
  dict for {cell inst} $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend scan_spares [$inst getName]
    }
  }
}
set channel [open $build_dir/scan_chains.txt]
set listed [regexp -all -inline -line {^\s+spare_\S+$} [read $channel]]
close $channel
result spare_chains [expr {[llength $scan_spares] == 0 && [llength $listed] == 0}] \
  "[llength $scan_spares] spares with a scan input [lrange $scan_spares 0 2], [llength $listed] on a listed chain [lrange $listed 0 2]"

# DONT_TOUCH
# Gates and tie cells are held, flops are free for the clock tree builder.
set wrong {}
set held 0
set free 0
dict for {group cells} $spares {
  dict for {cell inst} $cells {
    if {[is_used $inst]} {
      continue
    }
    if {[is_flop $inst]} {
      incr free
      if {[$inst isDoNotTouch]} {
        lappend wrong "[$inst getName] held"
      }
    } else {
      incr held
      if {![$inst isDoNotTouch]} {
        lappend wrong "[$inst getName] free"
      }
    }
  }
}
result spare_dont_touch [expr {[llength $wrong] == 0}] "$held gates and tie cells held, $free flops free, [llength $wrong] wrong [lrange $wrong 0 2]"

# PLACES
# Each group stays where the place stage put it, on rows and off every
# blockage.
set scale [$block getDbUnitsPerMicron]
set moved {}
set blocked {}
set runs {}
dict for {group cells} $spares {
  set left Inf
  set right -Inf
  set row_y {}
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    set left [expr {min($left, [microns [$box xMin]])}]
    set right [expr {max($right, [microns [$box xMax]])}]
    lappend row_y [microns [$box yMin]]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend moved "[$inst getName] [$inst getPlacementStatus]"
    }
    foreach blockage [$block getBlockages] {
      set other [$blockage getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend blocked "[$inst getName] on a blockage"
      }
    }
    set on_row 0
    foreach row [$block getRows] {
      set other [$row getBBox]
      if {[$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax] && [$box yMin] == [$other yMin]} {
        set on_row 1
      }
    }
    if {!$on_row} {
      lappend blocked "[$inst getName] off the rows"
    }
  }
  set row_y [lsort -unique $row_y]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x y
    if {abs($left - $x) > 0.005 || [llength $row_y] != 1 || abs([lindex $row_y 0] - $y) > 0.005} {
      lappend moved "$group at [format %.2f $left] [lindex $row_y 0], placed at $x $y"
    }
  }
  lappend runs [list $group $left $right [expr {[lindex $row_y 0] + 1.89}]]
}
result spare_places [expr {[llength $moved] == 0 && [llength $blocked] == 0}] \
  "[llength $moved] spares moved or loose [lrange $moved 0 2], [llength $blocked] off the rows or on a blockage [lrange $blocked 0 2]"

# REACH
# From each cell of the area to the far end of the nearest group, Manhattan.
lassign $area left bottom right top
set worst 0.0
set worst_cell ""
set beyond 0
set counted 0
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    continue
  }
  incr counted
  set nearest Inf
  foreach run $runs {
    lassign $run group run_left run_right run_y
    set distance [expr {max(abs($x - $run_left), abs($x - $run_right)) + abs($y - $run_y)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $reach} {
    incr beyond
  }
}
result spare_reach [expr {$beyond == 0 && $counted > 0}] \
  [format "%d cells in the area, %d beyond %.0f um of a whole group, worst %.1f um (%s)" $counted $beyond $reach $worst $worst_cell]

puts "check_spares $level $stage: $failures failed"
exit [expr {$failures > 0}]
