source [file join [file dirname [info script]] ../piautos_roc/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

# RELEASE 1.1'S NETLIST WITH THE CHANGE
# The resynthesized RTL's cones of the changed registers, copied into
# release 1.1's synthesized netlist: each filtered lock register with the
# one gate that drives it, and the sample's loads moved behind the register.
# Nothing else of that netlist changes. A full resynthesis restructures the
# logic round the liveness term, which the equivalence check against the
# layout could not decide (run R28).
set channel [open $::env(ECO_NETLIST)]
set resynthesis [read $channel]
close $channel
array set cell_master {}
array set cell_pins {}
array set driver {}
foreach statement [split $resynthesis ";"] {
  if {![regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
    continue
  }
  set cell_master($name) $master
  set cell_pins($name) $pins
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\S+?)\s*\)} $pins] {
    if {$pin in {X Y Q}} {
      set driver($net) $name
    }
  }
}

for {set link 0} {$link < $filter_links} {incr link} {
  set register "\\link_locked_filtered_q\[$link\]\$_DFF_PN0_"
  if {![info exists cell_master($register)] || ![regexp {\.D\(\s*(\S+?)\s*\)} $cell_pins($register) -> d_net]} {
    error "the resynthesized netlist has no register $register with a D input"
  }
  set gate $driver($d_net)
  if {[string first "\\link_locked_q\[$link\]" $cell_pins($gate)] < 0} {
    error "the resynthesized cone of $register is not one gate on link_locked_q\[$link\]"
  }
  set register_master($link) $cell_master($register)
  set cone_master($link) $cell_master($gate)
}
puts "synth_patch: cones of $filter_links registers, [lsort -unique [lmap {link master} [array get cone_master] {set master}]]"

set netlist $::env(ECO_BASE_NETLIST)
open_netlist
set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

for {set link 0} {$link < $filter_links} {incr link} {
  set sample [find_instance "link_locked_q\\\[$link\\\]\$_DFF_PN0_"]
  set locked [[$sample findITerm D] getNet]
  set previous [[$sample findITerm Q] getNet]
  set loads {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set register [odb::dbInst_create $block [$db findMaster $register_master($link)] \
    "link_locked_filtered_q\\\[$link\\\]\$_DFF_PN0_"]
  set gate [odb::dbInst_create $block [$db findMaster $cone_master($link)] lock_filter_or_$link]
  set or_net [odb::dbNet_create $block lock_filter_d_$link]
  set filtered [odb::dbNet_create $block "link_locked_filtered_q\\\[$link\\\]"]
  [$gate findITerm A] connect $locked
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $or_net
  [$register findITerm D] connect $or_net
  [$register findITerm CLK] connect [[$sample findITerm CLK] getNet]
  [$register findITerm RESET_B] connect [[$sample findITerm RESET_B] getNet]
  [$register findITerm Q] connect $filtered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $filtered
  }
}
write_verilog $::env(ECO_SYNTH_OUT)
