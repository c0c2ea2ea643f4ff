# Instance list of a database

# database and output are set by the calling check.
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write every instance with its master, LEF class and area
set handle [open $output w]
puts $handle "instance,master,class,area_um2"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    puts $handle "[$inst getName],[$master getName],[$master getType],[format %.6f $area]"
}
close $handle

set core [$block getCoreArea]
set die [$block getDieArea]
puts "FIGURE top [$block getName]"
puts "FIGURE instances [llength [$block getInsts]]"
puts "FIGURE core_area_um2 [format %.4f [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]]"
puts "FIGURE die_area_um2 [format %.4f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]"
puts "PROGRESS done"
