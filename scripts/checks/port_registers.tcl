# Partition port registers

# Read the partition
# skew_schedule.py sets liberty_files, netlist, top, sdc and output.
foreach file $liberty_files {
    read_liberty $file
}
read_verilog $netlist
link_design $top
read_sdc $sdc

# Collect the data inputs
# The clock sources and the scan controls reach every flop, so they are left out.
set skip {scan_en test_mode}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skip [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
        lappend inputs $port
    }
}
puts "PROGRESS [llength $inputs] data inputs, [llength [all_outputs]] outputs"

# Find the registers that a port reaches or that reach a port
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set found {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
        dict set found $name input
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
        dict set found $name [expr {[dict exists $found $name] ? "both" : "output"}]
    }
}

set handle [open $output w]
dict for {name side} $found {
    puts $handle "$name $side"
}
close $handle
puts "FIGURE port_registers [dict size $found]"
puts "FIGURE registers [dict size $registers]"
puts "PROGRESS done"
