source [file join [file dirname [info script]] ../piautos_roc/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# LIVENESS PATHS BY LINK
# Release 1.1's top, or the changed one: the worst setup slack at the slow
# corner and hold slack at the fast corner of the paths through the register
# that drives each link's liveness term, the sample in release 1.1 and the
# filter flop after the patch.
set stage_dir $::env(SLACK_STAGE_DIR)
set stage $::env(SLACK_STAGE)
set register_pattern $::env(SLACK_REGISTER)
set clock_tree_built 1
read_libraries
read_db $stage_dir/$stage.odb
read_technology
foreach corner $corners {
  read_spef -corner $corner $stage_dir/${stage}_$corner.spef
}
read_sdc $sdc_file

set out [open $::env(SLACK_OUT) w]
puts $out "link setup_slow hold_fast"
for {set link 0} {$link < $filter_links} {incr link} {
  set pin [get_pins [format $register_pattern $link]/Q]
  set setup [find_timing_paths -through $pin -path_delay max -corner slow]
  set hold [find_timing_paths -through $pin -path_delay min -corner fast]
  puts $out [format "%d %.3f %.3f" $link [get_property $setup slack] [get_property $hold slack]]
}
close $out
