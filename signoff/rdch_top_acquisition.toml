# rdch_top release 1.1: release 1.0's top on the partition of the false-lock ECO
include = "signoff/rdch_top.limits.toml"
design = "designs/rdch_top_acquisition.json"
patience = 4

# aclk comes from the clk_core source at half its rate with rising edges aligned
related_clocks = [["aclk", "clk_core"]]

# The top's own netlist is release 1.0's; its ECO stage reads release 1.0's
# routed database with the new partition views
[files]
synth = "build/flow/rdch_top/results/asap7/rdch_top/base/1_2_yosys.v"
odb = "build/flow/rdch_top/results/asap7/rdch_top/acq/6_final.odb"
gds = "build/flow/rdch_top/results/asap7/rdch_top/acq/6_final.gds"

# Release 1.0's routed top is the start, and nothing of the top's own may change
[frozen]
start = "build/flow/rdch_top/results/asap7/rdch_top/eco/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO changes only the inside of rdch_group; the partition's pins and outline are release 1.0's"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rdch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdch_top_shift.sdc"]

# Power on the workload's normal traffic
# The workload run ends with a core reset and a saturating tail for coverage,
# which the power window leaves out.
[power]
workload = "test=workload"
to_ns = "traffic_end_ns"

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["adc_data*", "s_axi_*", "det_ready", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["s_axi_*", "det_valid", "det_data*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.0]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sram_128x64_2clk"
lef = "views/sram_128x64_2clk.lef"
lib = { slow = "views/sram_128x64_2clk_ss.lib", typical = "views/sram_128x64_2clk_tt.lib", fast = "views/sram_128x64_2clk_ff.lib" }
model = ["views/sram_128x64_2clk.v"]

[[macro]]
name = "rdch_group"
lef = "build/flow/rdch_group/abstract_acq/rdch_group.lef"
gds = "build/flow/rdch_group/results/asap7/rdch_group/acq/6_final.gds"
report = "build/signoff/rdch_group_acquisition/report.json"
lib = { slow = "build/flow/rdch_group/abstract_acq/rdch_group_ss.lib", typical = "build/flow/rdch_group/abstract_acq/rdch_group_tt.lib", fast = "build/flow/rdch_group/abstract_acq/rdch_group_ff.lib" }

# AXI4-Lite port
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and coefficient half is a 32-bit word, so the two low byte-address bits select nothing"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_lvl.level_gray_value", "u_deskew_rd.read_gray_value", "u_deskew_lvl.u_exchange.req_reg", "u_deskew_rd.u_exchange.req_reg", "u_deskew_lvl.u_exchange.g_async.u_sync.stage2[1]", "u_deskew_rd.u_exchange.g_async.u_sync.stage2[1]"]
reason = "Gray-coded deskew write and read levels and the reset exchange handshakes between clk_core and fmt_clk, each through a two-flop rdch_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "core reset, asserted asynchronously and released through rdch_reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset.held", "u_axi_reset.meta"]
reason = "AXI reset, asserted asynchronously and released through rdch_reset_sync on aclk"

[[crossing]]
scheme = "reset"
from = ["fmt_rst_n"]
to = ["u_fmt_reset.held", "u_fmt_reset.meta"]
reason = "detector reset, asserted asynchronously and released through rdch_reset_sync on fmt_clk"

[[crossing]]
scheme = "other"
from = ["adc_rst_n*"]
to = ["u_group*.adc_rst_n"]
reason = "each converter reset goes straight to its partition, whose own rdch_reset_sync on adc_clk releases it and is checked in the partition's run"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Interpolants of 8-bit samples
[[coverage.exclude]]
module = "rdch_equalizer"
text = ["value[12:9] == 4'b0000 || value[12:9] == 4'b1111"]
reason = "z_on and z_half are half of six times a cubic Lagrange interpolant of 8-bit samples, whose weights sum to at most 1.25 in magnitude, so they stay within -480 to 476 and the 10-bit limit in saturate10 never clips"

# Release 1.1's own target: the bench's acquisition run starts the groups at
# eight start phases that falsely lock in release 1.0, and every one must lock
[[goal]]
figure = "bench_acquisition_locked"
min = 8
