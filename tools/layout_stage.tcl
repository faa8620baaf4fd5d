# CHECKS BY STAGE
# Under --no-guess a run stops at any constraint or setting that laypnr
# would drop or guess, and ends with the checks named here. Hold, slew and
# pulse width wait for the clock tree. STA-1556 comes from these checks
# themselves when both corners are loaded, so it is let through.
switch -glob $::env(FLOW_SCRIPT) {
  */pdn.tcl -
  */pins.tcl {
    set checks {power_grid}
  }
  */place.tcl -
  */global_route.tcl {
    set checks {placement power_grid clocked timed}
  }
  default {
    set checks {}
  }
}
check_run -allow STA-1556 $checks

# REPAIR PRICE
# The top's core is half empty, so its repairs may buy slack with area. At
# laypnr's default price (1.2% of area for 1% of period) the repair on
# global routes stopped 0.07 to 0.12 ns short of its margin (RSZ-9933); at
# 20% the routed top kept 0.24 ns of setup where it had lost 0.03 ns (R25).
if {$::env(FLOW_LEVEL) eq "piautos_roc"} {
  set stage_settings {set_opt_config -area_per_period 20}
}

# LAYOUT HELPERS
# Procedures that the layout scripts call where OpenROAD has no command of
# its own; each holds laypnr's own command or option.

# keep_nets_on_layer NETS LAYER: the routers keep the nets on one layer as
# far as they can. The top's backbone hops use it.
proc keep_nets_on_layer {nets layer} {
  set_net_routing -layers $layer $nets
}

# repair_design_case_ports ARGS: repair_design that also buffers the nets of
# ports under case analysis, which laypnr otherwise leaves with all their
# loads (RSZ-9702). The top's clock tree and route stages repair so.
proc repair_design_case_ports {args} {
  repair_design -case_ports {*}$args
}

# route_globally ARGS: a whole global route on the tracks that detailed
# routing uses. Without -keep_to_tracks, once no gcell edge is short of
# tracks, laypnr's global router starts again with the upper layers off
# their tracks (GRT-9013), at a capacity that detailed routing does not
# have, and ends four rounds later. From R40's repaired top it so ended
# 3,279 tracks over the adjusted capacity, and on the tracks 1,229.
proc route_globally {args} {
  global_route -keep_to_tracks {*}$args
}

source $::env(FLOW_SCRIPT)
