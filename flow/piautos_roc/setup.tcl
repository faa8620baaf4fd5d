set level piautos_roc
source [file join [file dirname [info script]] ../common/session.tcl]

set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$root/build/synth/$level/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/$level.func.sdc"}]

# SLICE VIEWS
set slice_master link_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$root/build/flow/link_slice/abstract"}]
lappend lef_files $slice_views/$slice_master.lef
foreach corner $corners {
  lappend lib_files($corner) $slice_views/${slice_master}_$corner.lib
}

# OUTLINE
# Derived by make outline, as the Floorplan note sets out under Outline. The
# strip takes what is left above the slices.
set die_width 4104.96
set die_height 1368.36
set core_inset_x 4.80
set core_inset_y 3.78
set margin_west 38.88
set margin_south 37.22
set channel_width 39.84
set slice_halo_y 10.0

# LAYERS
set signal_layers Metal2-TopMetal2
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# BACKBONE
set backbone_west_stage {u_backbone.west_stage_q*}
set backbone_east_stage {u_backbone.east_stage_q*}
set backbone_driver sg13g2_buf_8

# SCAN
set scan_clocks {core_clk 3 apb_clk 1}
set scan_blocks [list $slice_master]
set synchronizer_first_stages {*sync.meta*}

# PLACEMENT
set placement_density 0.60

# The hops from stage one to stage two run on TopMetal2 over the slices, the
# only layer that the top may use there. They are the nets of the buffers
# that stand beside the stage-one registers.
proc route_backbone_on_top_metal {} {
  set hops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match backbone_drive* [$inst getName]]} {
      lappend hops [[[$inst findITerm X] getNet] getName]
    }
  }
  set_net_routing -layers TopMetal2 [get_nets $hops]
  puts "backbone: [llength $hops] hops on TopMetal2"
}
