# The resets and the partitions, which stay black boxes, come from the
# level's design file through make.
lassign $argv level out_dir
set resets {}
set blackboxes {}
foreach {option value} [lrange $argv 2 end] {
  switch -- $option {
    -reset {lappend resets $value}
    -blackbox {lappend blackboxes $value}
    default {error "unknown option $option"}
  }
}
if {$level eq "" || $out_dir eq "" || ![llength $resets]} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUTPUT_FOLDER -reset PORT... \[-blackbox MODULE\]..."
}
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "$root/build/tech"}]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# The standard cells come first, since the first Liberty sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# TECHNOLOGY SET-UP
source $tech_dir/settings.tcl
flow_source $tech_layer_rc_file
set_dont_use $tech_synthesis_dont_use
set_tie_cells -high [lrange $tech_tie_cells 0 1] -low [lrange $tech_tie_cells 2 3]

# SOURCES
# Packages go first.
set sources [lsort [glob $root/rtl/*_pkg.sv]]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set options {}
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl -top $level {*}$options {*}$sources

# RESETS AND REGISTERS
set_reset_inputs $resets

# Every register of the RTL keeps its name and polarity, so that sign-off's
# register checks and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $root/constraints/$level.func.sdc

# The clock gates are instantiated by the RTL's wrapper and must stay even
# where synthesis can prove their enable constant.
set gates {}
foreach cell $tech_clock_gate_cells {
  lappend gates {*}[get_cells -hierarchical -filter "ref_name == $cell"]
}
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -digits 3 > $out_dir/paths.txt
report_checks -format end -path_count 200 -digits 3 > $out_dir/endpoints.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types -digits 3 > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/synth.v
