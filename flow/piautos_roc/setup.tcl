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
set gcell_size 7.2     ;# the global route's gcell, 15 tracks of 0.48 um

# WIRE ESTIMATE
# Fitted on the nets of the routed top's paths within 1.3 ns of failing,
# mostly straight repeater chains with few neighbours (run R38). The strip's
# longest nets are crowded and detoured, and read about 9% low with these.
array set level_wire {resistance 1.05e-03 capacitance 1.75e-04}

# LAYERS
set signal_layers Metal2-TopMetal2
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# BACKBONE
set backbone_west_stage {u_backbone.west_stage_q*}
set backbone_east_stage {u_backbone.east_stage_q*}
set backbone_driver sg13g2_buf_8
# Start flags farther than this from their loads go on TopMetal2.
set start_driver sg13g2_buf_8
set start_receiver sg13g2_buf_8
set start_hop_reach 800.0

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
set improve_displacement_rows 5   ;# 18.9 um each way
set intake_data_registers {^g_intake\[(\d+)\]\.u_intake\.(?:entry_data|request_data_q|bcast_data_q|last_id_q)}
set fence_feeder_levels 2
set fence_fill 0.40
set intake_fence_gap 20.0
set link_window_margin 8.0

# Slice outputs whose registers stand above the slice.
set slice_count_pins {^(queue_words|link_event_lock_loss)\[}
set count_fence_margin 10.0

# RESET TREE
set reset_tree_driver u_core_reset.u_bypass
set reset_tree_leaf_cell sg13g2_buf_4
set reset_tree_branch_cell sg13g2_buf_8

# The hops from stage one to stage two run on TopMetal2 over the slices, the
# only layer that the top may use there. They are the nets of the buffers
# that stand beside the stage-one registers.
proc route_backbone_on_top_metal {} {
  set hops {}
  set flags {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match backbone_drive* [$inst getName]]} {
      lappend hops [[[$inst findITerm X] getNet] getName]
    } elseif {[string match start_drive* [$inst getName]]} {
      lappend flags [[[$inst findITerm X] getNet] getName]
    }
  }
  keep_nets_on_layer [get_nets [concat $hops $flags]] TopMetal2
  puts "backbone: [llength $hops] hops on TopMetal2, start flags: [llength $flags]"
}

# CLOCK TREE
set clock_max_skew 0.15
# The constraints' clock-path transition limit, which the tree is built to.
set clock_path_transition 0.23
# Pads tried in front of each slice clock pin, the smallest first.
set slice_clock_pads {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Earliest and latest arrival and the rising slew of a pin at a corner, in ns.
proc pin_clock_times {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  report_slews -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] ||
      ![regexp { \^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no rising core_clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late $slew]
}

# Latency from a slice's clock pin to its earliest and latest register, from
# the min_clock_tree_path and max_clock_tree_path tables of its view at the
# corner, for the pin's slew.
proc view_clock_latency {corner slew} {
  set file $::root/build/flow/$::slice_master/views/${::slice_master}_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pin [string first {pin("core_clk")} $text]
  set latency {}
  foreach type {min max} {
    set arc [string first "timing_type : ${type}_clock_tree_path;" $text $pin]
    if {$pin < 0 || $arc < 0 ||
        ![regexp -start $arc {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values] ||
        ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"} $text -> index]} {
      error "no ${type}_clock_tree_path table for core_clk in $file"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set at [expr {[llength $index] - 2}]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      if {$slew <= [lindex $index $i+1]} {
        set at $i
        break
      }
    }
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    lappend latency [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $latency
}

# Mean core_clk arrival, halfway between early and late, at the top's own
# registers at a corner.
proc top_clock_mean {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_master} {
      continue
    }
    lassign [pin_clock_times $pin $corner] early late
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    error "no register of the top is clocked by core_clk"
  }
  return [list [expr {$sum / $count}] $count]
}

# Mean core_clk arrival at a slice's registers: its pin's arrival, halfway
# between early and late, plus the midpoint of the view's latency range.
proc slice_clock_mean {slice corner} {
  set pin [get_pins [get_full_name $slice]/core_clk]
  lassign [pin_clock_times $pin $corner] early late slew
  lassign [view_clock_latency $corner $slew] first last
  return [expr {($early + $late) / 2 + ($first + $last) / 2}]
}

proc worst_path_slack {corner min_max args} {
  set paths [find_timing_paths -scenes [list $corner] -path_delay $min_max -group_path_count 1 -sort_by_slack {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# For each slice and corner, the mean core_clk arrival at its registers
# against that at the top's own, and the worst setup and hold slack from the
# top into the slice and from the slice to the top.
proc report_slice_clock_arrivals {stage {mode func}} {
  set lines [list [format "%-10s %-6s %-5s %9s %9s %9s %9s %9s %9s %9s" \
    slice corner mode top_mean slice_mean late_ps setup_in hold_in setup_out hold_out]]
  foreach corner $::corners {
    lassign [top_clock_mean $corner] top_mean count
    foreach slice [get_cells -filter "ref_name == $::slice_master"] {
      set name [get_full_name $slice]
      set mean [slice_clock_mean $slice $corner]
      set inputs [get_pins $name/* -filter "direction == input"]
      set outputs [get_pins $name/* -filter "direction == output"]
      lappend lines [format "%-10s %-6s %-5s %9.3f %9.3f %+9.1f %9s %9s %9s %9s" $name $corner $mode $top_mean $mean \
        [expr {1000 * ($mean - $top_mean)}] \
        [worst_path_slack $corner max -to $inputs] [worst_path_slack $corner min -to $inputs] \
        [worst_path_slack $corner max -through $outputs] [worst_path_slack $corner min -through $outputs]]
    }
  }
  set channel [open $::report_dir/${stage}_slice_clocks[expr {$mode eq "func" ? "" : "_$mode"}].txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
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
