source [file join [file dirname [info script]] setup.tcl]
open_stage 7_place
set_routing_layers -signal $signal_layers
route_backbone_on_top_metal
estimate_parasitics -placement

# CLOCK TREES
# core_clk enters at the centre of the north edge and runs along the strip to
# the four slice clock pins and the top's own clusters. The builder counts
# the latency that the slice views give from the clock pin to the slice's
# registers, so the top's registers come out level with the slices'. The
# apb_clk registers are fenced at the west end, so its tree stays there.
# The kit's fanout limit of 8 holds on clock nets too, which bounds the
# sink clusters. The skew bound keeps the builder from trading skew for
# slack, because the port budgets count from the mean arrival.
with_cells $tech_clock_cells {
  clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew -apply_ndr none
}

# SLICE CLOCK PADS
# The builder leaves the slices' registers about 0.12 ns ahead of the top's
# mean arrival, which is where the port budgets count from. One buffer in
# front of each slice clock pin brings them level. The link ports, driven
# straight from slice registers, gain that much hold slack, and the setup
# slack of the slice outputs covers the loss.
foreach slice [instances_of $slice_master] {
  set name [$slice getName]
  lassign [[$slice findITerm core_clk] getAvgXY] found x y
  set pad [insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell $slice_clock_pad \
    -location [list [microns $x] [expr {[microns $y] + $slice_halo_y}]] \
    -buffer_name ${name}_clock_pad -net_name ${name}_clock]
  set_dont_touch $pad
}
with_cells $tech_clock_cells {
  detailed_placement
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when read, so the tree's wires are estimated
# first.
set clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
estimate_parasitics -placement
report_slice_clock_arrivals 9_cts

# REPAIR
# Both corners are loaded, so hold is repaired at the fast one and setup at
# the slow one in the same pass. scan_en and test_mode cross the whole die
# under case analysis, which repair would otherwise leave unbuffered.
repair_design -case_ports
repair_timing -setup -setup_margin $tech_margin(cts,setup)
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $tech_margin(cts,hold) -setup_margin $tech_margin(cts,setup)
}
detailed_placement

# POST-CTS TIMING
report_stage_timing 9_cts
report_top_margins 9_cts cts
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/9_cts_endpoints.rpt

# SAVE
check_placement
global_connect
check_supplies
save_stage 9_cts
