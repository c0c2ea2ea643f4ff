# Timing repair on the built tree

# Read the constraints again
# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
