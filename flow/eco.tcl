# ECO on the routed database

# Load the filled database with the flow's constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Read the constraints again with the tree built, and the extracted parasitics
set ::clock_tree_built 1
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty RDCH_ECO_HOLD_TCL]} {
    source $::env(RDCH_ECO_HOLD_TCL)
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RDCH_ECO_SPEF)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each instance's master, so that new and resized cells can be found
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup and hold, on the routed parasitics
# A level's clock hook (RDCH_ECO_CLOCK_TCL) moves clock arrivals first, so
# that the repair sees them.
remove_fillers
global_route -start_incremental
if {[env_var_exists_and_non_empty RDCH_ECO_CLOCK_TCL]} {
    source $::env(RDCH_ECO_CLOCK_TCL)
}

set slew_margin [expr {[env_var_exists_and_non_empty RDCH_ECO_SLEW_MARGIN] ? $::env(RDCH_ECO_SLEW_MARGIN) : 10}]
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(RDCH_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(RDCH_ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize only new and resized cells
# Every other cell is locked, so its wiring stays valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [llength $changed] new or resized cells"

# Keep a site free on each side of every new cell
# A hold buffer legalized against an untouched flop left the flop's scan pin
# without an access point, and the router stopped with DRT-1231.
set added {}
foreach inst $changed {
    if {![dict exists $masters [$inst getName]]} {
        lappend added {*}[get_cells -quiet [$inst getName]]
    }
}
puts "ECO: [llength $added] new cells padded by a site on each side"
if {[llength $added]} {
    set_placement_padding -instances $added -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route as the flow does, where RDCH_ECO_ROUTE is flow
# Detailed routing on the partition's routed database stopped with DRT-1231 on
# the same untouched scan input, u_equalizer.group_s5[23]/SI, in its second
# pass in r09, r11 and r12, whichever nets around the new cells were routed
# again. The flow's own routing, from an unrouted database with fresh guides,
# routed the same cells clean in each of those runs. So every wire goes, and
# the database is written as the clock tree stage's result of the variant eco;
# the flow's global and detailed routing, fill and final report then run on it
# (make's stage eco_route), with no repair in global routing.
if {[env_var_exists_and_non_empty RDCH_ECO_ROUTE] && $::env(RDCH_ECO_ROUTE) eq "flow"} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    file mkdir $::env(RDCH_ECO_RESULTS)
    write_db $::env(RDCH_ECO_RESULTS)/4_cts.odb
    write_sdc -no_timestamp $::env(RDCH_ECO_RESULTS)/4_cts.sdc
    puts "ECO: every signal and clock wire removed; the flow routes the variant eco from its clock tree stage"
    exit
}

# Reroute every net on a changed cell, and the small, short nets beside one
# The router stopped with DRT-1231 on an untouched pin beside a new hold
# buffer, since the old wires left it no access point. The small, short data nets of
# every cell within 3 um of a changed one are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {3 * $dbu}]
set bucket [expr {10 * $dbu}]
set grid [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $bucket}]} {$gx <= [$box xMax] / $bucket} {incr gx} {
        for {set gy [expr {[$box yMin] / $bucket}]} {$gy <= [$box yMax] / $bucket} {incr gy} {
            dict lappend grid "$gx,$gy" $inst
        }
    }
}
# Only small, short data nets lose their wires
# Clock nets keep theirs (rerouted from the guides, the partition's roots ended
# with 99 spacing violations to VSS in r11), and so do nets of more pins than
# RDCH_ECO_REROUTE_PINS: in r11 the scan enable and reset nets beside the
# changed cells took their whole trees into the reroute, 3,031 nets at the
# partition and 18,642 at the top. Nets whose pins span more than
# RDCH_ECO_REROUTE_SPAN um keep theirs too: at the partition, nets from the
# south edge's port registers up to the equalizer's rows 27 um away were
# routed again through its crowded rows, and the router stopped with DRT-1231
# on an untouched scan input there, 22 um from the nearest new cell.
set reroute_pins [expr {[env_var_exists_and_non_empty RDCH_ECO_REROUTE_PINS] ? $::env(RDCH_ECO_REROUTE_PINS) : 8}]
set reroute_span [expr {[env_var_exists_and_non_empty RDCH_ECO_REROUTE_SPAN] ? $::env(RDCH_ECO_REROUTE_SPAN) : 10}]
set reroute_limit [list $reroute_pins [expr {round($reroute_span * [$block getDbUnitsPerMicron])}]]
proc eco_small_net {net limit} {
    lassign $limit pins span
    if {$net eq "NULL" || [$net isSpecial]} {
        return 0
    }
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        return 0
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] > $pins} {
        return 0
    }
    set boxes {}
    foreach term $terms {
        lappend boxes [$term getBBox]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [expr {$x1 - $x0 <= $span && $y1 - $y0 <= $span}]
}

