# Bad database: hold buffers over a tenth of the cell area

# Add unconnected BUFx2 cells named as repair_timing names its hold buffers
read_db $::env(RDCH_BAD_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil(0.12 * $cell_area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
write_db $::env(RDCH_BAD_DB)
puts "Added $count hold buffers to $cell_area um2 of cells in $::env(RDCH_BAD_DB)"
