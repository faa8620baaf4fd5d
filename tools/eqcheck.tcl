#!/usr/bin/env tclsh

set scan 0
set lefs {}
set words {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "--scan"} {
    set scan 1
  } elseif {$word eq "--rtl"} {
    set rtl_dir [file normalize [lindex $argv [incr index]]]
  } elseif {$word eq "--lef"} {
    lappend lefs [file normalize [lindex $argv [incr index]]]
  } else {
    lappend words $word
  }
}
lassign $words level netlist work stages
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists rtl_dir]} {
  set rtl_dir $root/rtl
}
if {![file exists $root/designs/$level.json] || $netlist eq "" || $work eq ""} {
  puts stderr "usage: tclsh tools/eqcheck.tcl LEVEL NETLIST|DEF WORK_FOLDER \[STAGES_FOLDER\] \[--scan\] \[--lef FILE\]... \[--rtl FOLDER\]"
  exit 5
}
if {![file exists $netlist]} {
  puts stderr "eqcheck: $netlist is missing"
  exit 5
}
set netlist [file normalize $netlist]

# DESIGN FILE
# Clocks, resets and the partitions, which are compared at their pins.
package require json
set channel [open $root/designs/$level.json]
set design [json::json2dict [read $channel]]
close $channel
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
set resets [list [dict get $design reset]]
if {[dict exists $design more_resets] && [dict get $design more_resets] ne "null"} {
  lappend resets {*}[dict get $design more_resets]
}
set partitions {}
if {[dict exists $design partitions] && [dict get $design partitions] ne "null"} {
  set partitions [dict get $design partitions]
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# FOLDERS
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
file mkdir $work
set work [exec readlink -f $work]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in

# REFERENCE
set sources [lsort [glob $rtl_dir/*_pkg.sv]]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set command [list gatesyn ref --top $level -o $work/in/reference.v --findings $work/in/findings.txt]
foreach library $libraries {
  lappend command --lib $library
}
foreach partition $partitions {
  lappend command --blackbox $partition
}
# Stitched chains drive scan_out, which the RTL ties low, so the port is
# compared in neither design.
if {$scan} {
  lappend command --remove-port scan_out
}
exec {*}$command {*}$sources >@stdout 2>@stderr

# Where the RTL leaves a value open, any value of the netlist passes there.
set golden_x free
set channel [open $work/in/findings.txt]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

# NETLIST
# A placed design comes as DEF, which OpenROAD turns into Verilog.
if {[file extension $netlist] eq ".def"} {
  set script "foreach lef {[concat [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] $lefs]} { read_lef \$lef }\n"
  append script "read_def $netlist\nwrite_verilog $work/placed.v\n"
  set channel [open $work/placed.tcl w]
  puts -nonewline $channel $script
  close $channel
  exec openroad -no_init -exit $work/placed.tcl > $work/placed.log 2>@1
  set netlist $work/placed.v
}
set channel [open $netlist]
set text [read $channel]
close $channel
if {$scan} {
  regsub {(\n\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text
  regsub {,\s*scan_out(\s*[,)])} $text {\1} text
}
set channel [open $work/in/netlist.v w]
puts -nonewline $channel $text
close $channel

set hints {}
if {$stages ne ""} {
  file copy $stages $work/in/stages
  set hints "hints: \['in/stages'\]\n"
}

# JOB
set reset_values [lmap reset $resets {
  format "%s: %d" [dict get $reset port] [expr {[dict get $reset active] eq "high"}]
}]
set job "input_paths:\n"
append job "  - \['in/reference.v', 'in/reference.v.boxes'\]\n"
append job "  - \['in/netlist.v', 'in/reference.v.boxes'\]\n"
append job "verilog_design1_top: '$level'\n"
append job "verilog_design2_top: '$level'\n"
append job "liberty_files: \['[join $libraries "', '"]'\]\n"
append job "mode: replace\n"
append job "golden_x: $golden_x\n"
append job "coarse_cells: true\n"
append job "clock: \['[join $clocks "', '"]'\]\n"
append job "reset: {[join $reset_values {, }]}\n"
append job "reset_cycles: 2\n"
append job "constants: {scan_en: 0}\n"
# With more than one clock the glitch guard has no single reference, so it
# is off and crossings are left to sign-off.
if {[llength $clocks] > 1} {
  append job "control_rule: off\n"
}
append job $hints
append job "threads: 4\n"
append job "budget_wall_s: 1800\n"
append job "report_json: 'report.json'\n"
append job "log_file: 'eqcheck.log'\n"
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

# RUN
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status == 0} {
  exit 0
}
set code [lindex [dict get $options -errorcode] end]
puts stderr "eqcheck: $level not proved equal ($message); see $work/eqcheck.log"
exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 5}]
