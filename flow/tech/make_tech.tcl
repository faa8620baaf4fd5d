#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
  puts stderr "usage: make_tech.tcl OUTPUT_FOLDER"
  exit 2
}
set out_dir [file normalize [lindex $argv 0]]
package require sha256

# KIT FILES
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit/libs.ref/sg13g2_stdcell
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_files {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set platform_config $platform_dir/config.mk
set rc_rules $platform_dir/rcx_patterns.rules

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

# LIBERTY
# Keeps, for every cell, its area, the kit's dont_use flag, whether it is a
# scan or clock gating cell, and the function of each output pin.
proc read_cells {path} {
  set cells {}
  set depth 0
  set cell ""
  set pin ""
  foreach line [split [read_file $path] "\n"] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      dict set cells $cell area 0
      dict set cells $cell dont_use 0
      dict set cells $cell kind logic
      dict set cells $cell pins {}
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      dict set cells $cell pins $pin {direction "" function "" three_state 0}
    }
    if {$cell ne "" && $depth == 2} {
      if {[regexp {^\s*area\s*:\s*([\d.]+)} $line -> area]} {
        dict set cells $cell area $area
      } elseif {[regexp {^\s*dont_use\s*:\s*true} $line]} {
        dict set cells $cell dont_use 1
      } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        dict set cells $cell kind clock_gate
      } elseif {[regexp {^\s*test_cell\s*\(} $line]} {
        dict set cells $cell kind scan
      }
    }
    if {$pin ne "" && $depth == 3} {
      if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
        dict set cells $cell pins $pin direction $direction
      } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set cells $cell pins $pin function [string map {" " "" "(" "" ")" ""} $function]
      } elseif {[regexp {^\s*three_state\s*:} $line]} {
        dict set cells $cell pins $pin three_state 1
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < 3} {
      set pin ""
    }
    if {$depth < 2} {
      set cell ""
    }
  }
  return $cells
}

foreach {corner file} $corner_files {
  set liberty($corner) [read_cells $cell_dir/lib/$file]
}
set cells $liberty(slow)

