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

# LOCAL TIE CELLS
# Synthesis ties the reset pins of the 1,056 registers without a reset to
# one tie cell. The timing-driven placement buffered that net into a tree of
# 290 buffers, 29 deep, that ran through queue 0's corners, and the repair
# after it takes only the SRAM pins off a tie net. Every group of up to eight
# standard-cell pins gets a tie cell of its own instead, before the
# timing-driven placement so that it finds nothing to buffer, and again after
# it, since it moves the registers of a group apart (run R32).
source $root/flow/common/reset_tree.tcl
set local_tie_count 0

proc group_tie_pins {} {
  global tech_tie_cells local_tie_count
  set block [ord::get_db_block]
  set pins 0
  set ties 0
  foreach {master_name output} $tech_tie_cells {
    set loads {}
    foreach tie [$block getInsts] {
      if {[[$tie getMaster] getName] ne $master_name} {
        continue
      }
      set net [[$tie findITerm $output] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set tie_loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend tie_loads [list $iterm $x $y]
        }
      }
      set local [string match local_tie_* [$tie getName]]
      if {$local || [llength $tie_loads] > 8} {
        foreach item $tie_loads {
          [lindex $item 0] disconnect
        }
        lappend loads {*}$tie_loads
      }
      if {$local} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    foreach group [reset_tree_split $loads] {
      set name local_tie_$local_tie_count
      incr local_tie_count
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $output] connect $net
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      $tie setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $group]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $group]))}]
      $tie setPlacementStatus PLACED
      foreach item $group {
        [lindex $item 0] connect $net
      }
      incr ties
      incr pins [llength $group]
    }
  }
  global_connect
  puts "local tie cells: $pins pins on $ties tie cells"
}

group_tie_pins

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $placement_density
group_tie_pins

# SPARE CELLS
# The spare flops join core_clk and core_rst_n ahead of the input buffers,
# so that the reset buffer and the clock tree take them in.
set block [ord::get_db_block]
set spare_reach 180.0
set spare_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
set spare_domains [list * [list [[$block findBTerm core_clk] getNet] [[$block findBTerm core_rst_n] getNet]]]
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
source $root/flow/common/constant_nets.tcl
repair_design_switching {scan_en test_mode}
repair_timing -setup -setup_margin $tech_margin(place,setup)
tie_constant_loads place_constant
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
