source [file join [file dirname [info script]] ../$::env(FLOW_LEVEL)/setup.tcl]
source $root/flow/$level/eco.tcl

# ROUND
# Each round reads the extracted wires of the stage before it, repairs,
# legalizes only new and resized cells, and routes the touched nets again.
# It runs in a session of its own, so that no constraint of another mode
# stays behind. make names the mode and the stages.
set mode $::env(ECO_MODE)
set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
if {![info exists eco_hold_margin($mode)]} {
  error "flow/$level/eco.tcl gives no hold margin for mode $mode"
}
if {$mode ne "func"} {
  set sdc_file $root/constraints/$level.$mode.sdc
}

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when read, so they are read behind the
# extracted wires, as sign-off reads them. Read on the bare database, the
# pick fell on a register 80 ps early at the fast corner, and the top's
# repair missed a backbone output 21 ps from its hold (run R18).
set clock_tree_built 1
read_libraries
read_db [stage_file $from_stage]
read_technology
apply_stage_settings
foreach corner $corners {
  read_spef -corner $corner [stage_file ${from_stage}_$corner spef]
}
read_sdc $sdc_file
set_routing_layers -signal $signal_layers
if {[info procs route_backbone_on_top_metal] ne ""} {
  route_backbone_on_top_metal
}
puts [format "%s before: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  $mode [slack_ns slow max] [slack_ns fast min] [slack_ns slow min]]

# A hold margin may name a stage margin of the technology set-up.
set hold_margin $eco_hold_margin($mode)
if {[info exists tech_margin($hold_margin)]} {
  set hold_margin $tech_margin($hold_margin)
}

# REPAIR
# Setup is repaired under the functional constraints only. Cells that stand
# now keep their places: only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [list $inst [[$inst getMaster] getName]]
  }
}
global_route -start_incremental
# The transition limits hold on the extracted wires too. The route stage
# repairs them on the global routes, and R41's routed top left two pins of
# a 1,040 um broadcast wire at 1.003 and 1.001 ns against the constraints'
# 1.0 ns at the slow corner, which sign-off failed. Each round keeps 5% of
# every limit in hand.
repair_design -slew_margin 5 -cap_margin 5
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
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
detailed_route -check_only -output_drc $report_dir/${to_stage}_drc.rpt
set antenna_violations [check_antennas -report_file $report_dir/${to_stage}_antennas.rpt]
save_stage $to_stage
write_verilog [stage_file $to_stage v]
set channel [open $report_dir/${to_stage}_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "$to_stage: $router_violations router violations, $antenna_violations antenna violations"

# ROUTED TIMING
# Under this round's constraints: a shift round's report times shift.
extract_corners $to_stage
report_stage_timing $to_stage extracted
$eco_margin_report $to_stage route
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/${to_stage}_endpoints.rpt
