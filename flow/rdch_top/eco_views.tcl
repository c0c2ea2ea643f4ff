# Top database on the partition's new views

# Read the released top's routed database
read_db $::env(RDCH_ECO_TOP_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set design $::env(RDCH_ECO_PARTITION)

# Read the new partition LEF as a library of its own
# odb freezes a master once it is read, so the released partition master
# cannot take the new obstructions. The LEF is copied under another file name,
# which names the new library, and every partition instance takes the new
# master. Its pins are release 1.0's, so each instance keeps its connections
# and the top's wires stay as they are.
set copy $::env(RESULTS_DIR)/${design}_eco.lef
file copy -force $::env(RDCH_GROUP_VIEWS)/$design.lef $copy
read_lef -library $copy
set library [$db findLib ${design}_eco]
if {$library eq "NULL"} {
    error "ECO views: no library ${design}_eco from $copy"
}
set new [$library findMaster $design]
set old {}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $design || $master eq $new} continue
    if {![$inst swapMaster $new]} {
        error "ECO views: [$inst getName] does not take the new $design master"
    }
    dict set old $master 1
    incr swapped
}
if {$swapped == 0 || [dict size $old] != 1} {
    error "ECO views: $swapped instances of $design swapped from [dict size $old] masters"
}

# Remove the released master and its library, so that a lookup by name,
# as in a DEF read, finds the new master
set master [lindex [dict keys $old] 0]
set released [$master getLib]
odb::dbMaster_destroy $master
if {[llength [$released getMasters]] == 0} {
    odb::dbLib_destroy $released
}
if {[[$db findMaster $design] getLib] ne $library} {
    error "ECO views: $design is still found in another library"
}
puts "ECO views: $swapped instances of $design on the new master, [llength [$new getObstructions]] obstructions"
puts "ECO views: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Write it as the ECO stage's start
write_db $::env(RESULTS_DIR)/6_0_patched.odb
