# Partition repair round: setup repair without rebuffering

# Wrap repair_timing so that it only sizes up, swaps pins and swaps Vt
# On the flow's routing of the patch, repair_timing's rebuffering stopped
# with RSZ-0074 on the 43-pin net of the velocity enable
# (u_loop_filter/net2372), whose global route reached 1 of its pins, also
# after a new global_route, and with buffering skipped or buffer removal
# allowed.
rename repair_timing rdch_stock_repair_timing
proc repair_timing {args} {
    rdch_stock_repair_timing {*}$args -skip_last_gasp -sequence "sizeup,swap,vt_swap"
}
