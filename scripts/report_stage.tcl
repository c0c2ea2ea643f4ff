# Stage timing report

# Load a stage's database with the flow's constraints
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(RDCH_REPORT_DB)]]
load_design $stage.odb $stage.sdc

# Read extracted parasitics where given, else estimate from placement
if {[info exists ::env(RDCH_REPORT_SPEF)] && $::env(RDCH_REPORT_SPEF) ne ""} {
    read_spef $::env(RDCH_REPORT_SPEF)
    puts "parasitics: $::env(RDCH_REPORT_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}
if {![string match {[123]_*} $stage]} {
    set_propagated_clock [all_clocks]
}

# Summaries over both corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
