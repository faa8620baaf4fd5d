# PATHS
set root [file normalize [file join [file dirname [info script]] ../..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/flow/$level"}]
set report_dir $build_dir/reports
set tech_settings [expr {[info exists ::env(TECH_SETTINGS)] ? $::env(TECH_SETTINGS) : "$root/build/tech/settings.tcl"}]
file mkdir $report_dir

set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set lef_files [list $tech_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram_master.lef]

# CORNERS
# The standard cells are timed from the technology set-up's copies of the
# kit's Liberty files, which leave out the pin capacitance ranges as
# sign-off's library does.
set corners {slow fast}
set cell_liberty_dir [file join [file dirname $tech_settings] liberty]
set lib_files(slow) [list \
  $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set lib_files(fast) [list \
  $cell_liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# PARTITIONS
# A level places the hardened blocks that its design file lists under
# partitions and reads their routed views, whose clock latency its tree
# balances against and whose input gate areas its antenna repair needs. A
# script that links them as netlists sets read_partition_views to 0.
set partitions [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("partitions") or []))} \
  $root/designs/$level.json]
foreach partition [expr {[info exists read_partition_views] && !$read_partition_views ? {} : $partitions}] {
  set views $root/build/flow/$partition/views
  lappend lef_files $views/$partition.lef
  foreach corner $corners {
    lappend lib_files($corner) $views/${partition}_$corner.lib
  }
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# OPENING AND SAVING STAGES
proc stage_file {stage {suffix odb}} {
  return $::build_dir/$stage.$suffix
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_technology {} {
  if {![file exists $::tech_settings]} {
    error "technology set-up $::tech_settings is missing"
  }
  uplevel #0 [list source $::tech_settings]
  set ::tech_rc_corners $::corners
  uplevel #0 [list source $::tech_layer_rc_file]
  set_dont_use $::tech_dont_use
  # A level may replace a stage margin of the technology set-up with one
  # measured on its own layouts (level_margin in its setup.tcl).
  if {[array exists ::level_margin]} {
    foreach key [array names ::level_margin] {
      if {![info exists ::tech_margin($key)]} {
        error "level_margin($key) names no stage margin of the technology set-up"
      }
      set ::tech_margin($key) $::level_margin($key)
    }
  }
  # Likewise the signal wire estimate, per um, fitted on its routed layouts
  # (level_wire, with resistance in kilohm and capacitance in pF).
  if {[array exists ::level_wire]} {
    set ::tech_wire_resistance(signal) $::level_wire(resistance)
    set ::tech_wire_capacitance(signal) $::level_wire(capacitance)
    foreach corner $::corners {
      apply_tech_rc $::tech_rc_scale($corner) [list -corner $corner]
    }
  }
}

proc open_netlist {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_libraries
  if {![file exists $::netlist]} {
    error "netlist $::netlist is missing"
  }
  read_verilog $::netlist
  link_design $::level
  read_technology
  read_sdc $::sdc_file
}

# A barred cell class is freed for the one step that may place it, and barred
# again whether or not the step succeeds.
proc with_cells {cells body} {
  unset_dont_use $cells
  catch {uplevel 1 $body} result options
  set_dont_use $cells
  return -options $options $result
}

# Settings of the layout tool that take effect only with a design loaded.
# The tool's own stage script gives them as stage_settings.
proc apply_stage_settings {} {
  if {[info exists ::stage_settings]} {
    uplevel #0 $::stage_settings
  }
}

proc open_stage {stage} {
  read_libraries
  read_db [stage_file $stage]
  read_technology
  read_sdc $::sdc_file
  apply_stage_settings
}

proc save_stage {stage} {
  write_db [stage_file $stage]
  write_def [stage_file $stage def]
}

# Tracks on the cell grid: 0.48 um across the vertical layers and 0.42 um
# across the horizontal ones, so that every row holds nine horizontal tracks.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# PINS
# Spreads ports evenly over a stretch of one die edge, in the order given,
# each on the nearest track of the layer.
proc spread_pins {ports edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set pitch [expr {$edge in {north south} ? 0.48 : 0.42}]
  set offset [expr {$layer eq "TopMetal2" ? 2.0 : 0.0}]
  if {$layer eq "TopMetal2"} {
    set pitch 4.0
  }
  if {$step < 2 * $pitch && $count > 1} {
    error "[llength $ports] pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      north {set location [list $along $height]}
      south {set location [list $along 0]}
      west  {set location [list 0 $along]}
      east  {set location [list $width $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# A port that no group of a pin script names is left without a pin.
proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0 || [llength [[lindex [$bterm getBPins] 0] getBoxes]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
  }
}

proc ports_matching {expression} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $expression [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# CHECKS
# The constraints must reach every endpoint and clock pin, and hold no loop.
proc check_flow_inputs {} {
  set report $::report_dir/check_setup.rpt
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning: .*$} $text warning]} {
    error "constraints incomplete ($warning), see $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and $other overlap"
      }
    }
    lappend boxes [$inst getName] $box
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

# REPORTS
# Setup at the slow corner, hold at both, on wires estimated from the
# placement or the global routes, or extracted from the routed layout. The
# constraints carry the 5% on-chip variation that sign-off applies.
proc slack_ns {corner min_max} {
  return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

proc report_stage_timing {stage {wires placement}} {
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
  set report $::report_dir/${stage}_timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -corner slow -group_path_count 5 >> $report
  set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
  set summary [format "%s: setup WNS %.3f ns, TNS %.2f ns (slow); hold WNS %.3f ns (fast), %.3f ns (slow); cell area %.0f um2, utilization %.1f%%" \
    $stage [slack_ns slow max] $tns [slack_ns fast min] [slack_ns slow min] [cell_area] [expr {100.0 * [cell_area] / [free_core_area]}]]
  puts $summary
  set channel [open $::report_dir/${stage}_summary.txt w]
  puts $channel $summary
  close $channel
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Core area that cells may use: the rows left after cutting round the macros
# and less any hard placement blockage.
proc free_core_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
      set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - [microns $dx] * [microns $dy]}]
      }
    }
  }
  return $area
}