# Around the changed cells and every cell on one of their small, short nets: a new
# buffer on a scan net left the far flop's scan input to be reached again
# between untouched wires, and the router stopped with DRT-1231 there (r11).
set around [dict create]
foreach inst $changed {
    dict set around [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![eco_small_net $net $reroute_limit]} continue
        foreach other [$net getITerms] {
            dict set around [[$other getInst] getName] [$other getInst]
        }
    }
}
puts "ECO: [dict size $around] cells on or at the changed cells"
set touched [dict create]
foreach inst [dict values $around] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
        for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
            if {![dict exists $grid "$gx,$gy"]} {
                continue
            }
            foreach other [dict get $grid "$gx,$gy"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
                    dict set touched [$other getName] $other
                }
            }
        }
    }
}
# The changed cells' own nets are routed again whatever their size
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![eco_small_net $net $reroute_limit]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "ECO: wires of $rerouted nets removed on [dict size $touched] cells"
global_route -end_incremental

# Route, and once more from the guides alone if a pin has no access point
# The clock nets keep their wires: routed again from the guides, the
# partition's root nets ended with 99 spacing violations to VSS on M1 and M2
# (r11).
proc eco_destroy_wires {block types} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni $types} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The pin that the router last found without an access point, from the log
proc eco_blocked_pin {} {
    if {![env_var_exists_and_non_empty RDCH_ECO_LOG] || ![file readable $::env(RDCH_ECO_LOG)]} {
        return ""
    }
    set source [open $::env(RDCH_ECO_LOG)]
    set text [read $source]
    close $source
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $found]} {
        return ""
    }
    return [lindex $found end]
}

# Remove the wires of every small, short data net on the cells within reach of one cell
proc eco_destroy_near {block grid inst reach bucket limit} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set removed 0
    set seen [dict create]
    for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
        for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
            if {![dict exists $grid "$gx,$gy"]} continue
            foreach other [dict get $grid "$gx,$gy"] {
                if {[dict exists $seen [$other getName]]} continue
                dict set seen [$other getName] 1
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {![eco_small_net $net $limit]} continue
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                        incr removed
                    }
                }
            }
        }
    }
    return $removed
}

# When the router stops on a pin without an access point, the wires of the
# nets around that pin's cell go too and it runs again, up to twice more;
# after that every data wire goes. In r11 the partition's ECO stopped twice
# on u_equalizer.group_s5[23]/SI, whose net had no new cell; routed again
# from the guides, its data wires took about 45 minutes.
set routed 0
for {set attempt 0} {$attempt < 3 && !$routed} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        set routed 1
        break
    }
    set pin [eco_blocked_pin]
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [expr {$inst_name eq "" ? "NULL" : [$block findInst $inst_name]}]
    if {$attempt == 2 || $inst eq "NULL"} {
        break
    }
    set removed [eco_destroy_near $block $grid $inst $reach $bucket $reroute_limit]
    # The blocked pin's own net goes too, whatever its size: at the top in
    # r12 it was a scan enable net of many pins, which the size limit kept.
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr removed
    }
    puts "ECO: detailed routing stopped ($message) at $pin; wires of $removed nets removed, attempt [expr {$attempt + 2}]"
}
if {!$routed} {
    puts "ECO: detailed routing stopped ($message); every data wire is removed and routed again"
    eco_destroy_wires $block {SIGNAL RESET SCAN TIEOFF ANALOG}
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the ECO's database as the filled database of its own variant
file mkdir $::env(RDCH_ECO_RESULTS)
write_db $::env(RDCH_ECO_RESULTS)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
    write_sdc -no_timestamp $::env(RDCH_ECO_RESULTS)/$name.sdc
}
