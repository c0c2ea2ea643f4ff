# rdch_top clock balance

# Delay aclk to the clk_core registers
# aclk is timed with clk_core as one synchronous pair, but the tree builder
# balances each clock alone and clocks the aclk registers about 300 ps ahead
# of the clk_core ones, which are balanced to the partitions. Buffers at the
# aclk root take up the gap.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the four partitions together
# The macro branch reached the middle partitions' clock pins about 65 ps
# before the outer ones. Delay buffers at the early pins take up the gap.
proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set partition_pins {u_group0/clk_core u_group1/clk_core u_group2/clk_core u_group3/clk_core}

# Give each partition's clock pin a buffer of its own beside it
# The tree left the outer partitions' pins on a wire buffer 150 um away, with
# 217 ps of slew at the pin at SS (26 ps behind a buffer at the pin), and the
# slow edge put those partitions' registers 30 to 35 ps later than the middle
# ones' in flat timing. A buffer beside each pin, and a repeater every 100 um
# back towards the driver, give every pin the same edge (25 to 28 ps at SS on
# r14's tree, with the pins within 4 ps of each other).
proc pin_driver {pin} {
    set iterm [[ord::get_db_block] findITerm $pin]
    return [[[$iterm getNet] getFirstOutput] getInst]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_mean 0.0
foreach pin $partition_pins {
    set pin_mean [expr {$pin_mean + [pin_arrival $pin] / 4.0}]
}
foreach pin $partition_pins {
    set iterm [[ord::get_db_block] findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[pin_driver $pin] getLocation] driver_x driver_y
    set length [expr {double(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name clkbuf_partition_pin -net_name clk_partition_pin
    set repeaters [expr {int($length / 100.0)}]
    for {set step 1} {$step <= $repeaters} {incr step} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set x [expr {($pin_x + ($driver_x - $pin_x) * $fraction) / $dbu}]
        set y [expr {($pin_y + ($driver_y - $pin_y) * $fraction) / $dbu}]
        set load "[[pin_driver $pin] getName]/A"
        for {set hop 1} {$hop < $step} {incr hop} {
            set feed [[[ord::get_db_block] findITerm $load] getNet]
            set load "[[[$feed getFirstOutput] getInst] getName]/A"
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $load] \
            -location [list $x $y] -buffer_name clkbuf_partition_wire -net_name clk_partition_wire
    }
    estimate_parasitics -placement
    puts [format "%s: driver %.1f um away, a pin buffer and %d repeaters, slew %.1f ps at SS" $pin $length \
        $repeaters [get_property [get_pins $pin] slew_max_rise]]
}

set pin_latest [tcl::mathfunc::max {*}[lmap pin $partition_pins {pin_arrival $pin}]]
# A buffer is added only while the gap exceeds half the last one's delay, so
# that the pin does not overshoot the latest one by more than it trails it.
foreach pin $partition_pins {
    set delays 0
    set step 20.0
    while {$pin_latest - [pin_arrival $pin] > max(10.0, $step / 2.0) && $delays < 6} {
        set before [pin_arrival $pin]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
            -buffer_name clkbuf_partition -net_name clk_partition
        incr delays
        estimate_parasitics -placement
        set step [expr {[pin_arrival $pin] - $before}]
    }
    puts [format "%s: %d delay buffers, %.1f ps before the latest pin at SS" $pin $delays \
        [expr {$pin_latest - [pin_arrival $pin]}]]
}

# Delay the register tree by as much
# The tree builder balanced the top's registers against the partitions' pins
# as they were, before the pin buffers and the delay buffers. Flat timing reads the partitions' own insertion about 24 ps
# above their timing views' (r08), so the top's registers stay that much
# before the partitions' registers, while signoff, which reads the views, sees
# them at the mean.
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[string match u_group* [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

set register_start [register_mean]
set register_target [expr {$register_start + $pin_latest - $pin_mean}]
set register_root [[ord::get_db_block] findInst clkbuf_regs_0_clk_core]
if {$register_root eq "NULL"} {
    error "no register root buffer clkbuf_regs_0_clk_core"
}
set delays 0
while {$register_target - [register_mean] > 10.0 && $delays < 8} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins clkbuf_regs_0_clk_core/A] \
        -buffer_name clkbuf_registers -net_name clk_registers
    incr delays
    estimate_parasitics -placement
}
puts [format "clk_core register tree: %d delay buffers, mean %.1f ps at SS, was %.1f, target %.1f" $delays \
    [register_mean] $register_start $register_target]

set aclk_net [[[ord::get_db_block] findBTerm aclk] getNet]
set delays 0
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival aclk slow]}]
puts [format "aclk mean arrival %.1f ps ahead of clk_core" $gap]
while {$gap > 15.0 && $delays < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$aclk_net getName] \
        -buffer_name aclk_delay_$delays -net_name aclk_delayed_$delays
    incr delays
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival aclk slow]}]
}
puts [format "aclk root delay: %d buffers, %.1f ps left at SS, %.1f ps at FF" $delays $gap \
    [expr {[mean_clock_arrival clk_core fast] - [mean_clock_arrival aclk fast]}]]
