source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
open_stage 10_route
foreach corner $corners {
  read_spef -corner $corner [stage_file 10_route_$corner spef]
}

# REPAIR ON EXTRACTED WIRES
# The fillers come out first so that new cells can be legalized, and the
# edits are bracketed as one incremental route.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $tech_margin(route,setup)
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $tech_margin(route,sram_hold) -setup_margin $tech_margin(route,setup)
}
detailed_placement
with_cells $tech_fill_cells {
  filler_placement $tech_fill_cells
}
global_connect
check_placement
check_supplies
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $report_dir/11_eco_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $report_dir/11_eco_antennas.rpt
save_stage 11_eco
write_verilog [stage_file 11_eco v]

# FINAL TIMING
extract_corners 11_eco
report_stage_timing 11_eco extracted
report_stage_margins 11_eco route
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/11_eco_endpoints.rpt
