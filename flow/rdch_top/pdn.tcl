# rdch_top power grid

# Connect the supplies of cells, SRAMs and partitions
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 for the top's own cells, under an M8
# and M9 mesh, whose M9 straps carry the supply pins. The top has no M6
# straps, so the partitions' reserved M6 band stays free for the velocity and
# deskew buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
# M8 to M9 vias at the default cut pitch break the GDS spacing rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins through M7 straps up to M8
# M6 to M7 vias at the default cut pitch break the V6 spacing rule
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rdch_group -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Join the SRAMs' M4 rails to the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {sram_128x64_2clk fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
