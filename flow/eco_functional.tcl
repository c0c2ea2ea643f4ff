# Functional ECO: place, repair and route the patch

# Load the patched database with the flow's constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_0_patched.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]
# Parasitics of the released partition
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RDCH_ECO_SPEF)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Read the patch: its new cells and the nets whose pins changed
set patch_cells [dict create]
set patch_nets [dict create]
set source [open $::env(RDCH_ECO_PATCH)]
foreach line [split [read $source] "\n"] {
    set space [string first " " $line]
    set kind [string range $line 0 [expr {$space - 1}]]
    set name [string range $line [expr {$space + 1}] end]
    if {$kind eq "added"} {
        dict set patch_cells $name 1
    } elseif {$kind eq "touched"} {
        dict set patch_nets $name 1
    }
}
close $source
puts "ECO: [dict size $patch_cells] patch cells, [dict size $patch_nets] patch nets"

# Note each cell's master, so that repair's new and resized cells can be found
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the released parasitics
# The patch's own nets have no parasitics yet, so their wires count as zero
# until the routed result is extracted. Hold is repaired to a margin of 10 ps
# only, so that the released paths with 10 to 20 ps of hold slack keep their
# cells.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(RDCH_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(RDCH_ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize the patch cells and repair's new and resized cells
set changed {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $patch_cells $name] || ![dict exists $masters $name]} {
        lappend changed $inst
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "ECO: [llength $changed] new or resized cells, [llength $added] of them new"
source $::env(RDCH_ROOT)/flow/eco_route.tcl
eco_legalize $block $changed $added

# Route the patch's nets, the nets of the new and resized cells (the clock
# leaf nets of the new flops among them) and their neighbours
eco_route $block $changed [dict keys $patch_nets] $::env(RDCH_ECO_BLOCKAGES) $::env(RDCH_ECO_ROUTE_ITERATIONS) \
    $::env(REPORTS_DIR)/eco_functional_drc.rpt

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the ECO's database as the routed database of its own variant
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
