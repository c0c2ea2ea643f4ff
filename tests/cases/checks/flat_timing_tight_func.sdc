# Bad case: functional mode with 600 ps of clk_core setup uncertainty

source constraints/rdch_top_func.sdc

# Raise the setup uncertainty past any path's slack
set_clock_uncertainty -setup 600 [get_clocks clk_core]
