# ROUNDS
# Hold under the shift constraints first, which the functional ones hide by
# holding scan_en at 0, then setup and hold under the functional ones.
#
# The margin is the technology set-up's route margin of 0.03 ns and 0.02 ns
# for the slice pins whose own long wire the views lump into the pin's
# capacitance, where flat timing read hold up to 16 ps worse than the views
# (run R18).
array set eco_hold_margin {
  shift 0.05
  func  0.05
}
set eco_margin_report report_top_margins
