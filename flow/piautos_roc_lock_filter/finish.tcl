source [file join [file dirname [info script]] ../piautos_roc/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# PATCHED LAYOUT
# The spliced DEF holds release 1.1's layout with the patched netlist, the
# touched nets' new routes and every other wire as it was.
set clock_tree_built 1
read_libraries
foreach lef $lef_files {
  read_lef $lef
}
read_def [stage_file 12_spliced def]
read_technology
set block [ord::get_db_block]
set channel [open $build_dir/12_lock_filter_dont_touch.txt]
foreach name [regexp -all -inline {\S+} [read $channel]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "dont_touch instance $name is missing"
  }
  $inst setDoNotTouch 1
}
close $channel
save_stage 12_lock_filter
write_verilog [stage_file 12_lock_filter v]

# CHECKS
detailed_route -check_only -output_drc $report_dir/12_lock_filter_drc.rpt
set channel [open $report_dir/12_lock_filter_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antenna_violations [check_antennas -report_file $report_dir/12_lock_filter_antennas.rpt]
check_placement
puts "12_lock_filter: $router_violations router violations, $antenna_violations antenna violations"

# ROUTED TIMING
# The constraints are read behind the extracted wires, as sign-off reads
# them, since the port delays count from the mean clock arrival.
extract_corners 12_lock_filter
read_sdc $sdc_file
report_stage_timing 12_lock_filter extracted
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/12_lock_filter_endpoints.rpt

# PATCH TIMING
# The worst setup and hold path through every pin of the patch, at both
# corners.
set channel [open $build_dir/12_lock_filter_cells.txt]
set cells {}
foreach line [split [string trim [read $channel]] "\n"] {
  lappend cells [lindex [regexp -all -inline {\S+} $line] end]
}
close $channel
set report [open $report_dir/12_lock_filter_patch_timing.txt w]
puts $report "cell pin setup_slow setup_fast hold_slow hold_fast"
foreach name $cells {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "output" || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set slacks {}
    foreach {corner delay} {slow max fast max slow min fast min} {
      set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    puts $report "$name [get_property $pin lib_pin_name] [join $slacks]"
  }
}
close $report
