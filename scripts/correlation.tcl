set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] ../flow/$level/setup.tcl]

set phase $::env(CORRELATION_PHASE)
set stage $::env(CORRELATION_STAGE)
set table $::env(CORRELATION_TABLE)
set net_count 1000
set candidates 5000

proc fail {message} {
  puts "FAIL correlation $::level: $message"
  exit 1
}

if {![file exists [stage_file $stage]]} {
  fail "[stage_file $stage] is missing"
}
set clock_tree_built 1
open_stage $stage
set_routing_layers -signal $signal_layers
if {[info exists ::env(CORRELATION_SETTINGS)]} {
  source $::env(CORRELATION_SETTINGS)
}

# PARASITICS
# The port delays count from the mean clock arrival, which the constraints
# take when read. They are read again on estimated wires, as the clock tree
# stage does. CORRELATION_WIRES=global_routing reads the nets on the global
# routes that the stage holds, for an estimate that prices them by layer.
if {$phase eq "estimate"} {
  set wires [expr {[info exists ::env(CORRELATION_WIRES)] ? $::env(CORRELATION_WIRES) : "placement"}]
  if {$wires ni {placement global_routing}} {
    fail "CORRELATION_WIRES must be placement or global_routing, not $wires"
  }
  estimate_parasitics -$wires
  read_sdc $sdc_file
  estimate_parasitics -$wires
} else {
  foreach corner $corners {
    set spef [expr {[info exists ::env(CORRELATION_SPEF_$corner)] ? $::env(CORRELATION_SPEF_$corner) : [stage_file ${stage}_$corner spef]}]
    if {![file exists $spef]} {
      fail "$spef is missing"
    }
    read_spef -corner $corner $spef
  }
}

# NET DELAYS
# A net's delay is the driver's slowest arc into the net plus the slowest
# wire to a load, rise or fall, at the slow corner. The wire alone is often a
# picosecond or two, which no estimate holds to 10%.
proc max_delay {edges} {
  set worst 0.0
  foreach edge $edges {
    foreach property {delay_max_rise delay_max_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# A resized driver or load counts as a changed net.
proc pin_and_cell {pin} {
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance eq ""} {
    return [get_full_name $pin]
  }
  return "[get_full_name $pin]:[get_property $instance ref_name]"
}

proc net_record {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    return {}
  }
  set driver_arc [max_delay [get_timing_edges -to $drivers]]
  set wire 0.0
  foreach load $loads {
    set wire [expr {max($wire, [max_delay [get_timing_edges -from $drivers -to $load]])}]
  }
  set load_names [lsort [lmap pin $loads {pin_and_cell $pin}]]
  return [list [pin_and_cell $drivers] [join $load_names ,] [expr {1000.0 * ($driver_arc + $wire)}]]
}

# ENDPOINTS
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      lappend slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# ESTIMATE
# Two tables, each from a session of its own. The nets: the longest signal
# nets by half-perimeter, clock nets left out, with their delays on
# placement-estimated wires, taken on the netlist that enters detailed
# routing, so that repair and antenna cells added before it do not hide the
# longest nets. The endpoints: the clock-tree stage's WNS, its margin and
# every endpoint's setup slack.
if {$phase eq "estimate"} {
  set part $::env(CORRELATION_PART)
  if {$part ni {nets endpoints}} {
    fail "CORRELATION_PART must be nets or endpoints, not $part"
  }
  set channel [open $table w]
  if {$part eq "endpoints"} {
    puts $channel "stage\tendpoints\t$stage"
    puts $channel "wns\t[slack_ns slow max]"
    puts $channel "margin\t$tech_margin(cts,setup)"
    foreach {pin slack} [endpoint_slacks] {
      puts $channel "endpoint\t$pin\t$slack"
    }
    close $channel
    puts "correlation: the endpoints of $stage written to $table"
    exit 0
  }
  puts $channel "stage\tnets\t$stage"
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend lengths [list [$net getName] [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]]
  }

  set written 0
  foreach entry [lsort -real -decreasing -index 1 $lengths] {
    lassign $entry name length
    set driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver clocks] ne ""} {
      continue
    }
    set record [net_record $name]
    if {$record eq ""} {
      continue
    }
    puts $channel "net\t$name\t[format %.1f $length]\t[join $record \t]"
    if {[incr written] == $candidates} {
      break
    }
  }
  close $channel
  puts "correlation: $written nets of $stage on $wires wires written to $table"
  exit 0
}

# READ THE ESTIMATES
# CORRELATION_TABLE names both tables, the nets' first.
set estimated_nets {}
array set estimated_slack {}
array set estimate_stage {}
foreach path $table {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set channel [open $path]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      stage {set estimate_stage([lindex $fields 1]) [lindex $fields 2]}
      wns {set estimated_wns [lindex $fields 1]}
      margin {set margin [lindex $fields 1]}
      net {lappend estimated_nets [lrange $fields 1 end]}
      endpoint {set estimated_slack([lindex $fields 1]) [lindex $fields 2]}
      default {
        close $channel
        fail "$path line $line_number not understood"
      }
    }
  }
  close $channel
}
if {![info exists estimated_wns] || ![info exists margin] || [llength $estimated_nets] == 0 ||
    ![info exists estimate_stage(nets)] || ![info exists estimate_stage(endpoints)]} {
  fail "the estimate tables $table are incomplete"
}
if {[info exists ::env(CORRELATION_SETTINGS)]} {
  set margin $tech_margin(cts,setup)
}

