# rdch_group release 1.1: the false-lock step as a functional ECO on release 1.0
include = "signoff/rdch_group.limits.toml"
design = "designs/rdch_group_acquisition.json"

# The ECO netlist is release 1.0's synthesis with rdch_ted, rdch_loop_filter
# and the partition's instances of them from the patched RTL's synthesis
[files]
synth = "build/flow/rdch_group/results/asap7/rdch_group/acq/1_2_yosys.v"
odb = "build/flow/rdch_group/results/asap7/rdch_group/acq/6_final.odb"
gds = "build/flow/rdch_group/results/asap7/rdch_group/acq/6_final.gds"

# Release 1.0's routed database is the start
# Pins and outline stay, so the top's routing stands. No start cell may move
# or go, except the swept gates of the changed registers' old fan-in cones,
# and the clock tree may differ only by the seven new flops.
[frozen]
start = "build/flow/rdch_group/results/asap7/rdch_group/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_loop_filter._*_", "u_ted.unlocked_count*", "u_ted.acquired*", "u_ted.hop_s13*", "u_loop_filter.hop_s14*"]
reason = "the patch sweeps the old fan-in gates of the changed registers, all yosys-named gates of u_loop_filter, and adds the false-lock step's seven flops to the clock tree"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rdch_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdch_group_shift.sdc"]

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

# Port budgets, derived from the top's in the partition's SDC
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["vel_head_*", "coef_req_*", "cfg_*", "scan_in*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["eq_*", "vel_group_*", "coef_resp_*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["adc_data*", "vel_head_*", "coef_req_*", "cfg_*", "scan_in*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["eq_*", "vel_group_*", "coef_resp_*", "sts_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["vel_head_freq[0]", "vel_head_skew[0]"]
reason = "the phase and skew steps take the head velocity shifted right by one bit, so bit 0 of each word is never used"

# Sample FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray", "u_fifo.u_adc_exchange.req_reg", "u_fifo.u_core_exchange.req_reg", "u_fifo.u_adc_exchange.g_async.u_sync.stage2[1]", "u_fifo.u_core_exchange.g_async.u_sync.stage2[1]"]
reason = "Gray-coded FIFO pointers and the reset exchange handshakes, each through a two-flop rdch_sync"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_fifo.u_adc_reset.held", "u_fifo.u_adc_reset.meta"]
reason = "converter reset, asserted asynchronously and released through the rdch_reset_sync chain on adc_clk"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
to = ["u_fifo.head_data", "u_fifo.head_lost"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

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
