source [file join [file dirname [info script]] setup.tcl]
open_netlist

# DIE AND ROWS
set core_box [list $core_inset_x $core_inset_y \
  [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box
make_routing_tracks

# QUEUE SRAMS
# Queues stack north to south in link order as two back-to-back pairs. The
# upper SRAM of a pair is mirrored so that its pins face the band above it
# (A or B), the lower one keeps R0 so that its pins face the band below it.
set row_height 3.78
set srams [instances_of $sram_master]
if {[llength $srams] != 4} {
  error "expected 4 queue SRAMs, found [llength $srams]"
}
set sram_master_object [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master_object getWidth]]
set sram_height [microns [$sram_master_object getHeight]]
set sram_x [expr {0.48 * round(($die_width - $sram_width) / 2.0 / 0.48)}]

proc on_row {y} {
  set rows [expr {ceil(($y - $::core_inset_y) / $::row_height - 1e-6)}]
  return [expr {$::core_inset_y + $rows * $::row_height}]
}

set lower_pair_y [on_row [expr {$core_inset_y + $band_height(C) + $halo_pin}]]
set upper_pair_y [on_row [expr {$lower_pair_y + 2 * $sram_height + $sram_pair_gap + 2 * $halo_pin + $band_height(B)}]]
set sram_place [list \
  [list $upper_pair_y MX 1] \
  [list $upper_pair_y R0 0] \
  [list $lower_pair_y MX 1] \
  [list $lower_pair_y R0 0]]

foreach sram $srams place $sram_place {
  lassign $place pair_y orientation upper
  set y [expr {$pair_y + $upper * ($sram_height + $sram_pair_gap)}]
  place_macro -macro_name [$sram getName] -location [list $sram_x $y] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}

set band_a_top [expr {$die_height - $core_inset_y}]
set band_a_bottom [expr {$upper_pair_y + 2 * $sram_height + $sram_pair_gap + $halo_pin}]
puts [format "band A %.2f um, band B %.2f um, band C %.2f um" \
  [expr {$band_a_top - $band_a_bottom}] \
  [expr {$upper_pair_y - $halo_pin - ($lower_pair_y + 2 * $sram_height + $sram_pair_gap + $halo_pin)}] \
  [expr {$lower_pair_y - $halo_pin - $core_inset_y}]]

# KEEP-OUTS
# The vertical halo applies to both long edges. Back to back, the non-pin
# edges of a pair face each other across the pair gap, so only the pin edges
# get the halo in effect.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin

# QUEUE 0 CORNERS
# Band A's wires to the lower queues and the link outputs turn into the side
# channels round the ends of queue 0's pin edge, where the pins of its end
# bits also stand. Cells there (the end bits' registers and the tie cells of
# their pins) took the tracks of the turn, so the pin halo is carried round
# each corner, 20 um into the channel and 20 um down the SRAM's side.
set corner_width 20.0
set block [ord::get_db_block]
set queue_0 [[lindex $srams 0] getBBox]
set corner_top [expr {[microns [$queue_0 yMax]] + $halo_pin}]
foreach corner_left [list [expr {[microns [$queue_0 xMin]] - $halo_side - $corner_width}] \
                          [expr {[microns [$queue_0 xMax]] + $halo_side}]] {
  set left [$block micronsToDbu $corner_left]
  set bottom [$block micronsToDbu [expr {$corner_top - 2 * $halo_pin}]]
  set right [$block micronsToDbu [expr {$corner_left + $corner_width}]]
  set top [$block micronsToDbu $corner_top]
  odb::dbBlockage_create $block $left $bottom $right $top

  # The rows under a corner keep-out are cut as well. Their rails would
  # otherwise take a via stack at every TopMetal1 stripe that crosses the
  # corner, which leaves 12 vertical tracks in a gcell instead of 17.
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_y [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $row_y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_left [expr {$row_left + int(ceil(double($right - $row_left) / $site_width)) * $site_width}]
    set east_sites [expr {($row_right - $east_left) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_left $row_y $orientation HORIZONTAL $east_sites $site_width
    }
  }
}

save_stage 1_floorplan
