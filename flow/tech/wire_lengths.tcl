set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] ../$level/setup.tcl]
set clock_tree_built 1
open_stage 10_pre_route
set_routing_layers -signal $signal_layers

# UNIT WIRES
# At 1 ohm/um with no resistance in the cuts, the resistance that the
# placement estimate gives a net is the length of its Steiner tree in um.
foreach corner $corners {
  set_wire_rc -corner $corner -signal -resistance 1e-3 -capacitance 1e-4
  foreach via [array names tech_via_resistance] {
    set_layer_rc -corner $corner -via $via -resistance 0.0
  }
}
estimate_parasitics -placement

# LENGTHS
set input [open $::env(WIRE_FIT_NETS)]
set output [open $::env(WIRE_FIT_LENGTHS) w]
gets $input
while {[gets $input line] >= 0} {
  set name [lindex [split $line \t] 0]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts stderr "wire_lengths: $name is not in [stage_file 10_pre_route]"
    exit 1
  }
  puts $output "$name\t[format %.2f [rsz::sum_parasitic_network_resist $net]]"
}
close $input
close $output
