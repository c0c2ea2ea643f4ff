# Top ECO stage on the new partition views

# Load release 1.0's top on the new partition master
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_0_patched.sdc
set block [ord::get_db_block]

# Time it on its extracted parasitics and the new partition views
set ::clock_tree_built 1
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]
# The routing is extracted here, so that the report reads this database's own
# parasitics.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_patched_extracted.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Report the worst hold paths; signoff judges them
# The flow's constraints time scan inputs and SRAM pins in functional mode,
# which signoff times by their own modes and pin rules (in r19 this report
# read hold misses at scan inputs that signoff's slack check passed), so the
# stage reports and goes on.
report_checks -path_delay min -group_path_count 3 -format end
puts "ECO: the top's netlist, placement and routing are kept; signoff times them on the new partition views"

# Write the database unchanged as the filled database of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$name.sdc
}
