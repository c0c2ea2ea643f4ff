# ECO on the routed database

# Load the filled database with the flow's constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Read the constraints again with the tree built, and the extracted parasitics
set ::clock_tree_built 1
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty RDCH_ECO_HOLD_TCL]} {
    source $::env(RDCH_ECO_HOLD_TCL)
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RDCH_ECO_SPEF)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each instance's master, so that new and resized cells can be found
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup and hold, on the routed parasitics
remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(RDCH_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(RDCH_ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize only new and resized cells
# Every other cell is locked, so its wiring stays valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net on a changed cell
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "ECO: wires of $rerouted nets removed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the ECO's database as the filled database of its own variant
file mkdir $::env(RDCH_ECO_RESULTS)
write_db $::env(RDCH_ECO_RESULTS)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
    write_sdc -no_timestamp $::env(RDCH_ECO_RESULTS)/$name.sdc
}
