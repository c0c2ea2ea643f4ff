# Scan chain stitching

# Chains are stitched by location after global placement. RDCH_SCAN_CHAINS
# maps each clock port to its chain numbers, so no chain crosses a domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_plan $::env(RDCH_SCAN_CHAINS)

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_port_of
    set name [$net getName]
    if {[info exists clock_port_of($name)]} {
        return $clock_port_of($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set input [$driver findITerm CLK]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set input [$driver findITerm A]
            } else {
                error "clock net $name is driven by $master, which the tracer does not pass"
            }
            set port [clock_port [$input getNet]]
        }
    }
    set clock_port_of($name) $port
    return $port
}

# Find the flop driving a net, through buffers
proc driving_flop {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^BUF} $master]} {
            return [driving_flop [[$driver findITerm A] getNet]]
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
    }
    return ""
}

# Group the scan flops by clock port
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_plan $domain]} {
        error "[$inst getName] is clocked from '$domain', which has no scan chain"
    }
    dict lappend domains $domain $inst
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [clock_port [[$source findITerm CLK] getNet]] ne $domain} {
        dict set first_stages [$inst getName] 1
    }
}

# Find the net behind a port's buffer, if it has one
proc port_side_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "port $port_name not found"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads $iterm
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }

    # Buffer a port that has none, since the flow buffered ports before scan
    set buffer [port_buffer $port_name]
    set inner [odb::dbNet_create $block "[string map {[ _ ] {}} $port_name]_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
}

# Create a port buffer at the port, inside the core
proc port_buffer {port_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_[string map {[ _ ] {}} $port_name]"]
    set box [[$block findBTerm $port_name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Order one strip as a serpentine of columns about 3 um wide, starting and
# ending at the south edge
proc serpentine {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    foreach inst $flops {
        lappend xs [lindex [$inst getLocation] 0]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * int(round(($x_max - $x_min) / (6.0 * $dbu))))}]
    set width [expr {max(1.0, ($x_max - $x_min + 1.0) / $columns)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {min($columns - 1, int(($x - $x_min) / $width))}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Build the chains of each domain from west to east strips of equal length
set chains {}
dict for {domain flops} $domains {
    set numbers [dict get $chain_plan $domain]
    set count [llength $numbers]
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set strip {}
        foreach entry [lrange $by_x $first $last] {
            lappend strip [lindex $entry 1]
        }
        dict set chains [lindex $numbers $index] [serpentine $strip]
    }
}

# Keep synchronizer first stages off the end of a chain
dict for {number flops} $chains {
    set end [expr {[llength $flops] - 1}]
    set move $end
    while {$move >= 0 && [dict exists $first_stages [[lindex $flops $move] getName]]} {
        incr move -1
    }
    if {$move < 0} {
        error "chain $number holds only synchronizer first stages"
    }
    if {$move != $end} {
        set tail [lindex $flops $move]
        set flops [lreplace $flops $move $move]
        lappend flops $tail
        dict set chains $number $flops
    }
}

# Connect scan_in, the QN to SI links and scan_out
dict for {number flops} $chains {
    set previous_net [port_side_net "scan_in\[$number\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $previous_net
        }
    }

    # Replace the RTL's tie on scan_out, ahead of its buffer if one was added
    set bterm [$block findBTerm "scan_out\[$number\]"]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net
    } else {
        set tie_net $port_net
        set buffer [port_buffer "scan_out\[$number\]"]
        set outer [odb::dbNet_create $block "scan_out_${number}_port"]
        $bterm disconnect
        $bterm connect $outer
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $outer
    }
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
            if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
            break
        }
    }
    puts "Scan chain $number: [llength $flops] flops"
}

# Tie the supplies of the cells that placement added
global_connect
