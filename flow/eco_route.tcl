# In-place routing of an ECO on a routed partition
#
# Sourced by the functional ECO (flow/eco_functional.tcl) and its repair
# round (flow/rdch_group/eco_repair.tcl). Only the nets on new or resized
# cells, the nets that the caller names, and the released nets beside the new
# cells are routed; every other net keeps its wire.

# Legalize new and resized cells, every other cell locked
# A site is kept free on each side of a new cell, so that no untouched pin
# loses its access point.
proc eco_legalize {block changed added} {
    set locked {}
    set moving [dict create]
    foreach inst $changed {
        dict set moving $inst 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set cells {}
    foreach inst $added {
        lappend cells {*}[get_cells -quiet [$inst getName]]
    }
    if {[llength $cells]} {
        set_placement_padding -instances $cells -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Route again the released nets beside the new cells
# A net with a wire on M1 or M2 within 0.1 um of a new or resized cell is
# routed again too. Held, such wires left 30 violations with the patch's wires
# at the new cells' pins (fourth form of r20), all on nets that this rule
# takes.
proc eco_neighbours {block cells margin levels route} {
    set grid 2000
    set boxes [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
            for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
                dict lappend boxes $gx,$gy [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $paths begin [$net getWire]
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getRoutingLevel] > $levels} continue
                set sx0 [$shape xMin]
                set sy0 [$shape yMin]
                set sx1 [$shape xMax]
                set sy1 [$shape yMax]
                for {set gx [expr {$sx0 / $grid}]} {!$hit && $gx <= $sx1 / $grid} {incr gx} {
                    for {set gy [expr {$sy0 / $grid}]} {!$hit && $gy <= $sy1 / $grid} {incr gy} {
                        if {![dict exists $boxes $gx,$gy]} continue
                        foreach box [dict get $boxes $gx,$gy] {
                            lassign $box x0 y0 x1 y1
                            if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}
# Hold every routed net that is not to be routed, and give it back
# A held net's wire is detached while the router runs, since the router
# removes the wires of special nets when it writes its result. Its guides are
# kept aside too, since the router reads the guides of special nets.
proc eco_hold {block route} {
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $route [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set point [$item cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $copy $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        lappend held [list $net $wire [$wire length] [$wire count] $guides]
        $wire detach
        $net clearGuides
        $net setSpecial
    }
    puts "ECO: [llength $held] nets held with $shapes shapes"
    return $held
}

proc eco_release {held} {
    foreach entry $held {
        lassign $entry net wire entries count guides
        foreach copy [$net getSWires] {
            odb::dbSWire_destroy $copy
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "ECO: the router gave held net [$net getName] a wire"
        }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested jumper term
            set new [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] $congested]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $term
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire length] != $entries || [$wire count] != $count} {
            error "ECO: the wire of held net [$net getName] changed"
        }
    }
}

# The nets in the router's violation report, and the count of violations
proc eco_violations {report} {
    set source [open $report]
    set text [read $source]
    close $source
    set nets [dict create]
    foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
        dict set nets $name 1
    }
    return [list [regexp -all {violation type:} $text] [dict keys $nets]]
}

# Route the nets on the changed cells and the named nets, on the released
# wiring
# For the detailed router every other net is held as special wiring (a copy of
# its shapes, without guides), which the router keeps as fixed shapes and
# never rips up. In r17, with the other nets left as normal nets, the router
# moved wires that the patch did not touch, clock wires among them, and ended
# with 183 violations against the rails. The released database's access
# points are removed first, as in a database read from DEF: the router's write
# of its own access points crashed on them (signal 11 in
# dbITerm::setAccessPoint, first form of r20). With every other net held, the
# global router routes the nets to route alone, each with new guides; its
# incremental mode had routed only the nets whose cells moved, and left 17
# nets between new cells without guides and without wires (third form of
# r20). The top's wires over the partition become routing blockages for this
# routing only (scripts/eco_top_blockages.py). Returns the routed nets.
proc eco_route {block changed names blockages iterations report} {
    set route [dict create]
    foreach name $names {
        dict set route $name 1
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set route [$net getName] 1
            }
        }
    }
    set clocks 0
    foreach name [dict keys $route] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            dict unset route $name
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            incr clocks
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $route] nets to route, $clocks of them clock nets"
    set neighbours [eco_neighbours $block $changed [expr {[$block getDbUnitsPerMicron] / 10}] 2 $route]
    foreach net $neighbours {
        dict set route [$net getName] 1
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [llength $neighbours] released nets beside the new cells routed again, [dict size $route] nets to route in all"

    set released [dict create]
    foreach obstruction [$block getObstructions] {
        dict set released $obstruction 1
    }
    if {$blockages ne ""} {
        source $blockages
    }
    puts "ECO: [expr {[llength [$block getObstructions]] - [dict size $released]}] routing blockages under the top's wires"

    # Global routing layers and adjustments, as the flow sets them
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
        source $::env(FASTROUTE_TCL)
    } else {
        source $::env(PLATFORM_DIR)/fastroute.tcl
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    set held [eco_hold $block $route]
    global_route -verbose
    file delete -force $report
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    eco_release $held
    if {![file exists $report]} {
        error "ECO: the router wrote no violation report"
    }
    lassign [eco_violations $report] count nets
    puts "ECO: routing ends with $count violations[expr {$count ? ", on nets [join $nets]; signoff judges them" : ""}]"

    # Remove the blockages, and check that every routed net has a wire
    foreach obstruction [$block getObstructions] {
        if {![dict exists $released $obstruction]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    if {[llength [$block getObstructions]] != [dict size $released]} {
        error "ECO: [llength [$block getObstructions]] obstructions left, [dict size $released] released"
    }
    set open 0
    foreach name [dict keys $route] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            puts "ECO: net $name has no wire"
            incr open
        }
    }
    if {$open} {
        error "ECO: $open routed nets without a wire"
    }
    puts "ECO: every held net keeps its wire; [dict size $route] nets routed"
    return [dict keys $route]
}