# LIBERTY FOR TIMING
# The kit gives every input pin a capacitance range, on average 12% above
# and 10% below its nominal value, and the timer loads a late edge with the
# top of the range and an early edge with the bottom. Sign-off times with the
# stock platform's copy of the same cells, whose ranges are the nominal value
# and whose timing tables are the kit's within 0.7%. The flow therefore times
# with the kit's files less their range lines, so that it reads the cells as
# sign-off does (run R35).
foreach {corner file} $corner_files {
  set kept {}
  set removed 0
  foreach line [split [read_file $cell_dir/lib/$file] "\n"] {
    if {[regexp {^\s*(rise|fall)_capacitance_range\s*\(} $line]} {
      incr removed
    } else {
      lappend kept $line
    }
  }
  if {$removed == 0} {
    fail "no capacitance range in $file"
  }
  set timing_liberty($corner) [join $kept "\n"]
  set timing_ranges($corner) $removed
}

proc outputs_of {cell} {
  set found {}
  dict for {pin fields} [dict get $::cells $cell pins] {
    if {[dict get $fields direction] ne "output"} {
      continue
    }
    if {[dict get $fields three_state]} {
      lappend found three_state
    } else {
      lappend found [dict get $fields function]
    }
  }
  return $found
}

proc inputs_of {cell} {
  set found {}
  dict for {pin fields} [dict get $::cells $cell pins] {
    if {[dict get $fields direction] eq "input"} {
      lappend found $pin
    }
  }
  return $found
}

proc by_area {names} {
  set ranked {}
  foreach name $names {
    lappend ranked [list $name [dict get $::cells $name area]]
  }
  return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

# CELL CLASSES
set kit_dont_use {}
set buffers {}
set inverters {}
set three_state {}
set tie_cells {}
set scan_cells {}
set clock_gates {}
foreach cell [lsort [dict keys $cells]] {
  set inputs [inputs_of $cell]
  set outputs [outputs_of $cell]
  if {[dict get $cells $cell dont_use]} {
    lappend kit_dont_use $cell
  }
  switch [dict get $cells $cell kind] {
    scan {lappend scan_cells $cell; continue}
    clock_gate {lappend clock_gates $cell; continue}
  }
  if {"three_state" in $outputs} {
    lappend three_state $cell
  } elseif {[llength $inputs] == 1 && $outputs eq $inputs} {
    lappend buffers $cell
  } elseif {[llength $inputs] == 1 && $outputs eq "!$inputs"} {
    lappend inverters $cell
  } elseif {[llength $inputs] == 0 && $outputs in {0 1}} {
    lappend tie_cells $cell
  }
}

foreach corner {typ fast} {
  foreach cell [dict keys $cells] {
    if {![dict exists $liberty($corner) $cell]} {
      fail "$cell is in the slow Liberty but not in the $corner one"
    }
    if {[dict get $liberty($corner) $cell dont_use] != [dict get $cells $cell dont_use]} {
      fail "$cell is dont_use in one corner only"
    }
  }
}

# Delay cells are buffers by function, so they come out of the buffer list
# and are kept for hold repair.
set hold_cells [lsearch -all -inline -glob $buffers sg13g2_dlygate*]
set buffers [lmap cell $buffers {if {$cell in $hold_cells} continue; set cell}]
if {![llength $hold_cells]} {
  fail "no sg13g2_dlygate* cell in the kit"
}

# The largest buffer and inverter drive clock nets only.
set clock_cells [list [lindex [by_area $buffers] end] [lindex [by_area $inverters] end]]

# Physical cells, placed by their own steps
set fill_cells [lsearch -all -inline -glob $kit_dont_use sg13g2_fill_*]
set decap_cells [lsearch -all -inline -glob $kit_dont_use sg13g2_decap_*]
set antenna_cells [lsearch -all -inline -glob $kit_dont_use sg13g2_antenna*]

# The clock gate with a test enable is placed by the RTL's wrapper alone.
set instantiated_gates {}
foreach cell $clock_gates {
  if {[llength [inputs_of $cell]] == 3} {
    lappend instantiated_gates $cell
  }
}
if {[llength $instantiated_gates] != 1} {
  fail "expected one clock gate with a test enable, found '$instantiated_gates'"
}

# The stock platform also bars a few cells of its own.
set platform_dont_use {}
set in_list 0
foreach line [split [read_file $platform_config] "\n"] {
  if {[regexp {^export\s+DONT_USE_CELLS\s*\+?=(.*)$} $line -> rest]} {
    set in_list 1
    set line $rest
  }
  if {$in_list} {
    foreach word [string map {"\\" " "} $line] {
      lappend platform_dont_use $word
    }
    set in_list [string match {*\\} [string trim $line]]
  }
}
if {![llength $platform_dont_use]} {
  fail "no DONT_USE_CELLS in $platform_config"
}

# BARRED CELLS
set dont_use [lsort -unique [concat $kit_dont_use $platform_dont_use $three_state $hold_cells $clock_cells]]
set synthesis_dont_use [lsort -unique [concat $dont_use $scan_cells]]

set lef_text [read_file $cell_lef]
foreach cell [concat $dont_use $scan_cells $tie_cells] {
  if {![dict exists $cells $cell]} {
    fail "$cell is named but not in the kit's Liberty"
  }
  if {![regexp "\nMACRO $cell\\s" $lef_text]} {
    fail "$cell has no view in $cell_lef"
  }
}

# TECHNOLOGY LEF
set routing_layers {}
set layer ""
foreach line [split [read_file $tech_lef] "\n"] {
  if {[regexp {^LAYER\s+(\w+)\s*$} $line -> layer]} {
    set type($layer) ""
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp "^END\\s+$layer\\s*$" $line]} {
    set layer ""
  } elseif {[regexp {^\s*TYPE\s+(\w+)} $line -> type($layer)]} {
    if {$type($layer) eq "ROUTING"} {
      lappend routing_layers $layer
    }
  } elseif {[regexp {^\s*PITCH\s+([\d.]+)} $line -> value]} {
    set pitch($layer) $value
  } elseif {$type($layer) eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line -> ohms]} {
    set via_ohms($layer) $ohms
  }
}
set via_layers [lsort [lsearch -all -inline -regexp [array names via_ohms] {Via}]]
if {[llength $routing_layers] != 7 || [llength $via_layers] != 6} {
  fail "expected 7 routing layers and 6 via layers in $tech_lef"
}

# EXTRACTION RULES
# Tables are keyed by metal number, kind and the other layer. Those with a
# layer both over and under the wire are not needed.
set rule_lines [split [read_file $rc_rules] "\n"]
for {set index 0} {$index < [llength $rule_lines]} {incr index} {
  set line [lindex $rule_lines $index]
  if {![regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$} $line -> metal kind layer]} {
    continue
  }
  incr index
  if {![regexp {^DIST count (\d+) width ([\d.]+)} [lindex $rule_lines $index] -> count width]} {
    continue
  }
  set rows {}
  for {set row 1} {$row <= $count} {incr row} {
    lappend rows [lindex $rule_lines [expr {$index + $row}]]
  }
  set table($metal,$kind,$layer) [list $width $rows]
}

proc column_at {rows distance column} {
  set previous [lindex $rows 0]
  if {$distance <= [lindex $previous 0]} {
    return [lindex $previous $column]
  }
  foreach row [lrange $rows 1 end] {
    if {$distance <= [lindex $row 0]} {
      set share [expr {($distance - [lindex $previous 0]) / ([lindex $row 0] - [lindex $previous 0])}]
      return [expr {[lindex $previous $column] + $share * ([lindex $row $column] - [lindex $previous $column])}]
    }
    set previous $row
  }
  return [lindex $previous $column]
}

