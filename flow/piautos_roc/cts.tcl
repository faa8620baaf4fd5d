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

# SPARE FLOP LEAVES
# Spare groups stand on a fixed grid, so the builder's clusters often put
# them at the far end of a leaf, or on the free-running tree among registers
# behind a clock gate, which arrive later. On release 2.1's first layouts
# some spares' clock pins read up to 164 ps of slew at the slow corner after
# routing, and others arrived up to 176 ps ahead of the registers within
# 50 um, where the spare clock check allows 150 ps of each (run R45). The
# placement estimate read within 10 ps of the routed figures. A spare stays
# on the free-running tree, so that a fix can use it in any branch. One that
# arrives more than spare_offset from its neighbours' mean moves to the
# free-running leaf nearest that mean that has room under the fanout limit;
# a pair still early takes a clock buffer of its own in front, named
# clock_delay_<group>, since spare_<group>_* names only the group's cells.
# A leaf whose spare reads over spare_leaf_slew then gets the next larger
# buffer of its family until it does not.
set spare_radius 50.0
set spare_offset 0.080
set spare_leaf_slew 0.130
set spare_fanout 8
set spare_delay_cell sg13g2_buf_2

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc free_running {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {$master in $::tech_clock_gate_cells} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

proc spare_offset_of {pin mean} {
  return [expr {[get_property $pin arrival_max_rise] - $mean}]
}

set spare_flops {}
set clocked_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] in $tech_clock_gate_cells} {
    continue
  }
  if {[regexp {^spare_\d+_flop} [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {![string match spare_* [$inst getName]]} {
    lappend clocked_registers [list $inst {*}[centre $inst]]
  }
}

estimate_parasitics -placement
set early_spares {}
foreach spare $spare_flops {
  lassign [centre $spare] x y
  set pin [get_pins [$spare getName]/CLK]
  set clock [get_full_name [get_property $pin clocks]]
  set distances {}
  foreach entry $clocked_registers {
    lassign $entry other other_x other_y
    lappend distances [list [expr {hypot($other_x - $x, $other_y - $y)}] $other]
  }
  set sorted [lsort -real -index 0 $distances]
  set within [expr {[lsearch -real -index 0 -sorted -bisect $sorted $spare_radius] + 1}]
  set near {}
  foreach item [lrange $sorted 0 [expr {max($within, 8) - 1}]] {
    lassign $item distance other
    if {$distance > $spare_radius && $within >= 4} {
      break
    }
    set other_pin [get_pins -quiet [$other getName]/CLK]
    if {[llength $other_pin] == 1 && [get_full_name [get_property $other_pin clocks]] eq $clock} {
      lappend near [list $other [get_property $other_pin arrival_max_rise]]
    }
  }
  if {[llength $near] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item 1}]] / [llength $near]}]
  set offset [spare_offset_of $pin $mean]
  if {abs($offset) <= $spare_offset} {
    continue
  }
  set clock_pin [$spare findITerm CLK]
  set old [$clock_pin getNet]
  set best ""
  foreach item [lsort -real -index 1 [lmap item $near {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] {
    set leaf [[[lindex $item 0] findITerm CLK] getNet]
    if {$leaf ne $old && [llength [$leaf getITerms]] <= $spare_fanout && [free_running $leaf]
        && abs([get_property [get_pins [[lindex $item 0] getName]/CLK] arrival_max_rise] - $mean) < abs($offset)} {
      set best $leaf
      break
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    set moved [spare_offset_of $pin $mean]
    puts [format "spare flop leaves: %s %+.0f ps from its neighbours, moved from %s to %s, now %+.0f ps" [$spare getName] \
      [expr {1000 * $offset}] [$old getName] [$best getName] [expr {1000 * $moved}]]
    set offset $moved
  }
  if {$offset < -$spare_offset} {
    lappend early_spares [list $spare $mean]
  }
}

# Early spares of one group on one leaf share their buffer.
set delayed {}
foreach item $early_spares {
  lassign $item spare mean
  set net [[$spare findITerm CLK] getNet]
  regexp {^(spare_\d+)_} [$spare getName] -> group
  dict lappend delayed "[$net getName] $group" [list $spare $mean]
}
dict for {key members} $delayed {
  set loads [lmap item $members {get_pins [[lindex $item 0] getName]/CLK}]
  lassign [centre [lindex $members 0 0]] x y
  regexp {^(spare_\d+)_} [[lindex $members 0 0] getName] -> group
  set first clock_delay_$group
  insert_buffer -load_pins $loads -buffer_cell $spare_delay_cell -location [list $x $y] \
    -buffer_name $first -net_name ${first}_net
  estimate_parasitics -placement
  foreach item $members {
    lassign $item spare mean
    puts [format "spare flop leaves: %s behind %s, now %+.0f ps from its neighbours" [$spare getName] \
      $first [expr {1000 * [spare_offset_of [get_pins [$spare getName]/CLK] $mean]}]]
  }
}

foreach pin [get_pins -quiet spare_*_flop*/CLK] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set leaf [get_cells -of_objects $driver]
  while {[get_property $pin slew_max] > $spare_leaf_slew} {
    set master [get_property $leaf ref_name]
    if {![regexp {^(.*_)(\d+)$} $master -> family size] || "$family[expr {2 * $size}]" in $tech_dont_use} {
      break
    }
    replace_cell $leaf $family[expr {2 * $size}]
    estimate_parasitics -placement
    puts [format "spare flop leaves: %s %s -> %s for %s" [get_full_name $leaf] $master \
      [get_property $leaf ref_name] [get_full_name $pin]]
  }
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
