source [file join [file dirname [info script]] ../piautos_roc/setup.tcl]

# TAPPED NETS
# Release 1.1's top or the changed one, in one mode: the load of every clock
# and reset net that the patch tapped, and the clock or reset arrival at each
# register pin below it, slow corner late and fast corner early.
set stage_dir $::env(TAP_STAGE_DIR)
set stage $::env(TAP_STAGE)
set mode $::env(TAP_MODE)
if {$mode ne "func"} {
  set sdc_file $root/constraints/$level.$mode.sdc
}
set clock_tree_built 1
read_libraries
read_db $stage_dir/$stage.odb
read_technology
foreach corner $corners {
  read_spef -corner $corner $stage_dir/${stage}_$corner.spef
}
read_sdc $sdc_file
set block [ord::get_db_block]

proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[register_pins [$output getNet]]
      }
    }
  }
  return $pins
}

set out [open $::env(TAP_OUT) w]
set channel [open $::env(TAP_LIST)]
foreach line [split [string trim [read $channel]] "\n"] {
  set name [lindex [regexp -all -inline {\S+} $line] 0]
  if {![regexp {^(clknet_|reset_tree_)} $name]} {
    continue
  }
  set sta_net [get_nets $name]
  puts $out [format "load %s %.5f %.5f" $name [get_property $sta_net capacitance] [get_property $sta_net wire_capacitance]]
  foreach pin [register_pins [$block findNet $name]] {
    set sta_pin [get_pins $pin]
    puts $out [format "arrival %s %s %.4f %.4f" $name $pin [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
  }
}
close $channel
close $out
