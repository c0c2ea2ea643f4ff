# rdch_top power grid

# Connect the supplies of cells, SRAMs and partitions
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partition row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdch_group"} {
        lappend partitions $inst
    }
}
set first [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] 0]
set partition_x [expr {double([[$first getBBox] xMin] - [$core xMin]) / $dbu}]
set partition_y [expr {double([[$first getBBox] yMin] - [$core yMin]) / $dbu}]
set partition_width [expr {double([[$first getBBox] getDX]) / $dbu}]
set partition_pitch [[odb::dbDoubleProperty_find $block rdch_partition_pitch_um] getValue]

# Keep the top's M6 and M7 straps off the partitions
# The partitions' open M6 band carries the top's buses, and their M7 straps
# come from a grid of their own. The obstructions only steer pdngen and are
# removed after it.
set ::rdch_pdn_obstructions {}
foreach partition $partitions {
    set box [$partition getBBox]
    foreach layer {M6} {
        lappend ::rdch_pdn_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Place the M8 and M9 straps over the partitions' supply pins
# Sign-off feeds a partition's current into its pins at their centre, so the
# drop at the top is set by the path from the M9 straps to that column. An
# M9 pair straddles each partition's centre (the pitch divides the partition
# pitch), and each M8 pair lies either side of one pair of the partition's M6
# pins, whose centres are 66.752 um above its edge and 5.4 um apart. Straps
# wider than 1 um need 1 um of space on M8 and M9.
set m9_pitch [expr {$partition_pitch / 9.0}]
set m9_offset [expr {fmod($partition_x + $partition_width / 2 - 1.3, $m9_pitch)}]
set m8_offset [expr {fmod($partition_y + 66.752 - 1.05, 5.4)}]
puts [format "Grid offsets: M8 %.3f um, M9 %.3f um every %.3f um" $m8_offset $m9_offset $m9_pitch]

# Rails on M1 and M2, straps on M5 to M9
# The stock M5 and M6 straps feed the top's own cells. M6 to M7 and M8 to M9
# vias at the default cut pitch break the deck's spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.1 -spacing 1.0 -pitch 5.4 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins through M7 straps up to M8
# A VSS and VDD pair straddles the partition's centre, 0.112 um apart.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rdch_group -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.112 -pitch 10.8 \
    -offset [expr {fmod($partition_width / 2 - 0.328, 10.8)}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Join the SRAMs' M4 rails to the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {sram_128x64_2clk fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
