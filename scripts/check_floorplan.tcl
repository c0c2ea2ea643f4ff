# Floorplan and scan check

# Read the database under check. The flow's settings come from the level's
# ORFS environment, in which make runs this script.
set level $::env(DESIGN_NAME)
set database $::env(RDCH_CHECK_DB)
if {![file exists $database]} {
    puts "FAIL database: $database not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::failures 0

# Record one item's result
proc verdict {item passed detail} {
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Targets of each level
if {$level eq "rdch_group"} {
    set target_utilization 0.52
    set utilization_ceiling 0.70
    set top_layer M6
} elseif {$level eq "rdch_top"} {
    set target_utilization 0.54
    set utilization_ceiling 0.72
    set top_layer M7
} else {
    puts "FAIL level: no targets for $level"
    exit 1
}

# Check the routing layers
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}]
verdict routing_layers $layers_ok "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target M2 to $top_layer"
set top_routing_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer"

# Sum cell and macro areas, tap cells aside
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Check the starting utilization against the synthesized area kept by the floorplan
set property [odb::dbDoubleProperty_find $block rdch_synth_area_um2]
if {$property eq "NULL"} {
    verdict utilization_start 0 "the database holds no synthesized area"
} else {
    set start [expr {([$property getValue] + $macro_area) / $core_area}]
    verdict utilization_start [expr {abs($start - $target_utilization) <= 0.01}] \
        [format "%.1f%% of the core at the floorplan, target %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization_placed [expr {$placed <= $utilization_ceiling}] \
    [format "%.1f%% of the core now, ceiling %.0f%%" [expr {100 * $placed}] [expr {100 * $utilization_ceiling}]]

# Check pin sides: sample ports north, every other signal port south
set misplaced {}
set north_count 0
set south_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    set box [lindex $boxes 0]
    if {[string match adc_* $name]} {
        set ok [expr {[$box yMax] == [$die yMax]}]
        incr north_count
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
        incr south_count
    }
    if {!$ok} {
        lappend misplaced "$name at ([um [$box xMin]], [um [$box yMin]])"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    "$north_count north, $south_count south[expr {[llength $misplaced] ? ", wrong side: [lrange $misplaced 0 9]" : ""}]"
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set far {}
foreach name {clk_core core_rst_n} {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 2 * $dbu} {
        lappend far $name
    }
}
verdict pin_centre [expr {![llength $far]}] "clk_core and core_rst_n within 2 um of the south centre[expr {[llength $far] ? ", not: $far" : ""}]"

# Partition: keep M6 out of the south third
if {$level eq "rdch_group"} {
    set band_top [expr {[$die yMin] + [$die dy] / 3}]
    set m6 [[ord::get_db_tech] findLayer M6]

    # Check the keep-out covers the band
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
            && [$box yMin] <= [$die yMin] && [$box yMax] >= $band_top} {
            set covered 1
        }
    }
    verdict band_keepout $covered "M6 obstruction over y [um [$die yMin]] to [um $band_top]"

    # Find M6 shapes in the band: special wires, pins and signal wires
    set intruders {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [$via getTopLayer] [$via getBottomLayer]]
                } else {
                    set layers [list [$sbox getTechLayer]]
                }
                if {[lsearch -exact $layers $m6] >= 0 && [$sbox yMin] < $band_top} {
                    lappend intruders "[$net getName] special wire at y [um [$sbox yMin]]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            set layer ""
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set layer [$decoder getLayer]
                } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                    if {[$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6} {
                        set layer $m6
                    }
                } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    if {$layer eq $m6 && [lindex [$decoder getPoint] 1] < $band_top} {
                        lappend intruders "[$net getName] wire at y [um [lindex [$decoder getPoint] 1]]"
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m6 && [$box yMin] < $band_top} {
                    lappend intruders "pin [$bterm getName] at y [um [$box yMin]]"
                }
            }
        }
    }
    verdict band_m6_free [expr {![llength $intruders]}] \
        "[llength $intruders] M6 shapes in the south third[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
}

# Top: partitions in a row along the north, deskew SRAMs below their column
if {$level eq "rdch_top"} {
    set partitions {}
    set deskew {}
    set bad_orient {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {[$inst getOrient] ne "R0"} {
            lappend bad_orient "[$inst getName] [$inst getOrient]"
        }
        if {![$inst isFixed]} {
            lappend bad_orient "[$inst getName] not fixed"
        }
        if {$master eq "rdch_group"} {
            lappend partitions $inst
        } elseif {$master eq "sram_128x64_2clk"} {
            lappend deskew $inst
        }
    }
    verdict macro_orientation [expr {![llength $bad_orient]}] \
        "[llength $macros] macros R0 and fixed, so SRAM write pins face north[expr {[llength $bad_orient] ? ", not: $bad_orient" : ""}]"
    set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
    set row_ok [expr {[llength $partitions] == 4}]
    set channels {}
    set previous ""
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$box yMax] < [$die yMax] - 20 * $dbu} {
            set row_ok 0
        }
        if {$previous ne ""} {
            set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
            lappend channels [um $channel]
            if {$channel > 12 * $dbu || $channel < 0} {
                set row_ok 0
            }
        }
        set previous $inst
    }
    verdict partition_row $row_ok "[llength $partitions] partitions along the north, channels $channels um, at most 12"
    set column_errors {}
    set group 0
    foreach inst $partitions {
        set box [$inst getBBox]
        set below 0
        foreach sram $deskew {
            set sram_box [$sram getBBox]
            if {[$sram_box xMin] >= [$box xMin] && [$sram_box xMax] <= [$box xMax] && [$sram_box yMax] <= [$box yMin]} {
                incr below
            }
        }
        if {$below != 2} {
            lappend column_errors "column $group has $below"
        }
        incr group
    }
    verdict deskew_columns [expr {![llength $column_errors] && [llength $deskew] == 8}] \
        "two deskew SRAMs below each partition[expr {[llength $column_errors] ? ": $column_errors" : ""}]"

    # Check sample pins above and detector bits below their own column
    set stray {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^adc_[a-z_]+(\d)} $name -> group]} {
        } elseif {[regexp {^det_data\[(\d+)\]$} $name -> bit]} {
            set group [expr {$bit / 64}]
        } else {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set column [[lindex $partitions $group] getBBox]
        if {[$box xMin] < [$column xMin] || [$box xMax] > [$column xMax]} {
            lappend stray $name
        }
    }
    verdict pin_columns [expr {![llength $stray]}] \
        "sample and detector pins within their column[expr {[llength $stray] ? ", not: [lrange $stray 0 5]" : ""}]"

    # Check no placement row runs into the 2 um halo of a macro
    set halo [expr {2 * $dbu - 1}]
    set intruders {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
                && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
                lappend intruders "[$row getName] at [$macro getName]"
            }
        }
    }
    verdict macro_halo [expr {![llength $intruders]}] \
        "[llength $intruders] rows within 2 um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]"
}

