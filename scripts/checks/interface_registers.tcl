# Top registers at the partition pins

# Read the top with each partition as its timing view
# The caller sets liberty_files, netlist, top, partitions and output.
foreach file $liberty_files {
    read_liberty $file
}
read_verilog $netlist
link_design $top

# Collect the top's standard-cell registers
set registers {}
foreach cell [all_registers -cells] {
    if {[string match *_ASAP7_75t_* [get_name [$cell cell]]]} {
        dict set registers [get_full_name $cell] 1
    }
}
puts "PROGRESS [dict size $registers] standard-cell registers at the top"

# Trace each partition's timed pins through the top's logic
# A pin is timed when the view has an arc from another of the partition's pins
# to it (a setup check or a clock to output arc). Clock pins, the scan controls
# and bits that the partition leaves unused have none, so they are not traced.
set found {}
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
        puts "UNPARSED no partition instance $instance in $top"
        continue
    }
    set inputs {}
    set outputs {}
    set untimed {}
    foreach pin [get_pins $instance/*] {
        set timed 0
        foreach edge [get_timing_edges -to $pin] {
            if {[get_full_name [[get_property $edge from_pin] instance]] eq $instance} {
                set timed 1
            }
        }
        if {!$timed} {
            lappend untimed [get_name $pin]
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    puts "PROGRESS $instance: [llength $inputs] timed inputs, [llength $outputs] timed outputs, untimed [lsort $untimed]"
    if {![llength $inputs] || ![llength $outputs]} {
        puts "UNPARSED $instance has no timed inputs or no timed outputs"
        continue
    }

    # Find the registers that its outputs reach
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $registers $name]} {
            dict set found $name $instance from_partition
        }
    }

    # Find the registers that reach its inputs
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {![dict exists $registers $name]} continue
        if {[dict exists $found $name $instance] && [dict get $found $name $instance] ne "to_partition"} {
            dict set found $name $instance both
        } else {
            dict set found $name $instance to_partition
        }
    }
}

# Write one row per register and partition
set handle [open $output w]
puts $handle "register,partition,side"
set rows 0
dict for {name sides} $found {
    dict for {instance side} $sides {
        puts $handle "$name,$instance,$side"
        incr rows
    }
}
close $handle
puts "FIGURE interface_registers [dict size $found]"
puts "FIGURE interface_rows $rows"
puts "PROGRESS done"
