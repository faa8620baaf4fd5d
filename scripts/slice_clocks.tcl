set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] ../flow/$level/setup.tcl]

set mode $::env(SLICE_CLOCKS_MODE)
set stage $::env(SLICE_CLOCKS_STAGE)
set report_dir $::env(SLICE_CLOCKS_REPORTS)
set sdc_file $root/constraints/$level.$mode.sdc
foreach file [list [stage_file $stage] $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL slice_clocks $level $stage $mode: $file is missing"
    exit 1
  }
}

# The constraints are read behind the parasitics, since the port budgets
# count from the register nearest the mean arrival when they are read.
read_libraries
read_db [stage_file $stage]
read_technology
if {[file exists [stage_file ${stage}_slow spef]]} {
  foreach corner $corners {
    read_spef -corner $corner [stage_file ${stage}_$corner spef]
  }
} else {
  estimate_parasitics -placement
}
set clock_tree_built 1
read_sdc $sdc_file
file mkdir $report_dir
report_slice_clock_arrivals $stage $mode
