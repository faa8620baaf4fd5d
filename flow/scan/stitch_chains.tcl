set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# A register's clock is found by walking back from its clock pin through
# buffers, inverters and clock gates to a port.
array set net_clock {}
proc clock_of_net {net} {
  global net_clock
  if {[info exists net_clock($net)]} {
    return $net_clock($net)
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [$bterm getName]
    }
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_master [[$driver getMaster] getName]
      foreach input {CLK A} {
        set upstream [$driver findITerm $input]
        if {$upstream ne "NULL" && [$upstream getNet] ne "NULL" &&
            [regexp {^sg13g2_(s?lgcp|buf|inv|clkbuf|clkinv)} $driver_master]} {
          set clock [clock_of_net [$upstream getNet]]
          break
        }
      }
    }
  }
  set net_clock($net) $clock
  return $clock
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_of_net $clock_net]}]
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list [microns $x] [microns $y] $inst]
}

foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $scan_clocks $clock]} {
    error "[llength [dict get $flops_by_clock $clock]] scan flops on clock '$clock', which has no chains"
  }
}

# ORDER BY PLACE
# The flops of a clock are cut into chains of equal length by their angle
# round the die centre, starting due south, which gives compact sectors in
# a slice and follows the ring of strip and margins at the top. Inside each
# chain the nearest free flop comes next.
set die [$block getDieArea]
set centre_x [microns [expr {[$die xMin] + [$die dx] / 2}]]
set centre_y [microns [expr {[$die yMin] + [$die dy] / 2}]]

proc by_angle {flops} {
  global centre_x centre_y
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set angle [expr {atan2($y - $centre_y, $x - $centre_x) + 2.0 * acos(0)}]
    set angle [expr {fmod($angle + 3.0 * acos(0), 4.0 * acos(0))}]
    lappend keyed [list $angle $flop]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc nearest_tour {flops start_x start_y} {
  set tour {}
  set x $start_x
  set y $start_y
  while {[llength $flops] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend tour $flop
    lassign $flop x y
  }
  return $tour
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. Such a flop trades places with the one before it.
proc keep_synchronizer_inside {tour} {
  set last [expr {[llength $tour] - 1}]
  while {$last > 0} {
    set name [[lindex $tour $last 2] getName]
    set first_stage 0
    foreach pattern $::synchronizer_first_stages {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
    set tour [lreplace $tour [expr {$last - 1}] $last [lindex $tour $last] [lindex $tour [expr {$last - 1}]]]
    incr last -1
  }
  return $tour
}

# NETS OF THE CHAIN
set new_nets 0
proc net_of_output {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::new_nets]"]
    $q connect $net
  }
  return [$q getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

# The RTL ties each scan output low. The port moves to the last flop's net
# and the tie cell goes if nothing else uses it.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set old [$bterm getNet]
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    release_tie_net $old
  }
}

proc release_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach tie $ties {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && ![$iterm isSpecial]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

proc input_pin_to {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    release_tie_net $old
  }
  $iterm connect $net
}

# STITCH
set chain_report [open $build_dir/scan_chains.txt w]
set chain 0
foreach {clock count} $scan_clocks {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [by_angle [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set scan_in "scan_in\[$chain\]"
    set pin_box [[$block findBTerm $scan_in] getBBox]
    set tour [nearest_tour [lrange $flops $first $last] \
      [microns [$pin_box xCenter]] [microns [$pin_box yCenter]]]
    set tour [keep_synchronizer_inside $tour]

    set previous [port_net $scan_in]
    foreach flop $tour {
      set inst [lindex $flop 2]
      input_pin_to [$inst findITerm SCD] $previous
      set previous [net_of_output $inst]
    }
    drive_port "scan_out\[$chain\]" $previous

    puts $chain_report "chain $chain clock $clock length [llength $tour]"
    foreach flop $tour {
      puts $chain_report "  [[lindex $flop 2] getName]"
    }
    puts "scan: chain $chain on $clock, [llength $tour] flops"
    incr chain
  }
}

# CHAINS THROUGH HARDENED BLOCKS
# Each block's own chains continue the numbering, block by block in name
# order, so the top's ports reach every chain of every block.
foreach block_master $scan_blocks {
  foreach inst [instances_of $block_master] {
    set block_chains 0
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        incr block_chains
      }
    }
    for {set index 0} {$index < $block_chains} {incr index} {
      set in [$inst findITerm "scan_in\[$index\]"]
      if {[$in getNet] ne "NULL"} {
        foreach bterm [[$in getNet] getBTerms] {
          if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port] && $port != $chain} {
            error "[$inst getName] scan_in\[$index\] is on port scan_in\[$port\], not on chain $chain"
          }
        }
      }
      input_pin_to $in [port_net "scan_in\[$chain\]"]
      set out [$inst findITerm "scan_out\[$index\]"]
      if {[$out getNet] eq "NULL"} {
        $out connect [odb::dbNet_create $block "scan_q_[incr new_nets]"]
      }
      drive_port "scan_out\[$chain\]" [$out getNet]
      puts $chain_report "chain $chain block [$inst getName] scan_in\[$index\]"
      puts "scan: chain $chain through [$inst getName] chain $index"
      incr chain
    }
  }
}
close $chain_report

set ports [llength [ports_matching {^scan_in\[}]]
if {$chain != $ports} {
  error "$chain chains stitched, but the design has $ports scan inputs"
}
