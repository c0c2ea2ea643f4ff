# Hand-off views of one level

read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
if {$design ne $::env(HANDOFF_DESIGN)} {
    error "$::env(HANDOFF_DB) holds $design, not $::env(HANDOFF_DESIGN)"
}

# Time one corner with a mode's constraints
# Only this corner's libraries are loaded, because with several corners in one
# session every view takes the slow clock-to-output.
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    foreach library $::env(HANDOFF_LIBERTY) {
        read_liberty $library
    }
    source $::env(HANDOFF_RC)

    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)

    # Write the constraints as read, with every port delay resolved to its reference pin
    if {[info exists ::env(HANDOFF_RESOLVED_SDC)]} {
        write_sdc -no_timestamp $::env(HANDOFF_RESOLVED_SDC)
        puts "Wrote $::env(HANDOFF_RESOLVED_SDC)"
        exit 0
    }

    # Write the timing view
    # The SDC comes without set_driving_cell, which write_timing_model would
    # count into every arc.
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    write_timing_model -library_name ${design}_$corner $::env(HANDOFF_LIB)
    puts "Wrote $::env(HANDOFF_LIB)"
    exit 0
}

# Write the abstract with every shape as drawn
if {$::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef $::env(HANDOFF_LEF)
    puts "Wrote $::env(HANDOFF_LEF)"
}

# Write the LVS netlist with supplies and physical cells
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
puts "Wrote $::env(HANDOFF_LVS_NETLIST)"
