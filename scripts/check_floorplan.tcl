set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] ../flow/$level/setup.tcl]
set check_dir $::env(CHECK_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_place"}]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {![file exists $check_dir/$stage.def]} {
  puts "FAIL design: $check_dir/$stage.def is missing"
  exit 1
}
read_def $check_dir/$stage.def
set block [ord::get_db_block]

# RESULTS
set failures 0
proc result {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc width_of {box} {
  return [um [expr {[$box xMax] - [$box xMin]}]]
}

proc height_of {box} {
  return [um [expr {[$box yMax] - [$box yMin]}]]
}

proc x_centre {box} {
  return [um [expr {([$box xMax] + [$box xMin]) / 2}]]
}

proc y_centre {box} {
  return [um [expr {([$box yMax] + [$box yMin]) / 2}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[um [$box xMin]] < $x2 && $x1 < [um [$box xMax]] && [um [$box yMin]] < $y2 && $y1 < [um [$box yMax]]}]
}

proc on_link_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match link_* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# STARTING UTILIZATION
# Standard-cell area over the core less the SRAMs and their halos, at the
# first placement, where the netlist is the synthesized one with scan flops.
if {$level eq "link_slice" && $stage eq "5_global"} {
  set area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set area [expr {$area + [width_of $box] * [height_of $box]}]
  }
  set core [$block getCoreArea]
  set free [expr {[width_of $core] * [height_of $core]}]
  foreach macro $macros {
    set box [$macro getBBox]
    set free [expr {$free - ([width_of $box] + 2 * $halo_side) * ([height_of $box] + $halo_pin)}]
  }
  set utilization [expr {100.0 * $area / $free}]
  set target [expr {100.0 * $starting_utilization}]
  result utilization [expr {abs($utilization - $target) <= 3.0}] \
    [format "%.1f%% of the free core, target %.0f +- 3%%" $utilization $target]
}

# MACROS AND KEEP-OUTS
# The pin edge of an SRAM is the long edge nearest its signal pins.
proc pins_north {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set sum [expr {$sum + [y_centre [$iterm getBBox]]}]
      incr count
    }
  }
  return [expr {$count > 0 && $sum / $count > [y_centre [$inst getBBox]]}]
}

if {$level eq "link_slice"} {
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $sram_master} {
      lappend srams [list [um [[$macro getBBox] yMax]] $macro]
    }
  }
  set srams [lmap entry [lsort -real -decreasing -index 0 $srams] {lindex $entry 1}]
  result sram_count [expr {[llength $srams] == 4}] "[llength $srams] queue SRAMs"

  # North to south the pins face A, B, B and C: up, down, up, down.
  set expected {1 0 1 0}
  set order {}
  set facing {}
  foreach sram $srams want $expected {
    lappend order [$sram getName]
    lappend facing "[$sram getName] [$sram getOrient] [expr {[pins_north $sram] ? {north} : {south}}]"
    if {[pins_north $sram] != $want} {
      result orientation 0 "[$sram getName] is [$sram getOrient] with its pins [expr {$want ? {south} : {north}}], they must face [expr {$want ? {north} : {south}}]"
    }
  }
  result sram_order [expr {$order eq [lsort -dictionary $order]}] "north to south: $order"
  result orientation_summary 1 [join $facing ", "]
  foreach {upper lower} $srams {
    set gap [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
    result back_to_back [expr {abs($gap - $sram_pair_gap) < 0.01}] \
      "[$upper getName] over [$lower getName], gap [format %.2f $gap] um, planned [format %.2f $sram_pair_gap] um"
  }

  # Cells of the first placement are not yet on rows, so halos are checked
  # on the legal placement only.
  set intruders {}
  foreach sram [expr {$stage eq "5_global" ? {} : $srams}] {
    set box [$sram getBBox]
    set north [pins_north $sram]
    set x1 [expr {[um [$box xMin]] - $halo_side}]
    set x2 [expr {[um [$box xMax]] + $halo_side}]
    set y1 [expr {[um [$box yMin]] - ($north ? $halo_side : $halo_pin)}]
    set y2 [expr {[um [$box yMax]] + ($north ? $halo_pin : $halo_side)}]
    foreach inst $cells {
      if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        lappend intruders "[$inst getName] in the halo of [$sram getName]"
      }
    }
  }
  result halo [expr {[llength $intruders] == 0}] \
    "$stage: [llength $intruders] cells within $halo_pin um of a pin edge or $halo_side um of a side [lrange $intruders 0 2]"
}

