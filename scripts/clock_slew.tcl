set level $::env(FLOW_LEVEL)
set read_partition_views 0
source [file join [file dirname [info script]] ../flow/common/session.tcl]

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set top_prefix $::env(SLEW_TOP)
set report_dir $::env(SLEW_REPORTS)
set sdc_files [list [expr {[info exists ::env(SLEW_SDC)] ? $::env(SLEW_SDC) : "$root/constraints/$level.$mode.sdc"}]]
if {[info exists ::env(SLEW_EXTRA_SDC)]} {
  lappend sdc_files $::env(SLEW_EXTRA_SDC)
}
set name "$level $mode $corner"

proc fail {message} {
  puts "FAIL clock_slew $::name: $message"
  exit 1
}

# The typical corner, which the flow does not close, reads the kit's typical
# Liberty and the nominal extraction, as sign-off does.
set lib_files(typ) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
array set spef_suffix {slow _slow fast _fast typ {}}
if {![info exists spef_suffix($corner)]} {
  fail "no corner $corner, only slow, fast and typ"
}
set corners [list $corner]
file mkdir $report_dir

# INPUTS
# A level with partitions links their routed netlists and parasitics, so that
# every partition pin is read behind the top's own tree.
set spef $spef_suffix($corner).spef
set inputs [list $top_prefix.v $top_prefix$spef {*}$sdc_files {*}$lib_files($corner)]
set partition_prefixes {}
foreach partition $partitions {
  set prefix $::env(SLEW_PARTITION_DIR)/$partition/11_eco
  lappend partition_prefixes $partition $prefix
  lappend inputs $prefix.v $prefix$spef
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# NETLIST AND PARASITICS
read_libraries
read_verilog $top_prefix.v
foreach {partition prefix} $partition_prefixes {
  read_verilog $prefix.v
}
link_design $level
read_spef -corner $corner $top_prefix$spef
foreach {partition prefix} $partition_prefixes {
  set copies [get_cells -quiet -filter "ref_name == $partition"]
  if {[llength $copies] == 0} {
    fail "no instance of $partition in $top_prefix.v"
  }
  foreach copy $copies {
    read_spef -corner $corner -path [get_full_name $copy] $prefix$spef
  }
}

# CONSTRAINTS
set clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# LIMITS
# The clock-path limit of each clock, as the timer holds it after every file
# is read. A clock without one fails: there is nothing to hold its tree to.
set written $report_dir/${mode}_${corner}_constraints.sdc
write_sdc $written
set channel [open $written]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^set_max_transition\s+(?:-rise\s+|-fall\s+)?-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clock_names]} {
    foreach clock_name $clock_names {
      if {![info exists limit($clock_name)] || $value < $limit($clock_name)} {
        set limit($clock_name) $value
      }
    }
  }
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  fail "the constraints define no clock"
}
foreach clock_name $clocks {
  if {![info exists limit($clock_name)]} {
    fail "the constraints set no clock-path transition limit on $clock_name"
  }
}

# CLOCK NETWORK
# From each clock's source, every net is followed through the cells whose
# outputs carry the clock (buffers, inverters, gates, muxes), and every leaf
# pin on those nets is read: drivers, tree cell inputs and the clock pins of
# registers and SRAMs. A net that enters a partition goes on as the net of
# the same name inside it.
proc leaf_pins {net} {
  return [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
}

proc inner_nets {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] {
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$inner ne ""} {
      lappend found $inner
    }
  }
  return $found
}

proc carries_clock {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

set table $report_dir/${mode}_${corner}.txt
set channel [open $table w]
puts $channel [format "%-10s %-60s %-20s %10s %10s" clock pin cell slew_ns limit_ns]
set read_count 0
set sink_count 0
set unread {}
set over {}
set worst_pin ""
set worst_margin 1e30
set worst_sink ""
set worst_sink_slew 0.0
foreach clock_name $clocks {
  set clock [get_clocks $clock_name]
  set queue {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net eq ""} {
      fail "the source of $clock_name has no net"
    }
    lappend queue $net
  }
  array unset seen
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[info exists seen($net_name)]} {
      continue
    }
    set seen($net_name) 1
    lappend queue {*}[inner_nets $net]
    foreach pin [leaf_pins $net] {
      set pin_name [get_full_name $pin]
      if {[info exists read($clock_name,$pin_name)] || ![carries_clock $pin]} {
        continue
      }
      set read($clock_name,$pin_name) 1
      set slew [get_property $pin slew_max]
      set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      if {![string is double -strict $slew]} {
        lappend unread $pin_name
        continue
      }
      incr read_count
      puts $channel [format "%-10s %-60s %-20s %10.4f %10.4f" $clock_name $pin_name $cell $slew $limit($clock_name)]
      set margin [expr {$limit($clock_name) - $slew}]
      if {$margin < $worst_margin} {
        set worst_margin $margin
        set worst_pin [format "%s (%s) %.3f ns against %.3f ns" $pin_name $cell $slew $limit($clock_name)]
      }
      if {$margin < 0} {
        lappend over [format "%s %.3f ns" $pin_name $slew]
      }
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        incr sink_count
        if {$slew > $worst_sink_slew} {
          set worst_sink_slew $slew
          set worst_sink [format "%s %.3f ns" $pin_name $slew]
        }
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[carries_clock $output]} {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend queue $output_net
          }
        }
      }
    }
  }
}
close $channel

# VERDICT
if {[llength $unread] > 0} {
  fail "[llength $unread] clock pins without a slew, such as [lindex $unread 0]"
}
if {$read_count == 0 || $sink_count == 0} {
  fail "no clock pin read ($read_count pins, $sink_count register clock pins)"
}
set summary [format "%d pins read on %s, %d register and SRAM clock pins; worst %s; worst clock pin %s" \
  $read_count [join $clocks {, }] $sink_count $worst_pin $worst_sink]
if {[llength $over] > 0} {
  fail "$summary; [llength $over] pins over the limit, such as [lindex $over 0], see $table"
}
puts "PASS clock_slew $name: $summary"
