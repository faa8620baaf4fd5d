source [file join [file dirname [info script]] setup.tcl]

# The functional constraints hold scan_en at 0, so the paths that only
# shift uses (scan ports against the other clock's tree, the reset bypass)
# get no hold repair at the tree stage. They are repaired here under the
# shift constraints alone, and the next stage reads the functional ones
# afresh. The port delays count from the register nearest the mean clock
# arrival, chosen when the constraints are read, so they are read behind
# the estimated wires.
set clock_tree_built 1
read_libraries
read_db [stage_file 9_cts]
read_technology
set_routing_layers -signal $signal_layers
route_backbone_on_top_metal
estimate_parasitics -placement
read_sdc $shift_sdc_file
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $tech_margin(cts,hold)
}
detailed_placement
check_placement
global_connect
check_supplies
save_stage 9_shift
