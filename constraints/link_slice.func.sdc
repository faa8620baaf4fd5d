# CLOCK
create_clock -name core_clk -period 7.142 [get_ports core_clk]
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
# Functional mode holds scan shift off and keeps the reset synchronizers and
# clock gates out of their test bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# North edge, from registers in the top strip
set north_inputs [get_ports {bcast_data[*] bcast_valid[*] bcast_last[*] alloc_start[*] alloc_region[*]}]
set_input_delay {*}$core_outside -max 5.0 $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs

# North edge, to registers in the top strip
set north_outputs [get_ports {queue_words[*] link_locked[*] link_event_sent[*] link_event_lost[*] link_event_lock_loss[*]}]
set_output_delay {*}$core_outside -max 4.5 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# Synchronized reset from the top
set_input_delay {*}$core_outside -max 3.5 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]

# South edge, straight to the top's link ports
set_input_delay {*}$core_outside -max 3.2 [get_ports {link_lock[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {link_lock[*]}]
set_output_delay {*}$core_outside -max 2.8 [get_ports {link_symbol[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {link_symbol[*]}]

# Scan ports, 40% of the period as at the top
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 2.857 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 2.857 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
