source [file join [file dirname [info script]] setup.tcl]
open_stage 7_place
set_routing_layers -signal $signal_layers

# OUTPUT BUFFERS
# Placement leaves some outputs driven straight by a register or by logic.
# Each output gets a buffer of its own beside the pin.
buffer_ports -outputs
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer
# drives at most 8 sinks. The skew bound keeps the tree from trading skew for
# slack, which would pull the port registers away from the mean arrival that
# the port budgets count from.
set clock_max_skew 0.15
with_cells $tech_clock_cells {
  clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew -apply_ndr none
}

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the reference pin that the constraints pick.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_sram_clock_arrivals 9_cts

# REPAIR
# Hold is repaired at both corners with the SRAM margin everywhere, because
# the repair takes one margin for all endpoints.
source $root/flow/common/constant_nets.tcl
repair_design_switching {scan_en test_mode}
repair_timing -setup -setup_margin $tech_margin(cts,setup)
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $tech_margin(cts,sram_hold) -setup_margin $tech_margin(cts,setup)
}
detailed_placement
check_placement
global_connect
check_supplies
save_stage 9_cts

# POST-CTS TIMING
report_stage_timing 9_cts
report_stage_margins 9_cts cts
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/9_cts_endpoints.rpt
