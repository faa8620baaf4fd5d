set level link_slice
source [file join [file dirname [info script]] ../common/session.tcl]

set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$root/build/synth/$level/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/$level.func.sdc"}]

# OUTLINE
# Derived from the synthesized area by make outline, as the Floorplan note
# sets out under Outline.
set die_width 976.80
set die_height 846.72
set core_inset_x 4.80
set core_inset_y 3.78
set band_height(B) 60.48
set band_height(C) 41.58
set halo_pin 20.0
# The two SRAMs of a pair stand 2.52 um apart (six horizontal tracks).
# Abutted, the Metal2 and NWell shapes along their edges came 0.06 um apart,
# against the kit's 0.21 um (M2.b) and 0.62 um (NW.b); 0.84 um apart, their
# NWells broke the 1.8 um of PWell that NW.b1 asks between NWells of
# different nets (run R23).
set sram_pair_gap 2.52
set halo_side 10.0
set starting_utilization 0.50

# WIRE ESTIMATE
# The layers' own resistance and the slice's capacitance per um, which read
# the slice's straight nets along the SRAM halos and on Metal5 far better
# than the technology set-up's values (runs R21 and R22).
array set level_wire {resistance 4.72e-04 capacitance 1.47e-04}

# With these values the clock tree stage reads setup 0.02 to 0.06 ns below
# the routed layout, so its setup margin is the 0.05 ns by which two layouts
# of one netlist differ (Technology set-up, Margins by stage).
array set level_margin {cts,setup 0.05}

# LAYERS
set signal_layers Metal2-Metal5
set pin_layer Metal4
set supply_layer TopMetal1

# SCAN
set scan_clocks {core_clk 3}
set scan_blocks {}
set synchronizer_first_stages {}

# PLACEMENT
# Band A holds the broadcast registers, their input buffers, queue 0's write
# side and most of the four crossbars, about 73% of its rows. At a density
# of 0.60 the crossbars for the bits over the side channels spilled into the
# channel mouths beside queue 0, and their inputs then crossed the mouths
# (run R32).
set placement_density 0.70
