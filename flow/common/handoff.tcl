# An ECO's flow folder holds its level's final database under a stage of its
# own, and has no setup of its own.
set setup_level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : $::env(FLOW_LEVEL)}]
source [file join [file dirname [info script]] ../$setup_level/setup.tcl]

set part $::env(HANDOFF_PART)
set handoff_dir $::env(HANDOFF_DIR)
set final_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "11_eco"}]
set clock_tree_built 1
file mkdir $handoff_dir

# NETLISTS
# The plain netlist leaves out the fillers, which have no function. The
# netlist with supplies keeps every cell, antenna diodes and fillers too, so
# that it matches the GDS.
if {$part eq "netlist"} {
  read_libraries
  read_db [stage_file $final_stage]
  read_technology
  write_verilog -remove_cells $tech_fill_cells $handoff_dir/$level.v
  write_verilog -include_pwr_gnd $handoff_dir/$level.pg.v
  return
}

# MODE CONSTRAINTS
# Written from the final database with the extracted wires read first, so
# that the reference pin of the port budgets is the one that the routed
# clock tree gives. The written file stands alone, without the sign-off
# helper that the project's constraints source.
if {$part in {func shift}} {
  set sdc_file $root/constraints/$level.$part.sdc
  read_libraries
  read_db [stage_file $final_stage]
  read_technology
  foreach corner $corners {
    read_spef -corner $corner [stage_file ${final_stage}_$corner spef]
  }
  read_sdc $sdc_file
  write_sdc -no_timestamp $handoff_dir/$level.$part.sdc
  return
}

# TIMING VIEW OF ONE CORNER
# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output. The port drivers name a cell of the slow library, which
# would count its delay into every arc, so they are left out.
if {$part ni $corners} {
  error "HANDOFF_PART must be netlist, func, shift or a corner ($corners), not $part"
}
set corners [list $part]
set channel [open $sdc_file]
set constraints [split [read $channel] "\n"]
close $channel
set sdc_file $build_dir/handoff/$level.views.sdc
file mkdir [file dirname $sdc_file]
set channel [open $sdc_file w]
foreach line $constraints {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel

open_stage $final_stage
set_propagated_clock [all_clocks]
read_spef [stage_file ${final_stage}_$part spef]
write_timing_model -corner $part -library_name ${level}_$part $handoff_dir/${level}_$part.lib

# LAYOUT VIEW
# Every layer that the level uses is blocked over the die, and only the pins
# stay open.
if {$part eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$level.lef"}]
}