if {$level eq "piautos_roc"} {
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $slice_master} {
      lappend slices [list [um [[$macro getBBox] xMin]] $macro]
    }
  }
  set slices [lmap entry [lsort -real -index 0 $slices] {lindex $entry 1}]
  set names [lmap slice $slices {$slice getName}]
  result slice_count [expr {[llength $slices] == 4}] "[llength $slices] slices"
  result slice_order [expr {$names eq [lsort -dictionary $names]}] "west to east: $names"
  foreach slice $slices {
    if {[$slice getOrient] ne "R0"} {
      result orientation 0 "[$slice getName] is [$slice getOrient], not R0"
    }
  }
  set bottoms [lsort -unique [lmap slice $slices {um [[$slice getBBox] yMin]}]]
  result slice_row [expr {[llength $bottoms] == 1}] "slice bottoms at $bottoms um"

  # CHANNELS
  set row_low [um [[[lindex $slices 0] getBBox] yMin]]
  set row_high [um [[[lindex $slices 0] getBBox] yMax]]
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set left [um [[$west getBBox] xMax]]
    set right [um [[$east getBBox] xMin]]
    set width [expr {$right - $left}]
    result channel_width [expr {$width > 0 && $width <= 40.0}] \
      [format "%s to %s %.2f um, at most 40" [$west getName] [$east getName] $width]
    set inside [llength [lmap inst $cells {if {[overlaps [$inst getBBox] $left $row_low $right $row_high]} {set inst} else continue}]]
    result channel_empty [expr {$inside == 0}] "$inside cells between [$west getName] and [$east getName]"
  }

  # Each link's port buffers stand in a window of the south margin under its
  # pins, so only cells on a link port's net may lie there.
  set below [llength [lmap inst $cells {
    if {[overlaps [$inst getBBox] 0 0 $die_x $row_low] && ![on_link_port $inst]} {set inst} else continue
  }]]
  result south_margin_empty [expr {$below == 0}] "$below cells in the south margin other than link port buffers"
  foreach slice $slices {
    set box [$slice getBBox]
    set above [llength [lmap inst $cells {if {[overlaps [$inst getBBox] [um [$box xMin]] $row_high \
      [um [$box xMax]] [expr {$row_high + $slice_halo_y}]]} {set inst} else continue}]]
    result slice_halo [expr {$above == 0}] "$above cells within $slice_halo_y um of the north edge of [$slice getName]"
  }
}

# PIN SIDES
proc pin_edge {bterm} {
  global die_x die_y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [x_centre $box]
  set y [y_centre $box]
  set distances [list [expr {$die_y - $y}] north [expr {$y}] south [expr {$x}] west [expr {$die_x - $x}] east]
  set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return [list $nearest $x $y]
}

