source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan

# SUPPLY NETS
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps cross the whole die from west to east, where the supply
# enters. They are wider than 5 um, so every parallel TopMetal2 line keeps
# 5 um from them: the pair spacing here, the routing rules for signals. Over
# the strip, which draws most of the current, a pair of 16 um straps every
# 60 um. Over the slice row a pair of 10 um straps every 150 um, which leaves
# the backbone its TopMetal2 tracks.
# TopMetal1 stripes feed the rails of the strip and margins and stop at the
# slices, whose own TopMetal1 stripes take their place.
set slices [instances_of $slice_master]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set row_top [expr {$margin_south + $slice_height}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -spacing 26.0

set straps {}
for {set y [expr {$margin_south + 15.0}]} {$y + 85.0 < $row_top} {set y [expr {$y + 150.0}]} {
  lappend straps VDD $y 10.0 VSS [expr {$y + 75.0}] 10.0
}
for {set y [expr {$row_top + 15.0}]} {$y + 46.0 < $die_height - $core_inset_y} {set y [expr {$y + 60.0}]} {
  lappend straps VDD $y 16.0 VSS [expr {$y + 30.0}] 16.0
}
foreach {net y width} $straps {
  add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch [expr {2 * $die_height}] \
    -offset [expr {$y - $core_inset_y}] -nets $net -extend_to_boundary
}
# At most four cut columns join a rail to a stripe, as in the slice. The
# full 4 um via stack closed about ten Metal2 and Metal4 tracks under every
# stripe at every rail, and the global route's vertical capacity in those
# gcells fell to 7 tracks, where R37's top overflowed (run R40).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICE GRID
define_pdn_grid -name slices -macro -cells $slice_master -starts_with POWER
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
