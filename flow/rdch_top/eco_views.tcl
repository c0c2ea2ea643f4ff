# Top database on the partition's new view

# Read the released top as DEF against the new partition LEF
# The database keeps the partition master that it was routed with, so the
# top is read again from its DEF, which holds the same cells, wires and fill.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RDCH_ECO_TOP_DEF)

# Write it as the ECO stage's start
set block [ord::get_db_block]
puts "ECO views: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
write_db $::env(RESULTS_DIR)/6_0_patched.odb
