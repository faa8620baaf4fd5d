source [file join [file dirname [info script]] setup.tcl]
open_stage 7_place
set_routing_layers -signal $signal_layers
route_backbone_on_top_metal
estimate_parasitics -placement

# CLOCK TREES
# core_clk enters at the centre of the north edge and runs along the strip to
# the four slice clock pins and the top's own clusters. The apb_clk
# registers are fenced at the west end, so its tree stays there.
# The kit's fanout limit of 8 holds on clock nets too, which bounds the
# sink clusters. The skew bound keeps the builder from trading skew for
# slack, because the port budgets count from the mean arrival.
# The constraints set the clock-path transition limit only behind the tree,
# where the clocks are propagated. The builder is given 90% of it here, so
# that it sizes every branch to it with room for the routed wires: left to
# its own pace it drove one branch of a gated clock at 0.28 ns after routing
# at the slow corner, and given the limit itself it left one leaf input at
# 0.2304 ns (run R37).
set_max_transition -clock_path [expr {0.9 * $clock_path_transition}] [all_clocks]
with_cells $tech_clock_cells {
  clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew -apply_ndr none
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when read, so the tree's wires are estimated
# first.
set clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
estimate_parasitics -placement

# SLICE CLOCK PADS
# The builder leaves the slices' registers 60 to 120 ps ahead of the top's
# own mean arrival at the slow corner, and within 30 ps of it at the fast
# one (run R33). Each slice gets the pad, or none, whose measured arrival at
# its registers (pin arrival plus the midpoint of the view's latency) lies
# nearest the top's mean at the worse of the two corners. The pad sharpens
# the slice pin's edge too, which shortens the latency inside the view.
foreach corner $corners {
  lassign [top_clock_mean $corner] top_mean($corner) count
  puts [format "slice clock pads: top mean at %s %.3f ns over %d registers" $corner $top_mean($corner) $count]
}

proc pad_error {slice} {
  estimate_parasitics -placement
  set worst 0.0
  set offsets {}
  foreach corner $::corners {
    set offset [expr {[slice_clock_mean $slice $corner] - $::top_mean($corner)}]
    lappend offsets [format "%s %+.1f ps" $corner [expr {1000 * $offset}]]
    set worst [expr {max($worst, abs($offset))}]
  }
  return [list $worst [join $offsets ", "]]
}

foreach slice [instances_of $slice_master] {
  set name [$slice getName]
  set slice_cell [get_cells $name]
  lassign [pad_error $slice_cell] best_error offsets
  set best none
  puts "slice clock pads: $name without a pad: $offsets"

  lassign [[$slice findITerm core_clk] getAvgXY] found x y
  set pad [insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell [lindex $slice_clock_pads 0] \
    -location [list [microns $x] [expr {[microns $y] + $slice_halo_y}]] \
    -buffer_name ${name}_clock_pad -net_name ${name}_clock]
  foreach cell $slice_clock_pads {
    replace_cell $pad $cell
    lassign [pad_error $slice_cell] error offsets
    puts "slice clock pads: $name with $cell: $offsets"
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best eq "none"} {
    remove_buffers [list $pad]
  } else {
    replace_cell $pad $best
    set_dont_touch $pad
  }
  puts [format "slice clock pads: %s takes %s, %.1f ps from the top's mean at the worse corner" $name $best \
    [expr {1000 * $best_error}]]
}
with_cells $tech_clock_cells {
  detailed_placement
}
estimate_parasitics -placement
read_sdc $sdc_file
estimate_parasitics -placement

# REPAIR
# Both corners are loaded, so hold is repaired at the fast one and setup at
# the slow one in the same pass. scan_en and test_mode cross the whole die
# under case analysis, which repair would otherwise leave unbuffered.
source $root/flow/common/constant_nets.tcl
repair_design_switching {scan_en test_mode} repair_design_case_ports
repair_timing -setup -setup_margin $tech_margin(cts,setup)
with_cells $tech_hold_cells {
  repair_timing -hold -hold_margin $tech_margin(cts,hold) -setup_margin $tech_margin(cts,setup)
}
detailed_placement

# POST-CTS TIMING
report_stage_timing 9_cts
report_top_margins 9_cts cts
report_slice_clock_arrivals 9_cts
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/9_cts_endpoints.rpt

# SAVE
check_placement
global_connect
check_supplies
save_stage 9_cts
