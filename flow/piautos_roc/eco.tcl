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
source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS BEHIND THE WIRES
# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Each round reads them behind
# the extracted wires of the stage that it starts from, as sign-off does.
# Read on the bare database, the choice fell on a register 80 ps early at
# the fast corner, and the repair did not see a backbone output 21 ps from
# its hold (run R18).
proc open_stage {stage} {
  read_libraries
  read_db [stage_file $stage]
  read_technology
  foreach corner $::corners {
    read_spef -corner $corner [stage_file ${stage}_$corner spef]
  }
  read_sdc $::sdc_file
}
