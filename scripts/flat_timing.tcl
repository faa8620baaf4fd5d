set level $::env(FLOW_LEVEL)
set read_partition_views 0
source [file join [file dirname [info script]] ../flow/common/session.tcl]

set mode $::env(FLAT_MODE)
set top_prefix $::env(FLAT_TOP)
set slice_prefix $::env(FLAT_SLICE)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL)}]
if {[llength $partitions] != 1} {
  puts "FAIL flat_timing $mode: links one partition, the design file lists '$partitions'"
  exit 1
}
set slice_master [lindex $partitions 0]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/constraints/$level.$mode.sdc"}]

proc fail {message} {
  puts "FAIL flat_timing $::mode: $message"
  exit 1
}

set inputs [list $top_prefix.v $slice_prefix.v $sdc]
foreach corner $corners {
  lappend inputs ${slice_prefix}_$corner.spef
  if {!$trial} {
    lappend inputs ${top_prefix}_$corner.spef
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# FLAT NETLIST
# The slices are linked as their routed netlists, so no timing view of a
# slice is read.
read_libraries
read_verilog $top_prefix.v
read_verilog $slice_prefix.v
link_design $level

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_master"] {get_full_name $cell}]]
if {[llength $slices] == 0} {
  fail "no instance of $slice_master in $top_prefix.v"
}

# PARASITICS
foreach corner $corners {
  if {$trial} {
    puts "note: trial run, the top's own wires carry no parasitics"
  } else {
    read_spef -corner $corner ${top_prefix}_$corner.spef
  }
  foreach slice $slices {
    read_spef -corner $corner -path $slice ${slice_prefix}_$corner.spef
  }
}

# CONSTRAINTS
# Read behind the parasitics, because the port delays count from the mean
# clock arrival at the moment they are read.
set clock_tree_built 1
read_sdc $sdc

# SLACK
set report_dir [file dirname [file normalize $top_prefix]]
if {[info exists ::env(FLAT_REPORTS)]} {
  set report_dir $::env(FLAT_REPORTS)
}
file mkdir $report_dir
set report $report_dir/flat_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 >> $report

set results {}
set failed 0
foreach {check corner min_max} {setup slow max hold fast min hold slow min} {
  set slack [slack_ns $corner $min_max]
  lappend results [format "%s %s %.3f ns" $check $corner $slack]
  if {$slack < 0.0} {
    set failed 1
  }
}
set summary "[llength $slices] slices flat, [join $results {, }]"
if {$trial} {
  fail "$summary (trial without the top's parasitics)"
}
if {$failed} {
  fail $summary
}
puts "PASS flat_timing $mode: $summary"
