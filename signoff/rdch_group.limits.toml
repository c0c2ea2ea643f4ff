# rdch_group: one 8-track partition, hardened once and placed four times in rdch_top
kind = "block"
kit = "asap7"

# ceiling: twice the planned 26,000 cells
cells = 52000

# the partition's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# routed M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 137.16 x 68.58 um, a 2:1 core at 52% of the synthesized area
[[goal]]
figure = "die_area_um2"
max = 9407
