set level piautos_roc
source [file join [file dirname [info script]] ../common/session.tcl]

set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$root/build/synth/$level/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/$level.func.sdc"}]
set shift_sdc_file $root/constraints/$level.shift.sdc

# SLICES
# The partition that the design file lists, placed four times.
if {[llength $partitions] != 1} {
  error "the top places one partition, the design file lists '$partitions'"
}
set slice_master [lindex $partitions 0]

# OUTLINE
# Derived by make outline, as the Floorplan note sets out under Outline. The
# strip takes what is left above the slices.
set die_width 4104.96
set die_height 1368.36
set core_inset_x 4.80
set core_inset_y 3.78
set margin_west 38.88
set margin_south 37.22
set channel_width 39.84
set slice_halo_x 0.96   ;# two sites
set slice_halo_y 10.0

# WIRE ESTIMATE
# The strip's long nets are crowded and couple to their neighbours more than
# the slice's, on which the technology set-up's values were fitted, so the
# top uses its own (run R14). With them the clock tree stage keeps the
# technology set-up's margin.
array set level_wire {resistance 1.16e-03 capacitance 1.90e-04}

# LAYERS
set signal_layers Metal2-TopMetal2
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# BACKBONE
set backbone_west_stage {u_backbone.west_stage_q*}
set backbone_east_stage {u_backbone.east_stage_q*}
set backbone_driver sg13g2_buf_8

# SCAN
set scan_clocks {core_clk 3 apb_clk 1}
set scan_blocks [list $slice_master]
set synchronizer_first_stages {*sync.meta*}

# PLACEMENT
# The strip's cells fill about 42% of its rows. At 0.60 the placer packed the
# admission, allocator and queue-count logic east of the centre, where the
# global route overflowed (run R12); 0.45 spreads it over the strip's ends,
# which only works with the margins beside the slices closed to it.
set placement_density 0.45
set intake_data_registers {^g_intake\[(\d+)\]\.u_intake\.(?:entry_data|request_data_q|bcast_data_q|last_id_q)}
set fence_feeder_levels 2
set fence_fill 0.40
set intake_fence_gap 20.0
set link_window_margin 8.0

# Slice outputs whose registers stand above the slice.
set slice_count_pins {^(queue_words|link_event_lock_loss)\[}
set count_fence_margin 10.0

# RESET TREE
set reset_tree_leaf_cell sg13g2_buf_4
set reset_tree_branch_cell sg13g2_buf_8

# The hops from stage one to stage two run on TopMetal2 over the slices, the
# only layer that the top may use there. They are the nets of the buffers
# that stand beside the stage-one registers.
proc route_backbone_on_top_metal {} {
  set hops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match backbone_drive* [$inst getName]]} {
      lappend hops [[[$inst findITerm X] getNet] getName]
    }
  }
  set_net_routing -layers TopMetal2 [get_nets $hops]
  puts "backbone: [llength $hops] hops on TopMetal2"
}

# CLOCK TREE
set clock_max_skew 0.15
set slice_clock_pad sg13g2_buf_2

# Arrival of core_clk at each slice's clock pin, against the arrivals at the
# top's own registers, at the slow corner. A slice's registers see its pin
# arrival plus the latency in its view.
proc report_slice_clock_arrivals {stage} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set channel [open $::report_dir/${stage}_slice_clocks.txt w]
  puts $channel [format "top registers: %d, arrival min %.3f, mean %.3f, max %.3f ns" [llength $arrivals] \
    [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
  foreach slice [get_cells -filter "ref_name == $::slice_master"] {
    set pin [get_pins [get_full_name $slice]/core_clk]
    puts $channel [format "%-24s %8.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $channel
}

# Setup WNS at the slow corner and hold WNS at the fast one against the
# repair margins of the stage, with the slice inputs apart from the top's
# own registers.
proc report_top_margins {stage margins} {
  set slice_hold 1e30
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::slice_master"] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $slice_hold} {
      set slice_hold $slack
    }
  }
  set lines [list [format "%-28s %8s %8s %8s" check wns_ns margin_ns left_ns]]
  foreach {name value margin} [list \
    "setup (slow)" [slack_ns slow max] $::tech_margin($margins,setup) \
    "hold (fast)" [slack_ns fast min] $::tech_margin($margins,hold) \
    "hold into the slices" $slice_hold $::tech_margin($margins,hold)] {
    lappend lines [format "%-28s %8.3f %8.3f %8.3f" $name $value $margin [expr {$value - $margin}]]
  }
  set channel [open $::report_dir/${stage}_margins.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Stretches of the south edge, one a link, that hold the link's pins with
# room for their buffers on both sides. The pins stand straight under the
# slice pins, so the windows follow from the slices alone.
proc link_windows {} {
  set xs {}
  foreach slice [instances_of $::slice_master] {
    foreach iterm [$slice getITerms] {
      if {[regexp {^link_(symbol|lock)\[} [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs [microns $x]
      }
    }
  }
  set clusters {}
  foreach x [lsort -real $xs] {
    if {[llength $clusters] == 0 || $x - [lindex $clusters end 1] > 20.0} {
      lappend clusters [list $x $x]
    } else {
      lset clusters end 1 $x
    }
  }
  return [lmap cluster $clusters {
    lassign $cluster first last
    list [expr {0.48 * floor(($first - $::link_window_margin) / 0.48)}] \
      [expr {0.48 * ceil(($last + $::link_window_margin) / 0.48)}]
  }]
}
