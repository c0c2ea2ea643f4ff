# rdch_top: four rdch_group partitions, deskew and coefficient memories, velocity estimator, AXI4-Lite registers
kind = "block"
kit = "asap7"

# ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

# the top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# signals to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each SRAM in the drop analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.sram_128x64_2clk = 3.0

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fmt_clk"
modes = ["func"]
period_ns = 1.6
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

# sample ports, against adc_clk0 to adc_clk3
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# AXI4-Lite, against aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# detector stream, against fmt_clk
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# sustained per-track sample rate at the converters' top rate, from the workload's FIGURE track_msps
[[goal]]
figure = "bench_track_msps"
min = 135.0

# outline at RTL freeze: 586.87 x 151.2 um, four partitions in a row with 11.88 um channels, 54% by the plan's definition
[[goal]]
figure = "die_area_um2"
max = 88735
