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

source $::env(FLOW_SCRIPT)
