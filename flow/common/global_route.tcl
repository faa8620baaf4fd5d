source [file join [file dirname [info script]] ../$::env(FLOW_LEVEL)/setup.tcl]
open_stage 7_place
set_routing_layers -signal $signal_layers
if {[info procs route_backbone_on_top_metal] ne ""} {
  route_backbone_on_top_metal
}

# CAPACITY
# Metal2 loses most to pin access and the rails' vias, Metal3 some, the
# upper layers little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {[string match *TopMetal2 $signal_layers]} {
  set_global_routing_layer_adjustment TopMetal1 0.15
  set_global_routing_layer_adjustment TopMetal2 0   ;# the route stage's reason
}

# ROUTE
set guide_file $build_dir/8_global_route.guide
route_globally -allow_congestion -verbose \
  -guide_file $guide_file \
  -congestion_report_file $report_dir/8_global_route_congestion.rpt
save_stage 8_global_route
report_stage_timing 8_global_route global_routing

# TRACK USE ACROSS THE STRIP
# For every column of the top strip, the nets that cross it on Metal3 and on
# Metal5 against the tracks that the strip height gives each layer.
if {[info exists slice_master]} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set strip_bottom 0.0
  foreach slice [instances_of $slice_master] {
    set strip_bottom [expr {max($strip_bottom, [microns [[$slice getBBox] yMax]])}]
  }
  set strip_height [expr {$die_height - $strip_bottom}]
  set tracks [expr {int($strip_height / 0.42)}]
  set columns {}
  for {set x 100.0} {$x < $die_width} {set x [expr {$x + 100.0}]} {
    lappend columns $x
  }
  foreach layer {Metal3 Metal5} {
    foreach x $columns {
      set crossing($layer,$x) {}
    }
  }

  set channel [open $guide_file]
  set net ""
  while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ni {( )}} {
      set net [lindex $words 0]
    } elseif {[llength $words] == 5} {
      lassign $words x1 y1 x2 y2 layer
      if {$layer ni {Metal3 Metal5}} {
        continue
      }
      set y_low [expr {double($y1) / $scale}]
      if {$y_low < $strip_bottom} {
        continue
      }
      set x_low [expr {double($x1) / $scale}]
      set x_high [expr {double($x2) / $scale}]
      foreach x $columns {
        if {$x_low < $x && $x < $x_high} {
          lappend crossing($layer,$x) $net
        }
      }
    }
  }
  close $channel

  set report [open $report_dir/8_strip_tracks.rpt w]
  puts $report [format "%8s %8s %8s %8s %8s %8s" column_um metal3 metal5 both tracks use_pct]
  set worst 0.0
  foreach x $columns {
    set metal3 [llength [lsort -unique $crossing(Metal3,$x)]]
    set metal5 [llength [lsort -unique $crossing(Metal5,$x)]]
    set use [expr {100.0 * ($metal3 + $metal5) / (2 * $tracks)}]
    set worst [expr {max($worst, $use)}]
    puts $report [format "%8.0f %8d %8d %8d %8d %8.1f" $x $metal3 $metal5 [expr {$metal3 + $metal5}] [expr {2 * $tracks}] $use]
  }
  close $report
  puts [format "strip: at most %.1f%% of the Metal3 and Metal5 tracks used, see %s" $worst $report_dir/8_strip_tracks.rpt]
}
