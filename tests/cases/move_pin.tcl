# Bad floorplan: a sample pin on the south edge

# Move adc_data[0] from the north edge to the south edge and save a copy
read_db $::env(RDCH_BAD_SOURCE)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {adc_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - $x}]
$pin setPlacementStatus NONE
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus FIRM
write_db $::env(RDCH_BAD_DB)
puts "Moved adc_data\[0\] to the south edge in $::env(RDCH_BAD_DB)"
