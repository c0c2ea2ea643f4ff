# Bad database: core cut to its south third

# Shrink the core area to its south third and remove the rows above it, while
# every cell stays
read_db $::env(RDCH_BAD_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set limit [expr {[$core yMin] + [$core dy] / 3}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $limit} {
        odb::dbRow_destroy $row
        incr removed
    }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $limit]
write_db $::env(RDCH_BAD_DB)
puts "Removed $removed rows, core now [[$block getCoreArea] dx] by [[$block getCoreArea] dy] in $::env(RDCH_BAD_DB)"
