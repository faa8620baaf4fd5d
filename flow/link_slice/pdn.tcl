source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan

# SUPPLY NETS
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes run the full height and are the slice's supply pins.
# The top lays its TopMetal2 straps across them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -spacing 26.0 \
  -extend_to_boundary
# At most four cut columns join a rail to a stripe. The full 4 um via stack
# closed about ten Metal2 and Metal4 tracks under every stripe at every rail,
# which the side channels need for the crossbar outputs, and with four
# columns the static drop is still under 0.2% (run R32).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM GRID
# The SRAM supply pins stand upright on Metal4. Metal5 straps cross them and
# climb to the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells $sram_master -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ROUTING KEEP-OUTS
# Metal5 over an SRAM carries the straps above and no signal. Only Metal5
# crosses an SRAM, and so few wires do that a signal there runs alone and
# extracts about a third below what the estimate before routing prices. Kept
# off, such a net goes round the pair, as the estimate already leads it. The
# keep-outs come after the grid, which would otherwise leave the straps out.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

save_stage 3_pdn
