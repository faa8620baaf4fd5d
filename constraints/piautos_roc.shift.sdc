# CLOCKS
# In shift both clocks come from the tester at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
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
# 40% of the period at every port. The resets drive the flops straight
# through the test bypass, so they are timed as data here.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

set core_inputs [get_ports {core_rst_n region_data[*] region_valid[*] region_sof[*] region_eof[*] link_lock[*] backbone_in[*] scan_en test_mode}]
set core_outputs [get_ports {region_ready[*] link_symbol[*] backbone_out[*]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# A chain's clock is chosen at stitching, so every scan port is timed
# against both clocks.
set_input_delay {*}$core_outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$apb_outside -max 16.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$apb_outside -max 16.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]

# SETTINGS HANDSHAKE, APB TO CORE
# Every crossing keeps its functional bound in shift, since the handshakes
# work the same way with both clocks at 25 MHz.
# The request toggle enters a two-flop synchronizer. The bound of one core
# period keeps its delay below the synchronizer's two stages.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells u_settings_sync.request_q*] -to [get_cells u_settings_sync.u_request_sync.meta*]
set_false_path -hold -from [get_cells u_settings_sync.request_q*] -to [get_cells u_settings_sync.u_request_sync.meta*]

# The held settings are loaded with the toggle and stay still until the
# acknowledge returns. The core takes them two core edges after the
# synchronizer sees the toggle, so one core period bounds them.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells {u_settings_sync.held_mask_q* u_settings_sync.held_length_q*}] -to [get_cells {u_settings_sync.link_mask_q* u_settings_sync.frame_length_q*}]
set_false_path -hold -from [get_cells {u_settings_sync.held_mask_q* u_settings_sync.held_length_q*}] -to [get_cells {u_settings_sync.link_mask_q* u_settings_sync.frame_length_q*}]

# SETTINGS HANDSHAKE, CORE TO APB
# The acknowledge toggle and the settings-valid flag each enter a two-flop
# synchronizer. Half an APB period keeps them well inside one APB cycle.
set_max_delay 25.0 -ignore_clock_latency -from [get_cells {u_settings_sync.acknowledge_q* u_settings_sync.settings_valid_q*}] -to [get_cells {u_settings_sync.u_acknowledge_sync.meta* u_settings_sync.u_valid_sync.meta*}]
set_false_path -hold -from [get_cells {u_settings_sync.acknowledge_q* u_settings_sync.settings_valid_q*}] -to [get_cells {u_settings_sync.u_acknowledge_sync.meta* u_settings_sync.u_valid_sync.meta*}]

# COMMAND HANDSHAKE, APB TO CORE
# The request toggle enters a two-flop synchronizer, bounded as the settings'.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells u_command_sync.request_q*] -to [get_cells u_command_sync.u_request_sync.meta*]
set_false_path -hold -from [get_cells u_command_sync.request_q*] -to [get_cells u_command_sync.u_request_sync.meta*]

# The held command and its tag are loaded with the toggle and stay still until
# the acknowledge returns. The core applies them two core edges after the
# synchronizer sees the toggle, so one core period bounds them.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells {u_command_sync.held_command_q* u_command_sync.held_tag_q*}] -to [get_cells {u_command_sync.snapshot_q* u_command_sync.clear_q*}]
set_false_path -hold -from [get_cells {u_command_sync.held_command_q* u_command_sync.held_tag_q*}] -to [get_cells {u_command_sync.snapshot_q* u_command_sync.clear_q*}]

# COMMAND HANDSHAKE, CORE TO APB
# The acknowledge toggle enters a two-flop synchronizer, bounded as the
# settings' acknowledge.
set_max_delay 25.0 -ignore_clock_latency -from [get_cells u_command_sync.acknowledge_q*] -to [get_cells u_command_sync.u_acknowledge_sync.meta*]
set_false_path -hold -from [get_cells u_command_sync.acknowledge_q*] -to [get_cells u_command_sync.u_acknowledge_sync.meta*]

# SNAPSHOT BANK READ
# The bank changes one core cycle after a snapshot command's acknowledge
# leaves the core, and on an APB reset, never on a core reset. An APB read
# of it completes at least two APB cycles after that acknowledge, so half
# an APB period bounds the path into the read data.
set_max_delay 25.0 -ignore_clock_latency -from [get_cells u_counters.*.u_group.snapshot_q*] -to [get_cells u_apb.prdata_q*]
set_false_path -hold -from [get_cells u_counters.*.u_group.snapshot_q*] -to [get_cells u_apb.prdata_q*]
