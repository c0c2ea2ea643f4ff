# rdch_top clock sinks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the leaf buffers of each register tree
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend leaves $tree [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move far sinks to their nearest leaf
# The tree builder hung a few registers on a leaf up to 93 um away (r08), and
# the wire slowed their clock edge to 75 ps at TT against a 60 ps limit.
set far_limit [expr {40 * $dbu}]
set moved 0
dict for {tree entries} $leaves {
    foreach entry $entries {
        lassign $entry leaf leaf_x leaf_y
        set net [[$leaf findITerm Y] getNet]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] || [[$sink getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            lassign [sink_location $sink] x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance <= $far_limit} {
                continue
            }
            set best ""
            set best_distance $distance
            foreach other $entries {
                lassign $other other_leaf other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other_leaf
                    set best_distance $other_distance
                }
            }
            if {$best eq ""} {
                continue
            }
            $sink disconnect
            $sink connect [[$best findITerm Y] getNet]
            puts [format "Clock sink %s moved from %s (%.1f um) to %s (%.1f um)" [[$sink getInst] getName] \
                [$leaf getName] [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
            incr moved
        }
    }
}
puts "Far clock sinks moved: $moved"
estimate_parasitics -placement

# Find the core clock's port registers
# Port budgets count from the registers' mean arrival, and a port register
# must sit within 44 ps of it at every corner.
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
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
    }
}

# Bring each one within 20 ps of the mean
# An early register gets a delay buffer at its pin. A late one moves to a
# nearby leaf that arrives nearer the mean, or else to a buffer of its own
# fed from a nearby net higher in the tree.
set mean [mean_clock_arrival clk_core slow]
set core_leaves [lmap entry [dict get $leaves clk_core_regs] {[lindex $entry 0] getName}]

proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc driver_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# A branch of its own for a late port register with no near net to take
# In r10 the head of scan chain 20 stayed 68.5 ps after the mean at SS
# (limit 44.4), since every net within 60 um hung off one 134 um branch. Of
# the tree nets within 150 um whose driver leaves 10 to 150 ps before the
# mean, the 12 nearest are tried in turn: the register is fed from each
# through a BUFx4 halfway, the arrival is measured on placement parasitics,
# and the best is kept if it comes nearer the mean than the register's own
# leaf. With drivers at most 60 ps ahead, the best of eight left
# u_deskew_wr0/write_lane[6] 47.8 ps late, since a branch of 125 um and its
# buffer take 60 to 90 ps.
proc remove_port_branch {clock_pin leaf_net} {
    set net [$clock_pin getNet]
    set buffer [[$net getFirstOutput] getInst]
    $clock_pin disconnect
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_pin connect $leaf_net
}

proc port_branch {name clock_pin error mean} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf_net [$clock_pin getNet]
    lassign [sink_location $clock_pin] x y
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $leaf_net} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {![string match clkbuf_*_clk_core_regs [$driver_inst getName]] || [[$driver_inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [sink_location $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance > 150 * $dbu} {
            continue
        }
        if {[catch {set lead [expr {$mean - [clock_arrival "[$driver_inst getName]/[[$driver getMTerm] getName]"]}]}]} {
            continue
        }
        if {$lead < 10.0 || $lead > 150.0} {
            continue
        }
        lappend candidates [list $distance $net $driver_x $driver_y]
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 11]
    set best ""
    set best_error $error
    foreach candidate $candidates {
        lassign $candidate distance net driver_x driver_y
        set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] -location $location \
            -buffer_name clkbuf_port -net_name clk_port
        [$clock_pin getNet] setSigType CLOCK
        estimate_parasitics -placement
        set trial [expr {[clock_arrival $name/CLK] - $mean}]
        puts [format "Port register %s: %.1f ps from the mean through a branch from %s (%.1f um)" $name $trial \
            [$net getName] [expr {double($distance) / $dbu}]]
        remove_port_branch $clock_pin $leaf_net
        estimate_parasitics -placement
        if {abs($trial) < abs($best_error) - 5.0} {
            set best $candidate
            set best_error $trial
        }
    }
    estimate_parasitics -placement
    if {$best eq ""} {
        return $error
    }
    lassign $best distance net driver_x driver_y
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
        -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
        -buffer_name clkbuf_port -net_name clk_port
    [$clock_pin getNet] setSigType CLOCK
    estimate_parasitics -placement
    return [expr {[clock_arrival $name/CLK] - $mean}]
}

dict for {name inst} $port_registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    if {[$leaf getName] ni $core_leaves} {
        continue
    }
    set error [expr {[clock_arrival $name/CLK] - $mean}]
    set before $error
    lassign [sink_location $clock_pin] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$error < -20.0} {
        set delays 0
        while {$error < -20.0 && $delays < 4} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] -location $location \
                -buffer_name clkbuf_port -net_name clk_port
            incr delays
            estimate_parasitics -placement
            set error [expr {[clock_arrival $name/CLK] - $mean}]
        }
    } elseif {$error > 20.0} {
        set best ""
        set best_error $error
        foreach entry [dict get $leaves clk_core_regs] {
            lassign $entry other other_x other_y
            if {abs($x - $other_x) + abs($y - $other_y) > 60 * $dbu} {
                continue
            }
            set estimate [expr {[clock_arrival [$other getName]/Y] + 5.0 - $mean}]
            if {abs($estimate) < abs($best_error) - 5.0} {
                set best [[$other findITerm Y] getNet]
                set best_error $estimate
            }
        }
        if {$best ne ""} {
            $clock_pin disconnect
            $clock_pin connect $best
            estimate_parasitics -placement
            set error [expr {[clock_arrival $name/CLK] - $mean}]
            puts [format "Port register %s: %.1f ps from the mean at SS on a nearby leaf, was %.1f" $name $error $before]
            continue
        }
        set net [[$leaf findITerm A] getNet]
        for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
            set driver [[$net getFirstOutput] getInst]
            lassign [sink_location [$driver findITerm Y]] driver_x driver_y
            set near [expr {abs($driver_x - $x) + abs($driver_y - $y) <= 60 * $dbu}]
            set estimate [expr {[clock_arrival [$driver getName]/Y] + 25.0 - $mean}]
            if {$near && abs($estimate) < abs($best_error) && $estimate > -20.0} {
                set best $net
                set best_error $estimate
            }
            set net [driver_input_net $driver]
        }
        if {$best ne ""} {
            $clock_pin disconnect
            $clock_pin connect $best
            estimate_parasitics -placement
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] -location $location \
                -buffer_name clkbuf_port -net_name clk_port
            [$clock_pin getNet] setSigType CLOCK
            estimate_parasitics -placement
            set error [expr {[clock_arrival $name/CLK] - $mean}]
        }
        if {abs($error) > 20.0} {
            set error [port_branch $name $clock_pin $error $mean]
        }
    }
    puts [format "Port register %s: %.1f ps from the mean at SS, was %.1f" $name $error $before]
}
estimate_parasitics -placement