# Trace a clock net back to its port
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
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set port [clock_port [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set port [clock_port [[$driver findITerm A] getNet]]
        } else {
            set port "?$master"
        }
    }
    set clock_port_of($name) $port
    return $port
}

# Collect the SI pins, ports and partition pins a net reaches through buffers
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^BUF} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        } elseif {$master eq "rdch_group" && [string match scan_in* $pin]} {
            lappend found [list partition "[$inst getName]/$pin"]
        }
    }
    return $found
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
        if {[regexp {^BUF} [[$driver getMaster] getName]]} {
            return [driving_flop [[$driver findITerm A] getNet]]
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
    }
    return ""
}

# Walk every chain of this level from scan_in to scan_out
set chain_plan $::env(RDCH_SCAN_CHAINS)
set in_chain {}
dict for {domain numbers} $chain_plan {
    foreach number $numbers {
        set item "scan_chain_$number"
        set bterm [$block findBTerm "scan_in\[$number\]"]
        if {$bterm eq "NULL"} {
            verdict $item 0 "no scan_in\[$number\] port"
            continue
        }
        set loads [scan_loads [$bterm getNet]]
        set length 0
        set crossing {}
        set ended ""
        set problem ""
        set last ""
        while {$problem eq "" && $ended eq ""} {
            if {[llength $loads] != 1} {
                set problem "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} {
                set ended $target
                break
            }
            if {$kind ne "flop"} {
                set problem "reaches $target"
                break
            }
            if {[dict exists $in_chain [$target getName]]} {
                set problem "loops at [$target getName]"
                break
            }
            dict set in_chain [$target getName] $number
            set flop_domain [clock_port [[$target findITerm CLK] getNet]]
            if {$flop_domain ne $domain} {
                lappend crossing "[$target getName] on $flop_domain"
            }
            incr length
            set last $target
            set loads [scan_loads [[$target findITerm QN] getNet]]
        }
        if {$problem eq "" && $ended ne "scan_out\[$number\]"} {
            set problem "ends at $ended"
        }
        if {$problem eq "" && $length == 0} {
            set problem "holds no flop"
        }
        if {$problem eq "" && [llength $crossing]} {
            set problem "crosses from $domain: [lrange $crossing 0 2]"
        }
        if {$problem eq ""} {
            set source [driving_flop [[$last findITerm D] getNet]]
            if {$source ne "" && [clock_port [[$source findITerm CLK] getNet]] ne $domain} {
                set problem "ends on the synchronizer first stage [$last getName]"
            }
        }
        verdict $item [expr {$problem eq ""}] [expr {$problem eq "" ? "$length flops on $domain" : $problem}]
    }
}

# Top: chain 5g+k runs through partition g's chain k
if {$level eq "rdch_top"} {
    for {set chain 0} {$chain < 20} {incr chain} {
        set group [expr {$chain / 5}]
        set inner [expr {$chain % 5}]
        set inst [$block findInst u_group$group]
        set problem ""
        if {$inst eq "NULL"} {
            set problem "no instance u_group$group"
        } else {
            set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
            if {$loads ne [list [list partition "u_group$group/scan_in\[$inner\]"]]} {
                set problem "scan_in\[$chain\] reaches $loads"
            }
            set loads [scan_loads [[$inst findITerm "scan_out\[$inner\]"] getNet]]
            if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
                set problem "u_group$group/scan_out\[$inner\] reaches $loads"
            }
        }
        verdict scan_chain_$chain [expr {$problem eq ""}] [expr {$problem eq "" ? "through u_group$group chain $inner" : $problem}]
    }
}

# Check every scan flop sits in a chain and only reset synchronizers stay out
set loose {}
set plain {}
set exclude [expr {[info exists ::env(RDCH_SCAN_EXCLUDE)] ? $::env(RDCH_SCAN_EXCLUDE) : {}}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master] && ![dict exists $in_chain $name]} {
        lappend loose $name
    }
    if {[regexp {^DFFHQ|^DFFLQ} $master]} {
        set allowed 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend plain "$name ($master)"
        }
    }
}
verdict scan_coverage [expr {![llength $loose] && ![llength $plain]}] \
    "[dict size $in_chain] flops in chains, [llength $loose] scan flops outside, [llength $plain] plain flops[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# Report the verdict
if {$::failures} {
    puts "check_floorplan $level: $::failures items failed"
    exit 1
}
puts "check_floorplan $level: every item passed"
