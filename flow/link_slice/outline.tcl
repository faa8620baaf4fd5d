source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan

# INPUTS
# Both areas count every flop as its scan twin.
set slice_area [cell_area]

set db [ord::get_db]
set channel [open $::env(TOP_NETLIST)]
set top_area 0.0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(sg13g2_\w+)\s} $line -> master_name]} {
    regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp master_name
    set master [$db findMaster $master_name]
    set top_area [expr {$top_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $channel

set sram [[lindex [instances_of $sram_master] 0] getMaster]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set site_width 0.48
set row_height 3.78
set track_pitch 0.42
set strip_wires [expr {544 + 240}]
set top_utilization [expr {[info exists ::env(TOP_UTILIZATION)] ? $::env(TOP_UTILIZATION) : 0.40}]
set margin 34.0
set slice_halo_y 10.0
set channel_width [expr {$site_width * floor(40.0 / $site_width)}]
set blocked [expr {4 * ($sram_width + 2 * $halo_side) * ($sram_height + $halo_pin)}]

# SLICE AND DIE FOR A GIVEN STRIP
# The slice core less the SRAMs and halos holds the slice cells at the
# starting utilization, and the die is three times as wide as tall:
#   (w - 2 inset_x) (h - 2 inset_y) = slice_area / utilization + blocked
#   4 w + 3 channel + 2 margin = 3 (strip + h + margin)
# so w = 3 h / 4 + offset, and the core area is quadratic in h.
proc outline_for {strip} {
  global core_inset_x core_inset_y margin channel_width site_width row_height
  global slice_area starting_utilization blocked
  set needed [expr {$slice_area / $starting_utilization + $blocked}]
  set offset [expr {(3 * $strip + $margin - 3 * $channel_width) / 4.0}]
  set a 0.75
  set b [expr {$offset - 2 * $core_inset_x - 1.5 * $core_inset_y}]
  set c [expr {-2 * $core_inset_y * ($offset - 2 * $core_inset_x) - $needed}]
  set height [expr {$row_height * round((-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) / $row_height)}]
  set width [expr {$site_width * round((0.75 * $height + $offset) / $site_width)}]
  set die_height [expr {$row_height * ceil(($strip + $height + $margin) / $row_height)}]
  set die_width [expr {$site_width * round(3 * $die_height / $site_width)}]
  set margin_west [expr {$site_width * floor(($die_width - 4 * $width - 3 * $channel_width) / 2 / $site_width)}]
  set margin_east [expr {$die_width - 4 * $width - 3 * $channel_width - $margin_west}]
  set margin_south [expr {$die_height - $strip - $height}]
  return [dict create width $width height $height die_width $die_width die_height $die_height \
    margin_west $margin_west margin_east $margin_east margin_south $margin_south]
}

# STRIP
# Every wire along the strip must fit in half of the Metal3 and Metal5
# tracks that cross it, and the top's own cells must fit the strip and the
# margins at the starting utilization. The strip grows until both hold.
set strip_by_tracks [expr {$strip_wires * $track_pitch}]
set strip $strip_by_tracks
for {set round 0} {$round < 50} {incr round} {
  set outline [outline_for $strip]
  set rows_width [expr {[dict get $outline die_width] - 2 * $core_inset_x}]
  set strip_by_area [expr {$top_area / $top_utilization / $rows_width + $slice_halo_y + $core_inset_y}]
  set next [expr {max($strip_by_tracks, $strip_by_area)}]
  if {abs($next - $strip) < 0.1} {
    break
  }
  set strip $next
}

# REPORT
dict with outline {
  set core_free [expr {($width - 2 * $core_inset_x) * ($height - 2 * $core_inset_y) - $blocked}]
  set bands [expr {$height - 2 * $core_inset_y - 4 * $sram_height - 4 * $halo_pin}]
  # The bands keep the planned proportions: A 160, B 85, C 60.
  set band_b [expr {$row_height * round($bands * 85.0 / 305.0 / $row_height)}]
  set band_c [expr {$row_height * round($bands * 60.0 / 305.0 / $row_height)}]
  set strip_height [expr {$die_height - $margin_south - $height}]

  puts "outline:"
  puts [format "  slice cell area, scan flops   %10.0f um2" $slice_area]
  puts [format "  top cell area, scan flops     %10.0f um2" $top_area]
  puts [format "  SRAMs with halos              %10.0f um2" $blocked]
  puts [format "  slice                         %7.2f x %7.2f um" $width $height]
  puts [format "  slice starting utilization    %10.1f %%" [expr {100 * $slice_area / $core_free}]]
  puts [format "  bands A, B, C                 %6.2f %6.2f %6.2f um" [expr {$bands - $band_b - $band_c}] $band_b $band_c]
  puts [format "  side channels                 %10.2f um" [expr {($width - $sram_width) / 2}]]
  puts [format "  strip by tracks, by area      %7.2f %7.2f um" $strip_by_tracks $strip_by_area]
  puts [format "  strip                         %10.2f um" $strip_height]
  puts [format "  top starting utilization      %10.1f %%" \
    [expr {100 * $top_area / (($strip_height - $slice_halo_y - $core_inset_y) * ($die_width - 2 * $core_inset_x))}]]
  puts [format "  channels                      %10.2f um" $channel_width]
  puts [format "  die                           %7.2f x %7.2f um" $die_width $die_height]
  puts [format "  margins west, east, south     %6.2f %6.2f %6.2f um" $margin_west $margin_east $margin_south]
}