# NET DELAYS AGAINST EXTRACTION
# Only nets that kept their driver and loads through routing are compared.
set compared 0
set changed 0
set untimed 0
set error_sum 0.0
set signed_sum 0.0
set worst_error 0.0
set worst_net ""
set beyond 0
set beyond_nets {}
set compared_rows {}
foreach entry $estimated_nets {
  lassign $entry name length driver loads estimate
  set record [net_record $name]
  if {$record eq "" || [lindex $record 0] ne $driver || [lindex $record 1] ne $loads} {
    incr changed
    continue
  }
  set extracted [lindex $record 2]
  if {$estimate <= 0.0 || $extracted <= 0.0} {
    incr untimed
    continue
  }
  set error [expr {($estimate - $extracted) / $extracted}]
  set wire [[[ord::get_db_block] findNet $name] getWire]
  set routed_length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  lappend compared_rows [join [list $name $length [format %.1f $routed_length] [format %.1f $estimate] [format %.1f $extracted] [format %.4f $error] $driver $loads] \t]
  set error_sum [expr {$error_sum + abs($error)}]
  set signed_sum [expr {$signed_sum + $error}]
  if {abs($error) > 0.25} {
    incr beyond
    lappend beyond_nets [list $error [format "%s (%.0f um, %.1f ps estimated, %.1f ps extracted)" $name $length $estimate $extracted]]
  }
  if {abs($error) > abs($worst_error)} {
    set worst_error $error
    set worst_net [format "%s (%.0f um, %.1f ps estimated, %.1f ps extracted)" $name $length $estimate $extracted]
  }
  if {[incr compared] == $net_count} {
    break
  }
}
if {$compared < $net_count} {
  fail "only $compared of the longest nets could be compared ($changed changed, $untimed untimed)"
}
set mean_error [expr {$error_sum / $compared}]
set mean_signed [expr {$signed_sum / $compared}]

# WNS AND ENDPOINTS
set routed_wns [slack_ns slow max]
set predicted_wns [expr {$estimated_wns - $margin}]
set wns_gap [expr {abs($routed_wns - $predicted_wns)}]
set new_failures {}
set missing 0
set endpoint_rows {}
foreach {pin slack} [endpoint_slacks] {
  if {![info exists estimated_slack($pin)]} {
    incr missing
    continue
  }
  lappend endpoint_rows [join [list $pin $estimated_slack($pin) $slack] \t]
  if {$estimated_slack($pin) - $margin >= 0.0 && $slack < 0.0} {
    lappend new_failures [format "%s (%.3f ns)" $pin $slack]
  }
}

# PER NET AND ENDPOINT
# Written beside the estimate tables for the distributions in the
# correlation record (scripts/correlation_table.tcl). A run with other
# settings, such as the bad case, leaves them alone.
if {![info exists ::env(CORRELATION_SETTINGS)]} {
  set folder [file dirname [lindex $table 0]]
  set channel [open $folder/compared_nets.tsv w]
  puts $channel [join {net length_um routed_um estimate_ps extracted_ps error driver loads} \t]
  puts $channel [join $compared_rows \n]
  close $channel
  set channel [open $folder/compared_endpoints.tsv w]
  puts $channel "margin\t$margin"
  puts $channel [join {endpoint post_cts_ns routed_ns} \t]
  puts $channel [join $endpoint_rows \n]
  close $channel
}

# TABLE
set rows {}
lappend rows [list "net delay, mean error" [format "%.1f%%" [expr {100 * $mean_error}]] "10%" [expr {$mean_error <= 0.10}]]
lappend rows [list "net delay, nets beyond 25%" $beyond 0 [expr {$beyond == 0}]]
lappend rows [list "post-CTS WNS less margin (ns)" [format "%.3f" $predicted_wns] "" 1]
lappend rows [list "routed WNS (ns)" [format "%.3f" $routed_wns] "" 1]
lappend rows [list "WNS gap (ns)" [format "%.3f" $wns_gap] "0.150" [expr {$wns_gap <= 0.150}]]
lappend rows [list "endpoints failing only after route" [llength $new_failures] 0 [expr {[llength $new_failures] == 0}]]
puts [format "%-36s %10s %8s  %s" figure value bound result]
set failed {}
foreach row $rows {
  lassign $row figure value bound ok
  puts [format "%-36s %10s %8s  %s" $figure $value $bound [expr {$bound eq "" ? "" : ($ok ? "met" : "MISSED")}]]
  if {!$ok} {
    lappend failed $figure
  }
}
puts [format "%d nets compared, the longest of %s that routing left as they were (%d changed and %d untimed skipped)" \
  $compared $estimate_stage(nets) $changed $untimed]
puts [format "signed mean error %+.1f%%, worst %+.1f%% on %s" [expr {100 * $mean_signed}] [expr {100 * $worst_error}] $worst_net]
puts [format "post-CTS WNS %.3f ns (%s) with a margin of %.3f ns; %d routed endpoints had no post-CTS slack" \
  $estimated_wns $estimate_stage(endpoints) $margin $missing]
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $beyond_nets {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 19] {
  puts [format "  beyond 25%%: %+.1f%% %s" [expr {100 * [lindex $entry 1]}] [lindex $entry 2]]
}
foreach failure [lrange $new_failures 0 9] {
  puts "  fails after route: $failure"
}

set summary [format "mean net delay error %.1f%%, %d nets beyond 25%%, WNS gap %.3f ns, %d new failing endpoints" \
  [expr {100 * $mean_error}] $beyond $wns_gap [llength $new_failures]]
if {[llength $failed] > 0} {
  fail $summary
}
puts "PASS correlation $level: $summary"
