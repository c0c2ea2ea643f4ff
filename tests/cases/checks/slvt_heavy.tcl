# Bad database: two cells in five swapped to SLVT

# Swap LVT and RVT cells to their SLVT twins until 40% of the cells are SLVT
read_db $::env(RDCH_BAD_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [[$inst getMaster] isBlock]} continue
    if {[string match *_SL $name]} {
        incr slvt
    } else {
        lappend cells $inst
    }
}
set total [expr {$slvt + [llength $cells]}]
set swapped 0
foreach inst $cells {
    if {$slvt >= 0.4 * $total} break
    regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
write_db $::env(RDCH_BAD_DB)
puts "Swapped $swapped cells to SLVT, $slvt of $total now SLVT, in $::env(RDCH_BAD_DB)"