# A routed wire is taken at its minimum width over a full plane of the layer
# below, nothing above, and with a wire on the next track on each side for
# half its length. Columns are distance, coupling, fringe and resistance, and
# coupling and fringe count for one side.
foreach layer $routing_layers {
  set metal [expr {[lsearch $routing_layers $layer] + 1}]
  lassign $table($metal,OVER,[expr {$metal - 1}]) width rows
  set next_track [expr {$pitch($layer) - $width}]
  set far [lindex $rows end 0]
  set near_side($layer) [expr {[column_at $rows $next_track 1] + [column_at $rows $next_track 2]}]
  set far_side($layer) [column_at $rows $far 2]
  set capacitance($layer) [expr {$near_side($layer) + $far_side($layer)}]
  set resistance($layer) [lindex $table($metal,RESOVER,0) 1 0 3]
  set rule_width($layer) $width
}

# Sign-off scales the rules' capacitance by the spread of the kit's minimum
# and maximum rule sets and keeps their resistance, so the flow does the same.
array set rc_scale {slow 1.12 typ 1.00 fast 0.88}

# WIRES ESTIMATED FROM PLACEMENT
# The estimate measures a net along its taut route, so its values carry the
# router's layer mix, detours, vias and neighbour density, as fitted on the
# routed slice.
array set wire_layer_share {
  signal {Metal2 0.103 Metal3 0.234 Metal4 0.272 Metal5 0.391}
  clock {Metal2 0.394 Metal3 0.474 Metal4 0.109 Metal5 0.023}
}
array set wire_detour {signal 1.08 clock 1.10}         ;# routed um per estimated um
array set wire_neighbours {signal 0.29 clock 0.215}    ;# next track occupied, share of length
array set wire_path_vias {signal 0.0256 clock 0.0397}  ;# vias per um, driver to farthest load

set cut_ohms 0.0
foreach via {Via1 Via2 Via3 Via4} {
  set cut_ohms [expr {$cut_ohms + $via_ohms($via) / 4000.0}]
}
foreach kind {signal clock} {
  set layer_resistance 0.0
  set layer_capacitance 0.0
  foreach {layer share} $wire_layer_share($kind) {
    set occupied $wire_neighbours($kind)
    set layer_resistance [expr {$layer_resistance + $share * $resistance($layer)}]
    set layer_capacitance [expr {$layer_capacitance + 2.0 * $share * \
      ($occupied * $near_side($layer) + (1.0 - $occupied) * $far_side($layer))}]
  }
  set wire_resistance($kind) [expr {$wire_detour($kind) * $layer_resistance + $wire_path_vias($kind) * $cut_ohms}]
  set wire_capacitance($kind) [expr {$wire_detour($kind) * $layer_capacitance}]
}

# MARGINS BY STAGE (ns)
array set margin {
  place,setup 0.35
  place,hold 0.00
  place,sram_hold 0.00
  cts,setup 0.10
  cts,hold 0.05
  cts,sram_hold 0.10
  grt,setup 0.10
  grt,hold 0.05
  grt,sram_hold 0.10
  route,setup 0.03
  route,hold 0.03
  route,sram_hold 0.10
}

# WRITING
file mkdir $out_dir

