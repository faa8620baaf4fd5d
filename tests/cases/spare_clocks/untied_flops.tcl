# Moves the clock of the first spare flop and the reset of the second onto
# their group's tie net, as the spares stood before release 2.0.
set block [ord::get_db_block]
foreach {flop pin} {spare_0_flop0 CLK spare_0_flop1 RESET_B} {
  set iterm [[$block findInst $flop] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet spare_0_low0]
}
