# Slack of the paths named for clock offsets

# skew_schedule_doc.py sets liberty_files, netlists, top, top_spef,
# partition_spef, partitions, sdc, groups and report before sourcing this file.

# Read the libraries and the netlists
foreach file $liberty_files {
    read_liberty $file
}
foreach file $netlists {
    read_verilog $file
}
link_design $top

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
read_parasitics
puts "PROGRESS linked, constraints and parasitics read"

# Find the registers of one group by their flat names
proc group_registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# Print the worst path of a search, skipping scan inputs
# Scan data and enable pins are endpoints in functional mode too, and the path
# from one flop to the next in its chain says nothing about the update. Slack
# is read in the user time unit, which the kit's Liberty sets to ps.
proc worst_path {name arguments report} {
    set paths [find_timing_paths {*}$arguments -group_path_count 300 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_name [$end port]] in {SI SE}} continue
        set start [get_full_name [get_property $path startpoint]]
        puts "PATH $name [format %.1f [get_property $path slack]] $start [get_full_name $end]"
        set side [lindex $arguments [expr {[lsearch $arguments -path_delay] + 1}]]
        report_checks -from [get_property $path startpoint] -to $end -path_delay $side \
            -format full_clock_expanded -digits 1 >> $report
        return
    }
    puts "PATH $name none"
}

# Report the worst setup and hold path into and out of each group
file delete $report
foreach {group pattern} $groups {
    set cells [group_registers $pattern]
    puts "FIGURE ${group}_registers [llength $cells]"
    if {![llength $cells]} continue
    set data_pins {}
    foreach cell $cells {
        lappend data_pins [$cell find_pin D]
    }
    foreach {check side} {setup max hold min} {
        worst_path "$group into $check" [list -to $data_pins -path_delay $side] $report
        worst_path "$group out_of $check" [list -from $cells -path_delay $side] $report
    }
}
puts "PROGRESS done"
