source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
open_stage 9_shift
set_routing_layers -signal $signal_layers
route_backbone_on_top_metal

# EDGE DIODES
# The router checks a net into a slice against the gate areas in the slice
# view, but the view gives no diffusion for the slice's drivers, and the
# kit's deck counts the top's wires on the slice gates more strictly than
# the router does. A diode therefore stands beside every slice input and
# beside every gate that a slice drives. Every input port net gets one as
# well, beside the gate nearest to the pin, because the wire outside joins
# at the pin and the hold cells behind many ports have little gate area.
# One a port is enough, and more would break the fanout limit on the test
# inputs, which repair leaves alone under case analysis.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster [lindex $tech_antenna_cells 0]]
set diodes 0
# A diode that lands in a fence joins it, or legalization would push it out.
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        $region addInst $diode
      }
    }
  }
  incr diodes
}

proc add_diodes_at_gates {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      add_diode $net $x $y
    }
  }
}

# A diode for a north pin goes to the strip's lowest row, one for a south
# pin (link_lock) to the top row of the link's window.
set strip_bottom [$block micronsToDbu [expr {$margin_south + $slice_halo_y + \
  [microns [[[lindex [instances_of $slice_master] 0] getMaster] getHeight]]}]]
set window_top_row [$block micronsToDbu [expr {$margin_south - $slice_halo_y - 3.78}]]
foreach slice [instances_of $slice_master] {
  set middle [[$slice getBBox] yCenter]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x [expr {$y > $middle ? max($y, $strip_bottom) : min($y, $window_top_row)}]
    } elseif {[$iterm isOutputSignal]} {
      add_diodes_at_gates $net
    }
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk apb_clk}} {
    continue
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set nearest ""
  set nearest_distance Inf
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {[$load isInputSignal] && $distance < $nearest_distance} {
      set nearest [list $x $y]
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    add_diode $net {*}$nearest
  }
}
puts "edge diodes: $diodes"
with_cells $tech_antenna_cells {
  detailed_placement
}
global_connect

# GLOBAL ROUTE
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
# No cell has a pin on TopMetal2, and its only wires are the backbone hops
# on the tracks that the floorplan gives them, 128 in 152 over the slice
# row, or about 1.8 to a gcell row. At 0.15 the global route counted one
# track to a gcell row there and read the hops 555 tracks over (run R40).
set_global_routing_layer_adjustment TopMetal2 0
route_globally -congestion_report_file $report_dir/10_route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
source $root/flow/common/constant_nets.tcl
repair_design_switching {scan_en test_mode} repair_design_case_ports
repair_timing -setup -setup_margin $tech_margin(grt,setup)
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $tech_margin(grt,hold) -setup_margin $tech_margin(grt,setup)
}
detailed_placement
global_route -end_incremental
report_stage_timing 10_grt global_routing

# WHOLE GLOBAL ROUTE
# The detailed router starts from a new global route of the repaired
# netlist, not from the incremental update. In run R14 that left the routed
# top with more setup slack after the ECO (0.147 against 0.077 ns), although
# its overflow was not always lower.
route_globally -congestion_report_file $report_dir/10_route_congestion.rpt

# ANTENNAS
with_cells $tech_antenna_cells {
  repair_antennas [lindex $tech_antenna_cells 0] -ratio_margin 10
}
detailed_placement
check_placement

# NETLIST INTO ROUTING
# The database that the router starts from, for the net-delay flow figure:
# its placement estimate is the last one before the wires exist.
write_db [stage_file 10_pre_route]

# DETAILED ROUTE
# The router cures antenna violations at its end with diodes where there is
# room, so the fill waits until the wires are done. What is left gets
# diodes on the detailed routes and one more pass of the router.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 -verbose 1
if {[check_antennas] > 0} {
  with_cells $tech_antenna_cells {
    repair_antennas [lindex $tech_antenna_cells 0] -ratio_margin 10
  }
  detailed_placement
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 -verbose 1
}

# FILL
# Fill cells only: the decap cells break the kit's rule M1.b.
with_cells $tech_fill_cells {
  filler_placement $tech_fill_cells
}
global_connect
check_placement
check_supplies

# ROUTED CHECKS
detailed_route -check_only -output_drc $report_dir/10_route_drc.rpt
set antenna_violations [check_antennas -report_file $report_dir/10_route_antennas.rpt]
save_stage 10_route
write_verilog [stage_file 10_route v]
set channel [open $report_dir/10_route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "10_route: $router_violations router violations, $antenna_violations antenna violations"

# ROUTED TIMING
extract_corners 10_route
report_stage_timing 10_route extracted
report_top_margins 10_route route
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/10_route_endpoints.rpt
