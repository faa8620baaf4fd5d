set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] ../flow/$level/setup.tcl]

set mode $::env(SPARE_MODE)
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "11_eco"}]
set report [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$report_dir/${stage}_spare_clocks_$mode.txt"}]
set sdc_file $root/constraints/$level.$mode.sdc
set name "$level $mode"

# A spare flop must arrive within the trees' skew bound of the registers
# round it, and its clock pin must see no more slew than sign-off allows at
# the typical corner, here at every corner.
set radius 50.0   ;# um
set fewest 4      ;# below this many within the radius, the 8 nearest
set arrival_bound 0.150
set slew_bound 0.150

proc fail {message} {
  puts "FAIL spare_clocks $::name: $message"
  exit 1
}

set spef_files [lmap corner $corners {stage_file ${stage}_$corner spef}]
foreach file [list [stage_file $stage] $sdc_file {*}$spef_files] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# DATABASE AND PARASITICS
read_libraries
read_db [stage_file $stage]
read_technology
if {[info exists ::env(SPARE_CASE)]} {
  source $::env(SPARE_CASE)
}
foreach corner $corners file $spef_files {
  read_spef -corner $corner $file
}
set clock_tree_built 1
read_sdc $sdc_file

# Clock, earliest and latest rising arrival and the slew at a clock pin, or
# an empty list where no clock arrives.
proc clock_times {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  report_slews -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] ||
      ![regexp { \^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2}] $slew]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# SPARE FLOPS AND REGISTERS
# The clock gates take their clock ahead of the branches they gate, so they
# are no neighbours to compare with.
set block [ord::get_db_block]
set spares {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] in $tech_clock_gate_cells} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[regexp {^spare_\d+_flop} [$inst getName]]} {
    lappend spares $entry
  } elseif {![string match spare_* [$inst getName]]} {
    lappend registers $entry
  }
}
if {[llength $spares] == 0} {
  fail "no spare flop in [stage_file $stage]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# REPORT
set lines [list [format "%-18s %-8s %-6s %8s %8s %4s %8s %8s %8s %8s %8s %8s" \
  spare clock corner arrival slew near near_min near_mean near_max slew_min slew_mean slew_max]]
set failures {}
set worst_offset 0.0
set worst_slew 0.0
foreach entry $spares {
  lassign $entry inst x y
  set spare [$inst getName]

  # The reset must come from the design, not from a tie cell.
  set reset_net [[$inst findITerm RESET_B] getNet]
  set reset_driver [expr {$reset_net eq "NULL" ? "" : [driver_of $reset_net]}]
  if {$reset_driver eq "" || [dict exists $tech_tie_cells [[$reset_driver getMaster] getName]]} {
    lappend failures "spare_reset: $spare has its reset tied or open"
  }

  set near {}
  set distances {}
  foreach register $registers {
    lassign $register other other_x other_y
    set distance [expr {hypot($other_x - $x, $other_y - $y)}]
    if {$distance <= $radius} {
      lappend near $other
    }
    lappend distances [list $distance $other]
  }
  if {[llength $near] < $fewest} {
    set near [lmap item [lrange [lsort -real -index 0 $distances] 0 [expr {2 * $fewest - 1}]] {lindex $item 1}]
  }

  set pin [get_pins $spare/CLK]
  foreach corner $corners {
    set times [clock_times $pin $corner]
    if {[llength $times] == 0} {
      lappend failures "spare_clock: $spare has no clock at its clock pin ($corner)"
      continue
    }
    lassign $times clock arrival slew
    set arrivals {}
    set slews {}
    foreach other $near {
      set other_pin [get_pins -quiet "[$other getName]/CLK"]
      if {[llength $other_pin] == 0} {
        continue
      }
      set other_times [clock_times $other_pin $corner]
      if {[lindex $other_times 0] eq $clock} {
        lappend arrivals [lindex $other_times 1]
        lappend slews [lindex $other_times 2]
      }
    }
    if {[llength $arrivals] == 0} {
      lappend failures "spare_clock: no register on $clock near $spare ($corner)"
      continue
    }
    lassign [statistics $arrivals] near_min near_mean near_max
    lassign [statistics $slews] slew_min slew_mean slew_max
    lappend lines [format "%-18s %-8s %-6s %8.3f %8.3f %4d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
      $spare $clock $corner $arrival $slew [llength $arrivals] $near_min $near_mean $near_max $slew_min $slew_mean $slew_max]
    set offset [expr {$arrival - $near_mean}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {abs($offset) > $arrival_bound} {
      lappend failures [format "spare_arrival: %s arrives %+.0f ps from the registers near it (%s)" $spare [expr {1000 * $offset}] $corner]
    }
    if {$slew > $slew_bound} {
      lappend failures [format "spare_slew: %s sees %.0f ps at its clock pin (%s)" $spare [expr {1000 * $slew}] $corner]
    }
  }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "$stage, $mode, extracted wires; registers within $radius um, or the [expr {2 * $fewest}] nearest; times in ns"
puts $channel [join $lines "\n"]
close $channel

foreach failure [lrange $failures 0 9] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  fail "[llength $failures] faults, see $report"
}
puts [format "PASS spare_clocks %s: %d spare flops on their domain's tree, worst offset %+.0f ps, worst slew %.0f ps, see %s" \
  $name [llength $spares] [expr {1000 * $worst_offset}] [expr {1000 * $worst_slew}] $report]
