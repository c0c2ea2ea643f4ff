# Partition repair round on the routed patch

# Load the flow's routing of the patch with the flow's constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Extract the routed parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_extracted.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup by Vt swaps only
# A Vt swap keeps the cell's footprint and pins, so the routing stays valid.
# Sizing moved cells, and detailed routing of their nets on this database
# ended with 833,431 violations and broken nets (r18); rebuffering stopped
# with RSZ-0074 on the velocity enable's 43-pin net.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The global router must follow the swaps, or swapMaster stops in its
# callback.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(RDCH_ECO_SETUP_MARGIN) -sequence "vt_swap" -skip_last_gasp -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# List the swaps, each of which must keep its footprint
# The swaps are applied to the routed database outside this session
# (scripts/eco_swap_masters.py): with the global router's callback, swapMaster
# removed the wires of 29 nets on the swapped cells (r18).
set swaps [open $::env(RESULTS_DIR)/eco_repair_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "ECO repair: new cell $name"
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before ne $after} {
        regsub {_ASAP7_75t_(L|R|SL)$} $before {} base_before
        regsub {_ASAP7_75t_(L|R|SL)$} $after {} base_after
        if {$base_before ne $base_after} {
            error "ECO repair: $name changed from $before to $after"
        }
        puts $swaps "$after $name"
        incr swapped
    }
}
close $swaps
puts "ECO repair: $swapped cells to swap to another Vt"

# Write the constraints of the filled database
foreach name {6_1_fill 6_final} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$name.sdc
}
