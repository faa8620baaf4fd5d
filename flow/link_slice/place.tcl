source [file join [file dirname [info script]] setup.tcl]
open_stage 4_pins
set_routing_layers -signal $signal_layers

# FIRST GLOBAL PLACEMENT
global_placement -density $placement_density -skip_io
save_stage 5_global

# SCAN CHAINS
source $root/flow/scan/stitch_chains.tcl
check_flow_inputs
save_stage 6_scan

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $placement_density

# SPARE CELLS
set spare_reach 180.0
set spare_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $root/flow/common/spares.tcl

# INPUT BUFFERS
# Each input drives one buffer beside its pin, as the top's ports do. Left
# to its loads, a pin carries the whole wire behind it (1,173 um on
# scan_in[2] in run R24), which the timing view lumps into the pin's
# capacitance, so the top's driver reads slower through the view than flat.
# The constant test_mode is left out.
buffer_ports -inputs
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tech_margin(place,setup)
detailed_placement
improve_placement
global_connect
check_placement
check_macros
check_supplies
save_stage 7_place
write_verilog [stage_file 7_place v]

# PLACED TIMING
report_stage_timing 7_place
