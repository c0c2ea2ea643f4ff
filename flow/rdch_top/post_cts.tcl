# rdch_top timing repair on the built tree

# Hang each SRAM clock pin beside the leaf of its nearest register
# Loaded straight onto the leaf, the pin and its wire slowed the leaf's edge
# to 127 ps. A buffer beside the pin, fed from the net that feeds the leaf
# buffer, drives it alone and arrives with the leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feeds {}
foreach entry $::rdch_sram_clocks {
    lassign $entry iterm sinks
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sink
            set best_distance $distance
        }
    }
    set leaf_driver [[[$best getNet] getFirstOutput] getInst]
    set feed ""
    foreach leaf_input [$leaf_driver getITerms] {
        if {[$leaf_input isInputSignal] && [$leaf_input getNet] ne "NULL"} {
            set feed [$leaf_input getNet]
        }
    }
    if {$feed eq ""} {
        error "leaf buffer [$leaf_driver getName] has no input net"
    }
    $iterm connect $feed
    lappend feeds [list $iterm $x $y [$leaf_driver getName]]
}

# Buffer each pin where it stands
# The parasitics are estimated again first, since the pins changed nets
# outside the timer.
estimate_parasitics -placement
foreach entry $feeds {
    lassign $entry iterm x y leaf_name
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_sram -net_name clk_sram
    set sram_net [$iterm getNet]
    $sram_net setSigType CLOCK
    set buffer [[$sram_net getFirstOutput] getInst]
    puts "$pin on [$buffer getName], fed beside $leaf_name"
}
global_connect

source $::env(RDCH_ROOT)/flow/rdch_top/balance_cts.tcl
source $::env(RDCH_ROOT)/flow/rdch_top/sinks_cts.tcl

# Read the constraints again
# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again before any repair.
source $::env(RDCH_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RDCH_ROOT)/flow/rdch_top/partition_hold_cts.tcl

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
