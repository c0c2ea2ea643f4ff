# aclk balance

# Delay aclk to the clk_core registers
# aclk is timed with clk_core as one synchronous pair, but the tree builder
# balances each clock alone and clocks the aclk registers about 300 ps ahead
# of the clk_core ones, which are balanced to the partitions. Buffers at the
# aclk root take up the gap.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
