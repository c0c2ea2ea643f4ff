# Partition repair round on the routed patch

# Load the routed patch with the flow's constraints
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

# Repair setup, then hold, on the extracted parasitics
# Setup repair sizes cells up, swaps pins and swaps Vt: released buffers stay,
# so that no start cell goes, and rebuffering stopped with RSZ-0074 on the
# velocity enable's net (r18, and again in r20). The
# global router must follow the repair: without its incremental mode,
# swapMaster crashed in its callback (signal 11 in addDirtyNet, r20). In that
# mode a swap removes the wires of the swapped cell's nets (29 nets in r18),
# so every cell whose master changed has its nets routed again.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(RDCH_ECO_SETUP_MARGIN) -sequence "sizeup,swap,vt_swap" -verbose
repair_timing -hold -hold_margin $::env(RDCH_ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -end_incremental

# New cells and cells whose master changed are legalized and their nets
# routed again; a swap to another Vt keeps its place
set changed {}
set added {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed $inst
        lappend added $inst
        continue
    }
    lassign [dict get $masters $name] before width
    if {$before eq [[$inst getMaster] getName]} continue
    regsub {_ASAP7_75t_(L|R|SL)$} $before {} base_before
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base_after
    if {$base_before eq $base_after && $width == [[$inst getMaster] getWidth]} {
        incr swapped
    }
    lappend changed $inst
}
puts "ECO repair: [llength $added] new cells, [expr {[llength $changed] - [llength $added] - $swapped}] resized, $swapped swapped to another Vt"
if {[llength $changed]} {
    source $::env(RDCH_ROOT)/flow/eco_route.tcl
    eco_legalize $block $changed $added
    eco_route $block $changed {} $::env(RDCH_ECO_BLOCKAGES) $::env(RDCH_ECO_ROUTE_ITERATIONS) \
        $::env(REPORTS_DIR)/eco_repair_drc.rpt
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database as the filled database of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$name.sdc
}
