source [file join [file dirname [info script]] setup.tcl]
open_netlist

# DIE AND ROWS
set core_box [list $core_inset_x $core_inset_y \
  [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box
make_routing_tracks

# SLICES
# The four slices stand in a row from west to east in link order, on the
# routing grid so that their pins meet the top's tracks.
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set index 0
foreach slice $slices {
  set x [expr {$margin_west + $index * ($slice_width + $channel_width)}]
  place_macro -macro_name [$slice getName] -location [list $x $margin_south] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  incr index
}
set row_top [expr {$margin_south + $slice_height}]
set margin_east [expr {$die_width - $margin_west - 4 * $slice_width - 3 * $channel_width}]
puts [format "strip %.2f um, margins west %.2f, east %.2f, south %.2f um" \
  [expr {$die_height - $row_top}] $margin_west $margin_east $margin_south]

# KEEP-OUTS
# Rows end two sites short of the slices' sides, since a rail or cell that
# touches the slice's Metal1 obstruction is a short to the router. They stop
# short of the north edges too, which leaves room to reach the slice pins.
# The channels stay empty.
cut_rows -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y
for {set index 0} {$index < 3} {incr index} {
  set left [expr {$margin_west + ($index + 1) * $slice_width + $index * $channel_width}]
  create_blockage -region [list $left $margin_south [expr {$left + $channel_width}] $row_top]
}

# The global route's gcells (7.2 um squares from the die origin) do not
# follow the slices' edges. The gcell that holds the west margin's last
# 2.88 um also holds the slice's edge, and the slice view blocks every layer
# up to TopMetal1 there, so that gcell has no horizontal capacity and a pin
# in it is reached only along the margin from the strip. R37's top had one
# clock buffer there: its 25 um input net was globally routed over 560 um,
# the west stage registers' clock read 1 ns late on the global routes, hold
# repair put 1,519 cells on the backbone inputs, and their wires took the
# margin's vertical tracks (run R40). The strip of each margin that shares a
# gcell with a slice is kept free of cells.
set west_keepout [expr {$gcell_size * floor(($margin_west - $slice_halo_x) / $gcell_size)}]
create_blockage -region [list $west_keepout $margin_south $margin_west $row_top]
set slices_east [expr {$die_width - $margin_east}]
set east_keepout [expr {$gcell_size * ceil(($slices_east + $slice_halo_x) / $gcell_size)}]
create_blockage -region [list $slices_east $margin_south $east_keepout $row_top]
puts [format "margin keep-outs: west %.2f to %.2f um, east %.2f to %.2f um" \
  $west_keepout $margin_west $slices_east $east_keepout]

# The south margin takes only the link port buffers, in a window under each
# link's eleven pins. Logic anywhere else there would pull wires down
# through the channels.
set left $core_inset_x
foreach window [link_windows] {
  lassign $window window_left window_right
  create_blockage -region [list $left $core_inset_y $window_left $margin_south]
  set left $window_right
}
create_blockage -region [list $left $core_inset_y [expr {$die_width - $core_inset_x}] $margin_south]

save_stage 1_floorplan
