source [file join [file dirname [info script]] ../$::env(FLOW_LEVEL)/setup.tcl]

# A partition's own views cover the slow and fast corners, where the layout
# is closed. Sign-off of the level above also times clock slew and power at
# the typical corner, so that view is written here from the routed
# partition, with the nominal parasitics and the same constraints as the
# other views.
set view_file $::env(TYPICAL_VIEW)
file mkdir [file dirname $view_file]

define_corners typ
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db [stage_file 11_eco]
set clock_tree_built 1
read_sdc $build_dir/views/$level.abstract.sdc
set_propagated_clock [all_clocks]
read_spef [stage_file 11_eco spef]
write_timing_model -corner typ -library_name ${level}_typ $view_file
