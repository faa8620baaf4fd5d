source [file join [file dirname [info script]] ../$::env(FLOW_LEVEL)/setup.tcl]

# The constraints stay unread here: they name registers, and an exception
# whose register is swapped out under it would be dropped for good.
read_libraries
read_db [stage_file 1_floorplan]

# SCAN TWINS
array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "port scan_en is missing"
}
set scan_enable_net [$scan_enable getNet]

# Flops without a reset get RESET_B from one shared tie cell, which the
# placer and repair then spread as needed.
set tie_high_net NULL
proc tie_high_net {} {
  global tie_high_net block db
  if {$tie_high_net eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_reset_tie]
    set tie_high_net [odb::dbNet_create $block scan_reset_high]
    [$tie findITerm L_HI] connect $tie_high_net
  }
  return $tie_high_net
}

# SWAP
set swapped 0
set tied 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  $twin setLocation $x $y
  $twin setOrient $orientation
  $twin setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  if {[[$twin findITerm RESET_B] getNet] eq "NULL"} {
    [$twin findITerm RESET_B] connect [tie_high_net]
    incr tied
  }
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins, $tied tied out of reset"

save_stage 2_scan
