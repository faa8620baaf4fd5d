source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
open_stage 9_cts
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $report_dir/10_grt_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
source $root/flow/common/constant_nets.tcl
repair_design_switching {scan_en test_mode}
repair_timing -setup -setup_margin $tech_margin(grt,setup)
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $tech_margin(grt,sram_hold) -setup_margin $tech_margin(grt,setup)
}
detailed_placement
global_route -end_incremental
report_stage_timing 10_grt global_routing

# WHOLE GLOBAL ROUTE
# The detailed router starts from a new global route of the repaired
# netlist. The incremental update after repair left 2 gcell edges over the
# adjusted capacity where a whole route of the same netlist left none (R32).
# The markers of the earlier routes are dropped first, since a route that
# finds no congestion leaves them in the database and in its report. Such a
# route writes no report, so an empty one is left in its place.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion_report $report_dir/10_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}

# ANTENNAS
with_cells $tech_antenna_cells {
  repair_antennas [lindex $tech_antenna_cells 0] -ratio_margin 10
}
check_placement

# FILL
# Fill cells only: the decap cells break the kit's rule M1.b.
with_cells $tech_fill_cells {
  filler_placement $tech_fill_cells
}
global_connect
check_supplies

# NETLIST INTO ROUTING
# The database that the router starts from, for the net-delay flow figure:
# its placement estimate is the last one before the wires exist.
write_db [stage_file 10_pre_route]

# DETAILED ROUTE
detailed_route -output_drc $report_dir/10_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $report_dir/10_route_antennas.rpt
save_stage 10_route

# ROUTED TIMING
extract_corners 10_route
report_stage_timing 10_route extracted
report_stage_margins 10_route route
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/10_route_endpoints.rpt
