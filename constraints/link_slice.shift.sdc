# CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
# Shift selects the scan input of every flop, and test mode bypasses the
# reset synchronizers and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# TRANSITION LIMITS
# Signal nets are held to 1.0 ns, below the cells' last table point short of
# the library's limit (1.263 ns) and below the slew at which a 10% noise bump
# would outgrow the setup and hold uncertainties. Clock paths are held to
# 0.23 ns at every corner, so that the clock pins stay within 150 ps at the
# typical corner. The Constraints note derives both.
set_max_transition 1.0 [current_design]

# The clock-path limit applies once the tree is built, since the clocks are
# ideal before it. Given the limit, the tree builder aims at three quarters
# of it rather than at its cells' own pace, and the slice's registers saw
# 150 ps instead of 92 ps at the slow corner (run R34).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_transition -clock_path 0.23 [all_clocks]
}

# PORT BUDGETS
# Half the period at every pin: the top keeps 40% at its own ports and up to
# 4 ns of wire lies between one of them and a slice pin.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core_outside -max 20.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0 [all_outputs]
