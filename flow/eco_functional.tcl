# Functional ECO: place, repair and route the patch

# Load the patched database with the flow's constraints
# A repair round (RDCH_ECO_INPUT=5_route) loads the routed result instead.
source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[env_var_exists_and_non_empty RDCH_ECO_INPUT] ? $::env(RDCH_ECO_INPUT) : "6_0_patched"}]
load_design $input.odb $input.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty RDCH_ECO_HOLD_TCL]} {
    source $::env(RDCH_ECO_HOLD_TCL)
}
# Parasitics: a SPEF, or extracted here from the routed database
if {$::env(RDCH_ECO_SPEF) eq "extract"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${input}_extracted.spef
    write_spef $spef
} else {
    set spef $::env(RDCH_ECO_SPEF)
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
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
# cells. The top skips the slew and capacitance repair, so that only a timing
# miss from the new partition views can change it.
remove_fillers
global_route -start_incremental
if {![env_var_exists_and_non_empty RDCH_ECO_SKIP_DESIGN_REPAIR]} {
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin $::env(RDCH_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(RDCH_ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize the patch cells and repair's new and resized cells
# Every other cell is locked, so its wiring stays valid. A site is kept free on
# each side of a new cell, so that no untouched pin loses its access point.
set changed {}
set added {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $patch_cells $name] || ![dict exists $masters $name]} {
        lappend changed $inst
        lappend added {*}[get_cells -quiet $name]
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [llength $changed] new or resized cells, [llength $added] of them new"
if {[llength $added]} {
    set_placement_padding -instances $added -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the partition again whole, where RDCH_ECO_ROUTE is flow
# Routing only the patch's nets on the released database (r17) stopped with
# DRT-1231 on the untouched scan enable pin of u_loop_filter/d_skew[23], and
# after its nets were removed too, detailed routing ended with 183 spacing
# violations and shorts, most of them clock wires against the supply rails on
# M1 and M2, unchanged through 60 iterations. The flow's own routing of the
# release 1.0 ECO, from an unrouted database with fresh guides, was clean. So
# every wire goes, and the flow's global and detailed routing and fill run on
# the database written as the clock tree stage's result of this variant. The
# top's routing over the partition stays as it is, so its wires there become
# routing blockages (scripts/eco_top_blockages.py).
if {[env_var_exists_and_non_empty RDCH_ECO_ROUTE] && $::env(RDCH_ECO_ROUTE) eq "flow"} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # Keep the routing clear of the top's wires over the partition
    if {[env_var_exists_and_non_empty RDCH_ECO_BLOCKAGES]} {
        source $::env(RDCH_ECO_BLOCKAGES)
        puts "ECO: [llength [$block getObstructions]] routing blockages under the top's wires"
    }
    write_db $::env(RESULTS_DIR)/4_cts.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
    puts "ECO: every signal and clock wire removed; the flow routes this variant from its clock tree stage"
    exit
}

# Remove the wires of the patch nets and of every net on a changed cell
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set patch_nets [$net getName] 1
        }
    }
}
# Clock nets keep their wires: routed again from the guides in r17, they
# ended with spacing violations to the rails on M1 and M2.
foreach name [dict keys $patch_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets removed"
global_route -end_incremental
# A resized cell's nets can lose their wires to the repair itself, so the
# router runs whenever a cell changed.
if {$rerouted == 0 && [llength $changed] == 0} {
    puts "ECO: no net to route"
} else {
    # Route the removed wires
    # When the router stops on a pin without an access point (DRT-1231), the
    # wires of every net on that pin's cell go too and it runs once more.
    if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_functional_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        set source [open $::env(RDCH_ECO_LOG)]
        set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $source]]
        close $source
        if {![llength $found]} {
            error "ECO: detailed routing failed ($message)"
        }
        set pin [lindex $found end]
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        puts "ECO: detailed routing stopped at $pin; the wires of its cell's nets are removed"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_functional_drc.rpt -droute_end_iter 64 -verbose 1
    }
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the ECO's database as the filled database of its own variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$name.sdc
}
