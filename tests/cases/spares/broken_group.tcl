# One fault of each kind on the slice's final database. The spare gates are
# dont_touch, which the edits lift and set again.
set block [ord::get_db_block]
proc edit {name body} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  uplevel 1 $body
  $inst setDoNotTouch 1
}

# OUTPUT ON A LOGIC NET
set logic_net ""
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]] && ![$net isSpecial] && [llength [$net getITerms]] > 1} {
    set logic_net $net
    break
  }
}
edit spare_0_mux {[[$block findInst spare_0_mux] findITerm X] connect $logic_net}

# FLOATING INPUT
edit spare_1_aoi21 {[[$block findInst spare_1_aoi21] findITerm A1] disconnect}

# GATE LEFT FREE
[$block findInst spare_2_buf] setDoNotTouch 0

# GROUP REMOVED
foreach inst [$block getInsts] {
  if {[string match spare_10_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# SCAN FLOP AMONG THE SPARES
set flop [$block findInst spare_3_flop0]
set tie_net [[$flop findITerm D] getNet]
odb::dbInst_destroy $flop
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbp_1] spare_3_flop0]
foreach iterm [$flop getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $tie_net
  }
}