proc write_file {path text} {
  set channel [open $path.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.part $path
}

proc lines {names} {
  return "[join $names \n]\n"
}

file mkdir $out_dir/liberty
foreach {corner file} $corner_files {
  write_file $out_dir/liberty/$file $timing_liberty($corner)
}
write_file $out_dir/dont_use.txt [lines $dont_use]
write_file $out_dir/synthesis_dont_use.txt [lines $synthesis_dont_use]
write_file $out_dir/hold_cells.txt [lines $hold_cells]
write_file $out_dir/clock_cells.txt [lines $clock_cells]

set text "# PER-LAYER R AND C\n"
append text "# Resistance in kilohm per um, capacitance in pF per um at the typical corner,\n"
append text "# via resistance in kilohm per cut.\n"
append text "array set ::tech_layer_resistance {\n"
foreach layer $routing_layers {
  append text [format "  %-9s %.4e\n" $layer $resistance($layer)]
}
append text "}\narray set ::tech_layer_capacitance {\n"
foreach layer $routing_layers {
  append text [format "  %-9s %.4e\n" $layer $capacitance($layer)]
}
append text "}\narray set ::tech_via_resistance {\n"
foreach via $via_layers {
  append text [format "  %-7s %.4e\n" $via [expr {$via_ohms($via) / 1000.0}]]
}
append text "}\narray set ::tech_rc_scale {slow $rc_scale(slow) typ $rc_scale(typ) fast $rc_scale(fast)}\n"
append text "array set ::tech_wire_resistance {signal [format %.4e $wire_resistance(signal)] clock [format %.4e $wire_resistance(clock)]}\n"
append text "array set ::tech_wire_capacitance {signal [format %.4e $wire_capacitance(signal)] clock [format %.4e $wire_capacitance(clock)]}\n"
append text {
proc apply_tech_rc {scale corner_words} {
  global tech_layer_resistance tech_layer_capacitance tech_via_resistance
  foreach layer [lsort [array names tech_layer_resistance]] {
    set capacitance [expr {$scale * $tech_layer_capacitance($layer)}]
    set_layer_rc {*}$corner_words -layer $layer -resistance $tech_layer_resistance($layer) -capacitance $capacitance
  }
  foreach via [lsort [array names tech_via_resistance]] {
    set_layer_rc {*}$corner_words -via $via -resistance $tech_via_resistance($via)
  }
  foreach kind {signal clock} {
    set capacitance [expr {$scale * $::tech_wire_capacitance($kind)}]
    set_wire_rc {*}$corner_words -$kind -resistance $::tech_wire_resistance($kind) -capacitance $capacitance
  }
}

# APPLY
# Corners come from tech_rc_corners, else from the stock flow's CORNERS.
# Without named corners the slow corner's values stand, because such a
# session times setup.
if {![info exists ::tech_rc_corners] && [info exists ::env(CORNERS)]} {
  set ::tech_rc_corners [string trim $::env(CORNERS)]
}
if {[info exists ::tech_rc_corners] && $::tech_rc_corners ne ""} {
  foreach corner $::tech_rc_corners {
    apply_tech_rc $::tech_rc_scale($corner) [list -corner $corner]
  }
} else {
  apply_tech_rc $::tech_rc_scale(slow) {}
}
}
write_file $out_dir/layer_rc.tcl $text

set text "# CELL LISTS\n"
append text "set ::tech_dont_use {$dont_use}\n"
append text "set ::tech_synthesis_dont_use {$synthesis_dont_use}\n"
append text "set ::tech_hold_cells {$hold_cells}\n"
append text "set ::tech_clock_cells {$clock_cells}\n"
append text "set ::tech_clock_gate_cells {$instantiated_gates}\n"
append text "set ::tech_scan_cells {$scan_cells}\n"
append text "set ::tech_tie_cells {[lsearch -inline $tie_cells *hi] L_HI [lsearch -inline $tie_cells *lo] L_LO}\n"
append text "set ::tech_fill_cells {$fill_cells}\n"
append text "set ::tech_decap_cells {$decap_cells}\n"
append text "set ::tech_antenna_cells {$antenna_cells}\n"
append text "\n# LIBERTY FOR TIMING\n"
append text "# Copies in liberty/ of the kit's files less their pin capacitance ranges.\n"
append text "# The layout stages read them, and rerun when a copy changes.\n"
foreach {corner file} $corner_files {
  append text [format "# %-4s %s, %d range lines removed, sha256 %s\n" $corner $file $timing_ranges($corner) \
    [sha2::sha256 -hex $timing_liberty($corner)]]
}
append text "\n# PARASITICS\n"
append text "set ::tech_layer_rc_file \[file join \[file dirname \[info script\]\] layer_rc.tcl\]\n"
append text "set ::tech_rc_rules $rc_rules\n"
append text "array set ::tech_rc_scale {slow $rc_scale(slow) typ $rc_scale(typ) fast $rc_scale(fast)}\n"
foreach stage {place cts grt route} {
  append text "\n# MARGINS, [string toupper $stage] (ns)\n"
  foreach kind {setup hold sram_hold} {
    append text [format "set ::tech_margin(%s,%s) %.2f\n" $stage $kind $margin($stage,$kind)]
  }
}
write_file $out_dir/settings.tcl $text

# The last two columns are one side's coupling and fringe with the next
# track taken and with no neighbour, from which a wire's capacitance at any
# neighbour share follows (flow/tech/wire_fit.py).
set report "layer      width  pitch  R kohm/um   C pF/um (typ)  side, next track  side, alone\n"
foreach layer $routing_layers {
  append report [format "%-10s %5.2f  %5.2f  %.3e  %.3e      %.3e         %.3e\n" $layer $rule_width($layer) $pitch($layer) \
    $resistance($layer) $capacitance($layer) $near_side($layer) $far_side($layer)]
}
foreach kind {signal clock} {
  append report [format "%-10s estimate from placement  %.3e  %.3e\n" $kind $wire_resistance($kind) $wire_capacitance($kind)]
}
write_file $out_dir/layer_rc.txt $report

puts "make_tech: [llength $dont_use] cells barred, [llength $hold_cells] hold cells, clock cells $clock_cells"
puts -nonewline $report
