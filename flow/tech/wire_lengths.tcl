set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] ../$level/setup.tcl]
set clock_tree_built 1

# NETS ON TIMING PATHS
# The nets on the worst path to each endpoint within WIRE_FIT_SLACK ns of
# failing on the routed, extracted stage, in a session of their own.
if {[info exists ::env(WIRE_FIT_PATHS)]} {
  open_stage 10_route
  set_routing_layers -signal $signal_layers
  foreach corner $corners {
    read_spef -corner $corner [stage_file 10_route_$corner spef]
  }
  set output [open $::env(WIRE_FIT_PATHS) w]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(WIRE_FIT_SLACK)]
  if {[llength $paths] == 0} {
    puts stderr "wire_lengths: no path within $::env(WIRE_FIT_SLACK) ns of failing on [stage_file 10_route]"
    exit 1
  }
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        lappend names [string map {[ {\[} ] {\]}} [get_full_name [get_nets -of_objects $pin]]]
      }
    }
  }
  puts $output [join [lsort -unique $names] \n]
  close $output
  puts "wire_lengths: [llength $paths] paths"
  exit 0
}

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
# The compared nets first, then the path nets, which the netlist into
# routing may lack.
set names {}
set input [open $::env(WIRE_FIT_NETS)]
gets $input
while {[gets $input line] >= 0} {
  lappend names [lindex [split $line \t] 0] compared
}
close $input
if {[info exists ::env(WIRE_FIT_PATH_NETS)]} {
  set input [open $::env(WIRE_FIT_PATH_NETS)]
  while {[gets $input line] >= 0} {
    if {$line ne ""} {
      lappend names $line path
    }
  }
  close $input
}

set output [open $::env(WIRE_FIT_LENGTHS) w]
foreach {name kind} $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    if {$kind eq "path"} {
      continue
    }
    puts stderr "wire_lengths: $name is not in [stage_file 10_pre_route]"
    exit 1
  }
  puts $output "$name\t[format %.2f [rsz::sum_parasitic_network_resist $net]]\t$kind"
}
close $output
