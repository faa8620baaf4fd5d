source [file join [file dirname [info script]] setup.tcl]
open_stage 3_pdn

set block [ord::get_db_block]
set slices [instances_of $slice_master]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set row_top [expr {$margin_south + $slice_height}]
set edge_clearance 10.0

# NORTH EDGE
# Each region's 36 pins sit together over its sixteenth of the edge, region 0
# at the west. The core clock and reset sit at the centre, between regions 7
# and 8, where the clock trunk starts.
set regions 16
set share [expr {$die_width / $regions}]
for {set region 0} {$region < $regions} {incr region} {
  set group {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend group "region_data\[[expr {32 * $region + $bit}]\]"
  }
  foreach name {region_valid region_sof region_eof region_ready} {
    lappend group "$name\[$region\]"
  }
  set from [expr {$region * $share + 6.0}]
  set to [expr {($region + 1) * $share - 6.0}]
  if {$region == 7} {
    set to [expr {$to - 6.0}]
  }
  if {$region == 8} {
    set from [expr {$from + 6.0}]
  }
  spread_pins $group north $pin_layer_vertical $from $to
}
spread_pins {core_rst_n core_clk} north $pin_layer_vertical \
  [expr {$die_width / 2 - 4.0}] [expr {$die_width / 2 + 4.0}]

# SOUTH EDGE
# Every link port sits straight under the slice pin on its net, so the wire
# only crosses the south margin.
foreach port [ports_matching {^link_(symbol|lock)\[}] {
  set net [[$block findBTerm $port] getNet]
  set slice_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "port $port reaches no slice pin"
  }
  lassign [$slice_pin getAvgXY] found x y
  spread_pins [list $port] south $pin_layer_vertical [microns $x] [microns $x]
}

# WEST EDGE
# APB, test and scan ports sit at the west end of the strip, next to the APB
# slave.
set strip_ports {}
foreach expression {^apb_clk$ ^apb_rst_n$ ^apb_psel$ ^apb_penable$ ^apb_pwrite$ ^apb_paddr ^apb_pwdata
                    ^apb_prdata ^apb_pready$ ^apb_pslverr$ ^scan_en$ ^test_mode$ ^scan_in ^scan_out} {
  lappend strip_ports {*}[ports_matching $expression]
}
spread_pins $strip_ports west $pin_layer_horizontal [expr {$row_top + $edge_clearance}] \
  [expr {$die_height - $edge_clearance}]

# BACKBONE
# Bit i enters at the west and leaves at the east on the same TopMetal2
# track, so that neighbouring segments join by abutment and the hop between
# the stages runs straight over the slices. The tracks are those that keep
# 5 um from the wide supply straps, spread evenly over the slice row.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}
set free_tracks {}
for {set y 2.0} {$y < $row_top - $edge_clearance} {set y [expr {$y + 4.0}]} {
  if {$y < $margin_south + $edge_clearance} {
    continue
  }
  set free 1
  foreach strap $straps {
    lassign $strap low high
    if {$y + 6.0 > $low && $y - 6.0 < $high} {
      set free 0
    }
  }
  if {$free} {
    lappend free_tracks $y
  }
}
set bits [llength [ports_matching {^backbone_in\[}]]
if {[llength $free_tracks] < $bits} {
  error "[llength $free_tracks] free TopMetal2 tracks over the slices for $bits backbone bits"
}
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [lindex $free_tracks [expr {round($bit * ([llength $free_tracks] - 1) / double($bits - 1))}]]
  place_pin -pin_name "backbone_in\[$bit\]" -layer TopMetal2 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "backbone_out\[$bit\]" -layer TopMetal2 -location [list $die_width $y] -force_to_die_boundary
}
puts "backbone: $bits bits on [llength $free_tracks] free TopMetal2 tracks"

check_pins_placed

save_stage 4_pins
