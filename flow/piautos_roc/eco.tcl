source [file join [file dirname [info script]] setup.tcl]

# ECO ON THE ROUTED TOP
# Two rounds, each in a session of its own so that no constraint of the
# other mode stays behind: first hold under the shift constraints, which the
# functional ones hide by holding scan_en at 0, then setup and hold under the
# functional constraints. Each round reads the extracted wires of the stage
# before it, repairs, legalizes only new and resized cells, and routes the
# touched nets again.
#
# The margins cover what the slices' timing views do not show: flat timing
# across the hierarchy read the shift path from scan_in[4] into slice 0
# 14 ps worse than the view did, and a backbone output 6 ps short at the
# fast corner where the view gave it a few picoseconds to spare.
set mode $::env(ECO_MODE)
switch $mode {
  shift {
    set from_stage 10_route
    set to_stage 11_shift
    set sdc_file $shift_sdc_file
    set hold_margin 0.06
  }
  func {
    set from_stage 11_shift
    set to_stage 11_eco
    set hold_margin 0.05
  }
  default {
    error "ECO_MODE must be shift or func, not $mode"
  }
}

set clock_tree_built 1
open_stage $from_stage
set_routing_layers -signal $signal_layers
route_backbone_on_top_metal
foreach corner $corners {
  read_spef -corner $corner [stage_file ${from_stage}_$corner spef]
}
puts [format "%s before: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  $mode [slack_ns slow max] [slack_ns fast min] [slack_ns slow min]]

# REPAIR
# Cells that stand now keep their places: only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [list $inst [[$inst getMaster] getName]]
  }
}
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $tech_margin(route,setup)
}
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $tech_margin(route,setup)
}
set kept 0
foreach entry $standing {
  lassign $entry inst master_name
  if {[[$inst getMaster] getName] eq $master_name} {
    $inst setPlacementStatus LOCKED
    incr kept
  }
}
detailed_placement
foreach entry $standing {
  set inst [lindex $entry 0]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "$mode: [expr {[llength $standing] - $kept}] cells resized, [expr {[llength [$block getInsts]] - [llength $standing]}] added"
with_cells $tech_fill_cells {
  filler_placement $tech_fill_cells
}
global_connect
check_placement
check_supplies
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 -verbose 1
detailed_route -check_only -output_drc $report_dir/${to_stage}_drc.rpt
set antenna_violations [check_antennas -report_file $report_dir/${to_stage}_antennas.rpt]
save_stage $to_stage
write_verilog [stage_file $to_stage v]
set channel [open $report_dir/${to_stage}_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "$to_stage: $router_violations router violations, $antenna_violations antenna violations"

# ROUTED TIMING
# Under this round's constraints: the shift round's report times shift.
extract_corners $to_stage
report_stage_timing $to_stage extracted
report_top_margins $to_stage route
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/${to_stage}_endpoints.rpt
