source [file join [file dirname [info script]] setup.tcl]
open_stage 3_pdn

set edge_clearance 10.0

# NORTH EDGE
# The broadcast is bit-sliced: bit b of all 16 regions sits together, above
# the crossbar column that selects bit b for every link. Data bits come
# first, then valid (bit 32) and last (bit 33). The grant, status and test
# ports sit in the middle, with core_clk at the centre of the edge.
set bit_groups {}
for {set bit 0} {$bit < 34} {incr bit} {
  set group {}
  for {set region 0} {$region < 16} {incr region} {
    switch $bit {
      32 {lappend group "bcast_valid\[$region\]"}
      33 {lappend group "bcast_last\[$region\]"}
      default {lappend group "bcast_data\[[expr {32 * $region + $bit}]\]"}
    }
  }
  lappend bit_groups $group
}

set control {}
foreach expression {^alloc_start ^alloc_region ^link_locked ^link_event_sent ^link_event_lost
                    ^link_event_lock_loss ^queue_words ^core_rst_n$ ^scan_en$ ^test_mode$ ^scan_in ^scan_out} {
  lappend control {*}[ports_matching $expression]
}

set north [concat {*}[lrange $bit_groups 0 16] $control {*}[lrange $bit_groups 17 end]]
set north [linsert $north [expr {[llength $north] / 2}] core_clk]
spread_pins $north north $pin_layer $edge_clearance [expr {$die_width - $edge_clearance}]

# SOUTH EDGE
# Each link's symbol bits and lock input sit under the middle of its quarter
# of the edge, link 0 at the west.
set links [llength [ports_matching {^link_lock\[}]]
set quarter [expr {$die_width / $links}]
for {set link 0} {$link < $links} {incr link} {
  set group {}
  for {set bit 9} {$bit >= 0} {incr bit -1} {
    lappend group "link_symbol\[[expr {10 * $link + $bit}]\]"
  }
  lappend group "link_lock\[$link\]"
  set centre [expr {($link + 0.5) * $quarter}]
  spread_pins $group south $pin_layer [expr {$centre - 12.0}] [expr {$centre + 12.0}]
}

check_pins_placed

save_stage 4_pins