# Setup WNS at the slow corner and hold WNS at the fast one, each against the
# repair margin of the stage, with the SRAM inputs apart from the registers.
proc report_stage_margins {stage margins} {
  set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] -filter "direction == input"]
  set sram_hold 1e30
  foreach pin $sram_pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $sram_hold} {
      set sram_hold $slack
    }
  }
  set lines {}
  lappend lines [format "%-28s %8s %8s %8s" check wns_ns margin_ns left_ns]
  foreach {name value margin} [list \
    "setup (slow)" [slack_ns slow max] $::tech_margin($margins,setup) \
    "hold (fast)" [slack_ns fast min] $::tech_margin($margins,hold) \
    "hold into the SRAMs" $sram_hold $::tech_margin($margins,sram_hold)] {
    lappend lines [format "%-28s %8.3f %8.3f %8.3f" $name $value $margin [expr {$value - $margin}]]
  }
  set channel [open $::report_dir/${stage}_margins.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Latest arrival of each SRAM clock pin against those of the registers that
# feed the SRAM, at the slow corner.
proc report_sram_clock_arrivals {stage} {
  set channel [open $::report_dir/${stage}_sram_clocks.txt w]
  puts $channel [format "%-36s %10s %10s %10s %10s" pin arrival_ns feed_min feed_mean feed_max]
  foreach sram [get_cells -hierarchical -filter "ref_name == $::sram_master"] {
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set arrival [get_property $start arrival_max_rise]
      if {[get_property $start is_register_clock] && [get_property $start instance] ne $sram
          && [string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach clock_pin {A_CLK B_CLK} {
      set pin [get_pins [get_full_name $sram]/$clock_pin]
      puts $channel [format "%-36s %10.3f %10.3f %10.3f %10.3f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [lindex $arrivals 0] $mean [lindex $arrivals end]]
    }
  }
  close $channel
}

# EXTRACTION
# The routed wires are extracted as sign-off extracts them, by OpenROAD's
# extractor with the kit's rules, in a session of its own on the stage's DEF.
# The layout tool's own extractor reads about 0.11 fF more at every pin
# (2.4% of the slice's capacitance), which cost the top's register paths of
# 40 gates up to 55 ps against sign-off (run R35). The rules are nominal.
# Each corner reads the same SPEF with its capacitance unit scaled by the
# corner's spread, which sign-off applies in the same way.
proc extract_corners {stage} {
  set def [stage_file $stage def]
  set nominal [stage_file $stage spef]
  set script [stage_file ${stage}_extract tcl]
  set log [stage_file ${stage}_extract log]
  if {![file exists $def]} {
    error "no DEF of $stage to extract"
  }
  file delete $nominal
  set channel [open $script w]
  foreach lef $::lef_files {
    puts $channel [list read_lef $lef]
  }
  puts $channel [list read_def $def]
  puts $channel [list extract_parasitics -ext_model_file $::tech_rc_rules]
  puts $channel [list write_spef $nominal]
  close $channel
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $script >& $log}]} {
    error "extraction of $stage failed, see $log"
  }
  if {![file exists $nominal]} {
    error "extraction of $stage wrote no SPEF, see $log"
  }
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  regsub -line {^\*DATE .*$} $text {*DATE ""} text
  set channel [open $nominal w]
  puts -nonewline $channel $text
  close $channel
  foreach corner $::corners {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::tech_rc_scale($corner) PF" corner_text] != 1} {
      error "no capacitance unit of 1 PF in $nominal"
    }
    set scaled [stage_file ${stage}_$corner spef]
    set channel [open $scaled w]
    puts -nonewline $channel $corner_text
    close $channel
    read_spef -corner $corner $scaled
  }
}
