#!/usr/bin/env tclsh

set top ""
set harness ""
set clocks {}
set resets {}
set holds {}
set boxes {}
set budget 1800
set unset fixed
set race free
set threads 4
set words {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  set value [lindex $argv [expr {$index + 1}]]
  switch -- $word {
    --top {set top $value; incr index}
    --harness {set harness [file normalize $value]; incr index}
    --clock {lappend clocks $value; incr index}
    --reset {lappend resets $value; incr index}
    --hold {lappend holds $value; incr index}
    --box {lappend boxes $value; incr index}
    --budget {set budget $value; incr index}
    --unset {set unset $value; incr index}
    --race {set race $value; incr index}
    --threads {set threads $value; incr index}
    default {lappend words $word}
  }
}
lassign $words patch work
if {$patch eq "" || $work eq "" || $top eq "" || $clocks eq {} || $resets eq {}
    || ![string is integer -strict $budget] || ![string is integer -strict $threads]
    || $unset ni {fixed coupled} || $race ni {free hold}} {
  puts stderr "usage: tclsh tools/mutant_proof.tcl PATCH WORK_FOLDER --top MODULE --clock NAME... --reset NAME...\
    \[--harness FILE\] \[--hold INPUT\]... \[--box MODULE\]... \[--unset fixed|coupled\] \[--race free|hold\]\
    \[--threads N\] \[--budget SECONDS\]"
  exit 5
}
foreach file [list $patch $harness] {
  if {$file ne "" && ![file exists $file]} {
    puts stderr "mutant_proof: $file is missing"
    exit 5
  }
}
set patch [file normalize $patch]
set name [file rootname [file tail $patch]]
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# FOLDERS
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
file mkdir $work
set work [exec readlink -f $work]
file delete -force $work/in $work/mutant $work/report.json $work/eqcheck.log $work/eqcheck.out $work/difference.vcd
file mkdir $work/in $work/mutant

# MUTANT SOURCES
file copy $root/rtl $work/mutant/rtl
if {[catch {exec patch -s -p1 -d $work/mutant < $patch} message]} {
  puts stderr "mutant_proof: $name does not apply: $message"
  exit 5
}

proc sources {folder harness} {
  set files [list $folder/roc_pkg.sv]
  foreach file [lsort [glob $folder/*.sv]] {
    if {$file ni $files} {
      lappend files $file
    }
  }
  if {$harness ne ""} {
    lappend files $harness
  }
  return $files
}

# REFERENCES
# Both designs are elaborated alike. The original stays in word cells, and
# the mutant is lowered to gate cells because the checker reads its second
# design as a netlist.
set common [list gatesyn ref --top $top]
foreach library $libraries {
  lappend common --lib $library
}
foreach box $boxes {
  lappend common --blackbox $box
}
exec {*}$common -o $work/in/original.v --findings $work/original_findings.txt {*}[sources $root/rtl $harness] \
  >@stdout 2>@stderr
exec {*}$common -o $work/mutant/reference.v --json $work/mutant/reference.json \
  {*}[sources $work/mutant/rtl $harness] >@stdout 2>@stderr

# Undriven values of the mutant are tied low. The job keeps golden_x free, so
# an x of the original that reached a port would still fail the proof.
set script "read_json $work/mutant/reference.json; hierarchy -top $top; techmap; setundef -zero; opt_clean; "
append script "write_verilog -noattr -noexpr $work/in/mutant.v"
exec yosys -q -p $script >@stdout 2>@stderr

# JOB
# The resets are free after the first two ticks, so the proof covers a reset
# pulse of any length at any time.
proc yaml_list {items} {
  return "\['[join $items "', '"]'\]"
}
proc yaml_map {items value} {
  set pairs {}
  foreach item $items {
    lappend pairs "$item: $value"
  }
  return "{[join $pairs {, }]}"
}
set job "input_paths:\n"
append job "  - \['in/original.v', 'in/original.v.boxes'\]\n"
append job "  - \['in/mutant.v', 'in/original.v.boxes'\]\n"
append job "verilog_design1_top: '$top'\n"
append job "verilog_design2_top: '$top'\n"
append job "liberty_files: [yaml_list $libraries]\n"
append job "mode: reset\n"
append job "golden_x: free\n"
append job "coarse_cells: true\n"
append job "fine_cells: both\n"
append job "clock: [yaml_list $clocks]\n"
append job "reset: [yaml_map $resets 0]\n"
append job "reset_cycles: 2\n"
append job "unset_registers: $unset\n"
append job "race: $race\n"
if {$holds ne {}} {
  append job "constants: [yaml_map $holds 0]\n"
}
# With two clocks the glitch guard has no single reference, so it is off.
if {[llength $clocks] > 1} {
  append job "control_rule: off\n"
}
append job "threads: $threads\n"
append job "budget_wall_s: $budget\n"
append job "report_json: 'report.json'\n"
append job "log_file: 'eqcheck.log'\n"
append job "trace_vcd: 'difference.vcd'\n"
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

# RUN
cd $work
set started [clock milliseconds]
set status [catch {exec eqcheck --config job.yaml > $work/eqcheck.out 2>@1} message options]
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
set verdict "no verdict line"
set channel [open $work/eqcheck.out]
foreach line [split [read $channel] "\n"] {
  regexp {Verdict: (.*)$} $line -> verdict
}
close $channel
if {$status == 0 && [string match "EQUIVALENT (exit 0)*" $verdict]} {
  puts "PASS mutant_proof $name at $top: $verdict ($seconds s)"
  exit 0
}
puts "FAIL mutant_proof $name at $top: $verdict ($seconds s)"
if {$status == 0} {
  exit 5
}
set code [lindex [dict get $options -errorcode] end]
exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 5}]
