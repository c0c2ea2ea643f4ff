# Partition abstract

# Name the source database and the output folder
set database $::env(RDCH_ABSTRACT_DB)
set out $::env(RDCH_ABSTRACT_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

# Write one corner's timing view in a session that loads only that corner.
# With several corners loaded, the fast view takes the slow clock to output.
# The SDC is read without set_driving_cell, because write_timing_model would
# count the clock port's driver into every arc.
if {[info exists ::env(RDCH_ABSTRACT_CORNER)]} {
    set corner $::env(RDCH_ABSTRACT_CORNER)
    set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
    read_db $database
    foreach library $::env($libraries) {
        read_liberty $library
    }
    set source [open $::env(RDCH_ROOT)/constraints/${design}_func.sdc]
    set text [read $source]
    close $source
    set filtered [file join $out ${design}_${corner}_views.sdc]
    set sink [open $filtered w]
    foreach line [split $text "\n"] {
        if {![string match set_driving_cell* $line]} {
            puts $sink $line
        }
    }
    close $sink
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Time a routed partition on its extracted parasitics and built tree
    if {$::env(RDCH_ABSTRACT_SPEF) ne ""} {
        read_spef $::env(RDCH_ABSTRACT_SPEF)
        set ::clock_tree_built 1
        read_sdc $filtered
        set_propagated_clock [all_clocks]
    } else {
        read_sdc $filtered
        estimate_parasitics -placement
    }
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
    puts "Wrote $out/${design}_$corner.lib"
    exit 0
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Drop the routing keep-out over the M6 band, so the band stays open to the top
set band_top [expr {[$die yMin] + [$die dy] / 3}]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Before routing, block M1 to M5 over the whole die and M6 above the band,
# where the partition's own wires will be
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $band_top [$die xMax] [$die yMax]
    puts "Abstract from an unrouted partition: M1 to M5 blocked whole, M6 above y [expr {double($band_top) / [$block getDbUnitsPerMicron]}] um"
}

# Write the LEF with each obstruction as drawn
write_abstract_lef $out/$design.lef
puts "Wrote $out/$design.lef"

# Write each corner's view in its own session
foreach corner {ss tt ff} {
    set ::env(RDCH_ABSTRACT_CORNER) $corner
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
    unset ::env(RDCH_ABSTRACT_CORNER)
}
