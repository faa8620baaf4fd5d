set level $::env(FLOW_LEVEL)
set read_partition_views [expr {$::env(FLAT_LINK) eq "views"}]
source [file join [file dirname [info script]] ../flow/common/session.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set link $::env(FLAT_LINK)
set top_prefix $::env(FLAT_TOP)
set slice_prefix $::env(FLAT_SLICE)
set report_dir $::env(FLAT_REPORTS)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL)}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/constraints/$level.$mode.sdc"}]
set name "$mode $corner"

proc fail {message} {
  puts "FAIL flat_timing $::name: $message"
  exit 1
}

if {$link ni {views flat}} {
  fail "FLAT_LINK is '$link', not views or flat"
}
if {$corner ni $corners} {
  fail "no corner $corner in '$corners'"
}
if {[llength $partitions] != 1} {
  fail "links one partition, the design file lists '$partitions'"
}
set slice_master [lindex $partitions 0]
file mkdir $report_dir
set resolved_sdc $report_dir/${mode}_${corner}_resolved.sdc
set views_slacks $report_dir/${mode}_${corner}_views.tsv

# One corner a session, as sign-off reads the top: with both loaded, the
# reference registers of the port budgets are chosen for both at once.
set corners [list $corner]

# A bad case may give the slice's view for the corner in place of its own.
if {$link eq "views" && [info exists ::env(FLAT_VIEW)]} {
  set own $root/build/flow/$slice_master/views/${slice_master}_$corner.lib
  set index [lsearch -exact $lib_files($corner) $own]
  if {$index < 0} {
    fail "$own is not among the Liberty files of corner $corner"
  }
  lset lib_files($corner) $index $::env(FLAT_VIEW)
}

set inputs [list $top_prefix.v]
if {!$trial} {
  lappend inputs ${top_prefix}_$corner.spef
}
if {$link eq "views"} {
  lappend inputs $sdc {*}$lib_files($corner)
} else {
  lappend inputs $slice_prefix.v ${slice_prefix}_$corner.spef $resolved_sdc $views_slacks
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# NETLIST
# The views reading links each slice as its Liberty view, the flat one as its
# routed netlist.
read_libraries
read_verilog $top_prefix.v
if {$link eq "flat"} {
  read_verilog $slice_prefix.v
}
link_design $level

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_master"] {get_full_name $cell}]]
if {[llength $slices] == 0} {
  fail "no instance of $slice_master in $top_prefix.v"
}

# PARASITICS
if {$trial} {
  puts "note: trial run, the top's own wires carry no parasitics"
} else {
  read_spef -corner $corner ${top_prefix}_$corner.spef
}
if {$link eq "flat"} {
  foreach slice $slices {
    read_spef -corner $corner -path $slice ${slice_prefix}_$corner.spef
  }
}

# CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read, so they are read behind the
# parasitics. The views reading chooses it among the top's own registers, as
# sign-off and the chip do, and writes the constraints with that register
# named. The flat reading takes them from there: counted over the slices'
# registers as well, the mean moves by however far the top's tree leaves
# them from its own (58 ps at the slow corner in run R18).
set clock_tree_built 1
if {$link eq "views"} {
  read_sdc $sdc
  write_sdc $resolved_sdc
} else {
  read_sdc $resolved_sdc
}

# SLACK
set min_max [expr {$corner eq "slow" ? "max" : "min"}]
set report $report_dir/${mode}_${corner}_$link.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
set setup [slack_ns $corner max]
set hold [slack_ns $corner min]

# BOUNDARY
# The worst slack through each slice pin. At an input it is the view's own
# check, or the worst of the slice's gates on the pin's net. At an output
# it is the worst of the top's gates or ports on the net.
proc worst_slack {pins check} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$check]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set pin_name [get_full_name $pin]
    set port [string range $pin_name [string length $slice]+1 end]
    if {[get_property $pin direction] eq "input"} {
      if {$link eq "views"} {
        set loads [list $pin]
      } else {
        set loads [get_pins -quiet -of_objects [get_nets $slice/$port] -filter "direction == input && is_hierarchical == 0"]
      }
      if {[llength [get_property $pin clocks]] > 0} {
        continue
      }
    } else {
      set net [get_nets -of_objects $pin]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
      set loads [lsearch -all -inline -not -regexp [lmap load $loads {get_full_name $load}] "^([join $slices |])/"]
      set loads [concat [get_pins -quiet $loads] [get_ports -quiet -of_objects $net]]
    }
    foreach check {max min} {
      set slack [worst_slack $loads $check]
      if {$slack ne ""} {
        lappend boundary [list $pin_name $check $slack]
      }
    }
  }
}
if {[llength $boundary] == 0} {
  fail "no slice pin is timed"
}

