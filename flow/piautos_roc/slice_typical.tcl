source [file join [file dirname [info script]] setup.tcl]

# The slice's own views cover the slow and fast corners, where the layout
# is closed. Sign-off also times clock slew and power at the typical
# corner, so its view is written here from the routed slice, with the
# nominal parasitics and the same constraints as the other views.
set slice_build $root/build/flow/link_slice
set view_dir $build_dir/slice_views
file mkdir $view_dir

define_corners typ
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db $slice_build/11_eco.odb
set clock_tree_built 1
read_sdc $slice_views/$slice_master.abstract.sdc
set_propagated_clock [all_clocks]
read_spef $slice_build/11_eco.spef
write_timing_model -corner typ -library_name ${slice_master}_typ $view_dir/${slice_master}_typ.lib
