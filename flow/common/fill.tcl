source [file join [file dirname [info script]] ../$::env(FLOW_LEVEL)/setup.tcl]

# ROUTED STAGE
# A metal-only ECO of the level names its own last stage in FILL_FROM.
set from_stage [expr {[info exists ::env(FILL_FROM)] ? $::env(FILL_FROM) : "11_eco"}]
read_libraries
read_db [stage_file $from_stage]
read_technology
apply_stage_settings

# TIMING WITHOUT THE FILL
# As in the ECO, the constraints are read behind the extracted wires.
set clock_tree_built 1
write_def [stage_file 12_unfilled def]
extract_corners 12_unfilled
read_sdc $sdc_file
report_stage_timing 12_unfilled extracted

# READ THE FILL
# Boxes in database units, one a line, as the fill script wrote them from
# the level's GDS.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $::env(FILL_BOXES)]
gets $channel header
if {$header ne "units [$block getDbUnitsPerMicron]"} {
  error "fill boxes in '$header', the database in [$block getDbUnitsPerMicron] units a micron"
}
set boxes {}
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5 || [$tech findLayer [lindex $line 0]] eq "NULL"} {
    error "unreadable fill box: $line"
  }
  lappend boxes $line
}
close $channel
if {![llength $boxes]} {
  error "no fill in $::env(FILL_BOXES)"
}

# FILL IN THE DATABASE
# The DEF carries the fill for sign-off, which holds the GDS to it.
foreach box $boxes {
  lassign $box layer_name x1 y1 x2 y2
  odb::dbFill_create $block 0 0 [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}
save_stage 12_fill
puts "12_fill: [llength $boxes] fill shapes"

# TIMING WITH THE FILL
# The extraction, like sign-off's, reads no fill, so the stage's own reading
# equals the unfilled one. The same fill is therefore also drawn as wires of
# the ground net in a scratch DEF: grounded fill adds more capacitance than
# floating fill does, and the slack read with it is a lower bound. The saved
# stage keeps the fill as fill.
extract_corners 12_fill
report_stage_timing 12_fill extracted

set ground [lindex [lmap net [$block getNets] { expr {[$net getSigType] eq "GROUND" ? $net : [continue]} }] 0]
set swire [odb::dbSWire_create $ground ROUTED]
foreach box $boxes {
  lassign $box layer_name x1 y1 x2 y2
  odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
}
write_def [stage_file 12_fill_grounded def]
extract_corners 12_fill_grounded
report_stage_timing 12_fill_grounded extracted
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -endpoint_path_count 1 \
  > $report_dir/12_fill_grounded_endpoints.rpt
