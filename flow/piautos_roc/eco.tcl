# ROUNDS
# Hold under the shift constraints first, which the functional ones hide by
# holding scan_en at 0, then setup and hold under the functional ones.
#
# The margins cover what the slices' timing views do not show: flat timing
# across the hierarchy read the shift path from scan_in[4] into slice 0
# 14 ps worse than the view did, and a backbone output 6 ps short at the
# fast corner where the view gave it a few picoseconds to spare.
array set eco_hold_margin {
  shift 0.06
  func  0.05
}
set eco_margin_report report_top_margins
