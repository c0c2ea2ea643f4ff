# rdch_top hold margin behind the partitions

# Flat timing read hold 9.6 ps worse than the partitions' timing views on paths
# from a partition output into a top register (r08), so the top's repair asks
# 10 ps more hold of every register that takes a partition output. The clock's
# own hold uncertainty is 8 ps, and a pin's uncertainty replaces it.
set partition_outputs [get_pins -of_objects [get_cells u_group*] -filter "direction==output"]
set capture_pins {}
foreach pin [get_fanout -from $partition_outputs -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {[llength $clock_pin]} {
        lappend capture_pins $clock_pin
    }
}
set capture_pins [lsort -unique $capture_pins]
if {![llength $capture_pins]} {
    error "no register takes a partition output"
}
set_clock_uncertainty -hold 18 $capture_pins
puts "Hold uncertainty of 18 ps on [llength $capture_pins] registers behind the partitions"
