# rdch_group power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 out of the south third of the die, which the top uses for its own
# buses over the partition. The obstruction stops signal routing there, and
# the M6 straps start above it, so M5 alone feeds the south third.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_top [expr {[$die yMin] + [$die dy] / 3}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] [$die yMin] [$die xMax] $band_top
set core [$block getCoreArea]
set m6_offset [expr {double($band_top - [$core yMin]) / $dbu + 0.5}]

# Rails on M1 and M2, straps on M5 over the whole core and on M6 above the band
# The south third is fed only along the M5 straps. At 0.12 um every 5.4 um
# they dropped 29 mV there, so they are 0.504 um wide (a width the layer
# allows) and twice as dense.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
# Keep the rail-to-strap via stacks two cuts wide, or their M3 and M4 pads
# span the whole 0.504 um strap and close about 14 M3 tracks under each one.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
