# Flat timing session

# Convert seconds to ps
# flat_timing.py sets the inputs (corner, liberty_files, netlists, top, the
# SPEF files, partitions, sdc, report_dir, arrivals) before sourcing this file.
proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Read the libraries and the netlists
foreach file $liberty_files {
    read_liberty $file
}
foreach file $netlists {
    read_verilog $file
}
link_design $top
puts "PROGRESS linked $top: [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top and of every partition copy
proc read_parasitics {} {
    global top_spef partition_spef partitions
    read_spef $top_spef
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
}
read_parasitics

# Read the constraints with the tree marked as built
# The SPEF is read again after the SDC, because a set_load that follows
# read_spef is timed wrongly until the parasitics are read once more.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Bound each partition's sample FIFO crossing as the partition's own constraints do
# The top's constraints read the partitions as timing views, which hide these
# paths, so they carry no exception for them. Partition g's converter clock is
# adc_clk<g> at the top. The bound is one core period with latency ignored, and
# hold has no meaning across the asynchronous pair.
set core_period [get_property [get_clocks clk_core] period]
foreach instance $partitions {
    if {![regexp {(\d+)$} $instance -> group]} {
        error "partition instance $instance has no group number"
    }
    set converter [get_clocks adc_clk$group]
    set_max_delay -ignore_clock_latency $core_period -from $converter -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $converter
    set_false_path -hold -from $converter -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $converter
}
puts "PROGRESS partition crossings bounded at $core_period ps"
read_parasitics
puts "PROGRESS constraints and parasitics read"

# Count the drivers without parasitics
# A driver whose pin has no net (a tree's dummy load) needs none, so it is
# left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
set floating 0
set partial ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq "partial"} continue
    if {$section eq ""} {
        puts "UNPARSED report_parasitic_annotation: $line"
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        if {[llength [get_ports -quiet $name]]} {
            incr unannotated
        } else {
            puts "UNPARSED report_parasitic_annotation: no pin $name"
        }
    } elseif {[$pin net] eq "NULL" || [$pin net] eq ""} {
        incr floating
    } else {
        incr unannotated
    }
}
if {$section eq "" || $partial eq ""} {
    puts "UNPARSED report_parasitic_annotation: [string map {\n { | }} $annotation]"
}
puts "FIGURE unannotated_drivers $unannotated"
puts "FIGURE partially_annotated_drivers $partial"
puts "PROGRESS $floating drivers without a net need no parasitics"

# Count unclocked registers and unconstrained endpoints
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -no_clock }
set unclocked 0
set unconstrained 0
foreach line [split $setup_text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {There (?:are|is) (\d+) unclocked register} $line -> unclocked]} continue
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> unconstrained]} continue
    puts "UNPARSED check_setup: $line"
}
puts "FIGURE unclocked_registers $unclocked"
puts "FIGURE unconstrained_endpoints $unconstrained"
set handle [open $report_dir/check_setup_$corner.rpt w]
puts $handle $setup_text
close $handle

# Report the worst setup and hold slack
foreach {name side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-3} {
        puts "FIGURE ${name}_ps none"
    } else {
        puts "FIGURE ${name}_ps [ps $worst]"
        puts "FIGURE ${name}_tns_ps [ps [sta::total_negative_slack_cmd $side]]"
    }
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $report_dir/${name}_$corner.rpt
}

# Find the clock edge that launches a register
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Find the latency of one clock edge at a pin, early or late
# The clock's name and edge are read from the path tag, whose layout is
# OpenSTA's own. A change in it leaves no register arrival, which fails.
proc clock_arrival {pin edge side clock} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark]} continue
        if {$name ne $clock || $mark ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
    $paths finish
    return $found
}

# Write the clock arrival at every register and partition clock pin
if {$arrivals ne ""} {
    set handle [open $arrivals w]
    puts $handle "kind,pin,cell,early_ps,late_ps"
    set skipped(macro) 0
    set skipped(gate) 0
    set skipped(other_clock) 0
    set written 0
    foreach pin [sta::all_registers -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {![string match *_ASAP7_75t_* $cell]} {
            incr skipped(macro)
            continue
        }
        set edge [active_edge [lindex [$pin vertices] 0]]
        if {$edge eq ""} {
            incr skipped(gate)
            continue
        }
        set early [clock_arrival $pin $edge min $arrival_clock]
        set late [clock_arrival $pin $edge max $arrival_clock]
        if {$early eq "" || $late eq ""} {
            incr skipped(other_clock)
            continue
        }
        puts $handle "register,[get_full_name $pin],$cell,[ps $early],[ps $late]"
        incr written
    }

    # A partition pin has no timing vertex, so the first leaf loads of its net
    # inside the partition stand for it.
    foreach instance $partitions {
        set boundary [get_pins $instance/$arrival_clock]
        set iterator [$boundary connected_pin_iterator]
        set early ""
        set late ""
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_leaf] || ![$pin is_load]} continue
            if {![string match $instance/* [get_full_name $pin]]} continue
            set pin_early [clock_arrival $pin rise min $arrival_clock]
            set pin_late [clock_arrival $pin rise max $arrival_clock]
            if {$pin_early eq ""} continue
            set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
            set late [expr {$late eq "" ? $pin_late : min($late, $pin_late)}]
        }
        $iterator finish
        if {$early eq ""} {
            puts "UNPARSED no $arrival_clock arrival found at $instance/$arrival_clock"
        } else {
            puts $handle "partition_pin,$instance/$arrival_clock,,[ps $early],[ps $late]"
        }
    }
    close $handle
    puts "FIGURE arrival_registers $written"
    puts "PROGRESS skipped register clock pins: $skipped(macro) on macros, $skipped(gate) on clock gates, $skipped(other_clock) on other clocks"
}
puts "PROGRESS done"
