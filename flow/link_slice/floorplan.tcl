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

save_stage 1_floorplan