if {$level eq "link_slice"} {
  set sides {
    {^(bcast_|alloc_|queue_words|link_locked|link_event_|core_clk$|core_rst_n$|scan_|test_mode$)} north
    {^(link_symbol|link_lock)\[} south
  }
} else {
  set sides {
    {^(region_|core_clk$|core_rst_n$)} north
    {^link_} south
    {^(backbone_in|apb_|scan_|test_mode$)} west
    {^backbone_out} east
  }
}
set wrong {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set want ""
  foreach {expression side} $sides {
    if {$want eq "" && [regexp $expression $name]} {
      set want $side
    }
  }
  lassign [pin_edge $bterm] edge x y
  set place($name) $x
  incr counted
  if {$edge ne $want} {
    lappend wrong "$name on the $edge edge, not [expr {$want eq {} ? {any listed} : $want}]"
  }
}
result pin_edge [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
  "$counted pins, [llength $wrong] on a wrong edge [lrange $wrong 0 2], [llength $unplaced] unplaced"

proc centre_of {names} {
  global place
  set sum 0.0
  set count 0
  foreach name $names {
    if {[info exists place($name)]} {
      set sum [expr {$sum + $place($name)}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

if {[info exists place(core_clk)]} {
  set offset [expr {abs($place(core_clk) - $die_x / 2)}]
  result clock_pin [expr {$offset <= 0.02 * $die_x}] [format "core_clk %.1f um from the centre of the north edge" $offset]
}

# Link l takes the l-th share of the south edge, link 0 at the west.
set link_order {}
for {set link 0} {[info exists place(link_lock\[$link\])]} {incr link} {
  set names [list "link_lock\[$link\]"]
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend names "link_symbol\[[expr {10 * $link + $bit}]\]"
  }
  lappend link_order [centre_of $names]
}
if {[llength $link_order] > 0} {
  result link_order [expr {$link_order eq [lsort -real $link_order]}] "[llength $link_order] links west to east"
}

# Region r takes the r-th sixteenth of the north edge, region 0 at the west.
if {$level eq "piautos_roc"} {
  set misplaced {}
  for {set region 0} {$region < 16} {incr region} {
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "region_data\[[expr {32 * $region + $bit}]\]"
    }
    lappend names "region_valid\[$region\]" "region_sof\[$region\]" "region_eof\[$region\]" "region_ready\[$region\]"
    foreach name $names {
      if {![info exists place($name)] || int($place($name) / ($die_x / 16)) != $region} {
        lappend misplaced $name
      }
    }
  }
  result region_order [expr {[llength $misplaced] == 0}] "[llength $misplaced] region pins outside their region's share [lrange $misplaced 0 2]"
}

# LAYERS
# The flow's layers must match the limits, and no pin or supply wire may lie
# above them.
set limits [open $root/signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer
set top_supply $top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply
set tech [[ord::get_db] getTech]
result signal_layers [expr {[lindex [split $signal_layers -] 1] eq $top_layer}] "flow $signal_layers, limit $top_layer"
set too_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_layer}]
      if {[$layer getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
        lappend too_high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_supply] getRoutingLevel]} {
        lappend too_high "[$net getName] wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
set too_high [lsort -unique $too_high]
result pin_layers [expr {[llength $too_high] == 0}] "[llength $too_high] pins or supply wires above $top_layer / $top_supply [lrange $too_high 0 2]"

# Over a slice the top routes on TopMetal2 alone. The global routes are held
# to that where they exist, a gcell in from the slice edges.
if {$level eq "piautos_roc" && [file exists $check_dir/8_global_route.guide]} {
  set scale [$block getDbUnitsPerMicron]
  set inner {}
  foreach slice $slices {
    set box [$slice getBBox]
    lappend inner [list [expr {[um [$box xMin]] + 15}] [expr {[um [$box yMin]] + 15}] \
      [expr {[um [$box xMax]] - 15}] [expr {[um [$box yMax]] - 15}]]
  }
  set channel [open $check_dir/8_global_route.guide]
  set intruding {}
  set net ""
  while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ni {( )}} {
      set net [lindex $words 0]
    } elseif {[llength $words] == 5 && [lindex $words 4] ne "TopMetal2"} {
      lassign $words x1 y1 x2 y2
      foreach box $inner {
        lassign $box left bottom right top
        if {$x1 / $scale < $right && $x2 / $scale > $left && $y1 / $scale < $top && $y2 / $scale > $bottom} {
          lappend intruding $net
        }
      }
    }
  }
  close $channel
  set intruding [lsort -unique $intruding]
  result over_slices [expr {[llength $intruding] == 0}] "[llength $intruding] nets routed over a slice below TopMetal2 [lrange $intruding 0 2]"
}

# SCAN CHAINS
# Each chain is traced from its scan input through the flops' SCD and Q pins
# to its scan output, and every flop's clock is traced back to a port.
proc clock_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# What a net reaches through buffers and inverters: scan data pins, block
# scan inputs and ports. Repair buffers long chain wires, and a chain may
# pass an inverter.
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage ne "5_global"} {
  set scan_flops [llength [lmap inst $cells {if {[$inst findITerm SCD] ne "NULL"} {set inst} else continue}]]
  set own_expected [tcl::mathop::+ 0 {*}[dict values $scan_clocks]]
  set lengths [dict create]
  set covered 0
  set faults {}
  set block_chains 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set through 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
      set reach [scan_reach $net]
      set flops [lsearch -all -inline -index 0 $reach flop]
      set blocks [lsearch -all -inline -index 0 $reach block]
      if {[lsearch -exact $reach [list port "scan_out\[$chain\]"]] >= 0} {
        set ended 1
      } elseif {[llength $blocks] == 1 && [llength $flops] == 0} {
        lassign [lindex $blocks 0] kind inst index
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        set through 1
        incr block_chains
      } elseif {[llength $flops] == 1} {
        set next [lindex $flops 0 1]
        lappend clocks [clock_of [[$next findITerm CLK] getNet]]
        set last [$next getName]
        set net [[$next findITerm Q] getNet]
        incr length
        incr covered
        if {$length > $scan_flops} {
          lappend faults "chain $chain loops"
          break
        }
      } else {
        lappend faults "chain $chain reaches [llength $flops] scan inputs after $length flops"
        break
      }
    }
    if {!$ended} {
      lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$through} {
      continue
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      lappend faults "chain $chain has clocks {$clocks}"
    }
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern $last]} {
        lappend faults "chain $chain ends on the synchronizer stage $last"
      }
    }
    dict lappend lengths [lindex $clocks 0] $length
  }
  set own [tcl::mathop::+ 0 {*}[lmap {clock list} $lengths {llength $list}]]
  result chains [expr {[llength $faults] == 0}] "$own own chains, $block_chains through blocks [lrange $faults 0 2]"
  result chain_count [expr {$own == $own_expected}] "$own own chains, expected $own_expected"
  result chain_cover [expr {$covered == $scan_flops}] "$covered of $scan_flops scan flops on a chain"

  # The place stage adds spare flops after stitching. They and no other
  # flops lie outside the chains.
  set spare_flops 0
  set loose {}
  foreach inst $cells {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set spare [string match spare_* [$inst getName]]
    set scan [expr {[$inst findITerm SCD] ne "NULL"}]
    if {$spare && !$scan} {
      incr spare_flops
    } elseif {$spare || !$scan} {
      lappend loose [$inst getName]
    }
  }
  result chain_spares [expr {[llength $loose] == 0}] \
    "$spare_flops spare flops outside the chains, [llength $loose] other flops off the chains or spares with a scan input [lrange $loose 0 2]"
  dict for {clock list} $lengths {
    set longest [tcl::mathfunc::max {*}$list]
    set shortest [tcl::mathfunc::min {*}$list]
    set wanted [expr {[dict exists $scan_clocks $clock] ? [dict get $scan_clocks $clock] : 0}]
    result chain_clock [expr {[llength $list] == $wanted}] "[llength $list] chains on '$clock', expected $wanted"
    result chain_balance [expr {$longest - $shortest <= 1 + 0.02 * $longest}] "$clock chains $list flops"
  }
}

puts "check_floorplan $level $stage: $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
