# rdch_top die size

# Sum the synthesized cells and the macros, partitions included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Set the core width by the row of four partitions with channels of at most
# 12 um. The partition pitch is a multiple of 0.432 um, so every partition
# lands on the top's M1, M3 and M5 tracks and on the placement sites.
set partition [[ord::get_db] findMaster rdch_group]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set grid 0.432
set pitch [expr {floor(($partition_width + 12.0) / $grid) * $grid}]
set core_width [expr {3 * $pitch + $partition_width}]

# Set the core height of the outline fixed at RTL freeze, 556 rows, which
# held 54% of cells, SRAMs and partitions then. The die no longer follows the
# synthesized area, so a small netlist change keeps the floorplan.
set row_height 0.27
set rows 556
set core_height [expr {$rows * $row_height}]

# Add margins on the track grid
# The right margin is 2 nm narrower, so the die is 586.87 um wide as frozen.
set margin_x [expr {3 * $grid}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {floor(($core_width + 2 * $margin_x) * 100.0 + 1e-6) / 100.0}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Stop on a netlist that no longer fits the outline at the planned density
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 0.60} {
    error [format "cells and macros fill %.1f%% of the fixed core" [expr {100.0 * $utilization}]]
}

# Keep the synthesized cell area and the partition pitch for the later steps
odb::dbDoubleProperty_create $block rdch_synth_area_um2 $cell_area
odb::dbDoubleProperty_create $block rdch_partition_pitch_um $pitch
puts [format "Die size: %.3f x %.3f um, core %.3f x %.3f um, channels %.3f um, cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {$pitch - $partition_width}] $cell_area $macro_area \
    [expr {100.0 * $utilization}]]
