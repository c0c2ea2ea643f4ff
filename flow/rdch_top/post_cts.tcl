# rdch_top timing repair on the built tree

# Hang each SRAM clock pin on the leaf of its nearest register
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
    set leaf [$best getNet]
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName], beside [[$best getInst] getName]"
}

source $::env(RDCH_ROOT)/flow/rdch_top/balance_cts.tcl
source $::env(RDCH_ROOT)/flow/post_cts.tcl