if {$link eq "views"} {
  set channel [open $views_slacks w]
  foreach entry $boundary {
    puts $channel [join $entry "\t"]
  }
  close $channel
  puts [format "PASS flat_timing %s: views read, setup %.3f ns, hold %.3f ns, %d slice pins timed" \
    $name $setup $hold [llength $boundary]]
  exit 0
}

# CLOCK BALANCE
# Mean clock arrival at each slice's registers against the top's own, which
# the port budgets count from. The views reading cannot see it.
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks -quiet core_clk]] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  set group top
  regexp "^([join $slices |])/" [get_full_name $pin] -> group
  dict lappend arrivals $group [expr {($early + $late) / 2}]
}
if {![dict exists $arrivals top]} {
  fail "no register of the top is clocked by core_clk"
}
set top_mean [expr {[tcl::mathop::+ {*}[dict get $arrivals top]] / [llength [dict get $arrivals top]]}]
set balance {}
foreach slice $slices {
  if {[dict exists $arrivals $slice]} {
    set times [dict get $arrivals $slice]
    lappend balance [format "%s %+.3f" $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $top_mean}]]
  }
}
puts "flat_timing $name: slice registers' mean core_clk arrival against the top's own ([format %.3f $top_mean] ns): [join $balance {, }] ns"

# AGREEMENT
# Each slice pin's flat slack against the views', for the pins whose flat
# slack lies within a window of the worst. The views may not read better
# than flat timing by more than the margin. A view lumps the slice's wire
# behind a pin into the pin's capacitance, so the top's driver reads slower
# there than it is. Behind the slice's longest pin wires (0.09 to 0.11 pF
# over 0.6 to 1.3 kohm) that gave hold up to 16 ps better through the
# views (run R18), and the margin covers it. The views may read worse by
# the clock reconvergence pessimism of a slice's own tree, which a view
# cannot carry.
set agreement_margin 0.020
set window 0.300
set channel [open $views_slacks]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] pin_name check slack
  set views_slack($pin_name,$check) $slack
}
close $channel

set table $report_dir/${mode}_${corner}_boundary.txt
set channel [open $table w]
puts $channel [format "%-28s %-5s %10s %10s %10s" pin check views_ns flat_ns views-flat]
set failed {}
foreach check {max min} {
  set entries [lsearch -all -inline -index 1 $boundary $check]
  if {[llength $entries] == 0} {
    continue
  }
  set entries [lsort -real -index 2 $entries]
  set worst [lindex $entries 0 2]
  foreach entry $entries {
    lassign $entry pin_name - flat_slack
    if {$flat_slack > $worst + $window} {
      break
    }
    if {![info exists views_slack($pin_name,$check)]} {
      lappend failed "$pin_name ($check) is not timed through the views"
      continue
    }
    set difference [expr {$views_slack($pin_name,$check) - $flat_slack}]
    puts $channel [format "%-28s %-5s %10.4f %10.4f %10.4f" $pin_name $check $views_slack($pin_name,$check) $flat_slack $difference]
    if {$difference > $agreement_margin} {
      lappend failed [format "%s (%s) reads %.3f ns better through the views" $pin_name $check $difference]
    }
  }
}
close $channel

set summary [format "%d slices flat, setup %.3f ns, hold %.3f ns" [llength $slices] $setup $hold]
if {$trial} {
  fail "$summary (trial without the top's parasitics)"
}
if {[llength $failed] > 0} {
  fail "$summary; [llength $failed] slice pins disagree with the views, such as [lindex $failed 0]"
}
if {$setup < 0.0 || $hold < 0.0} {
  fail $summary
}
puts "PASS flat_timing $name: $summary, boundary agrees with the views within $agreement_margin ns"
