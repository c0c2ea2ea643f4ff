# rdch_group die size

# Sum the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Place the partition in the outline fixed at RTL freeze, a 2:1 core of 250
# rows with two rows above and below and twice that at the sides. The die no
# longer follows the synthesized area, so a small netlist change keeps the
# floorplan.
set row_height 0.27
set rows 250
set core_height [expr {$rows * $row_height}]
set core_width [expr {2 * $core_height}]
set margin_y [expr {2 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Stop on a netlist that no longer fits the outline at the planned density
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$utilization > 0.60} {
    error [format "synthesized area %.1f um2 fills %.1f%% of the fixed core" $cell_area [expr {100.0 * $utilization}]]
}

# Keep the synthesized area with the design for the floorplan check
odb::dbDoubleProperty_create $block rdch_synth_area_um2 $cell_area
puts [format "Die size: %.3f x %.3f um, core %.3f x %.3f um, synthesized cell area %.1f um2, starting utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $cell_area [expr {100.0 * $utilization}]]
