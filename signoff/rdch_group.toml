# rdch_group: implementation side of the sign-off configuration
include = "signoff/rdch_group.limits.toml"
design = "designs/rdch_group.json"

[files]
synth = "build/flow/rdch_group/results/asap7/rdch_group/base/1_2_yosys.v"
odb = "build/flow/rdch_group/results/asap7/rdch_group/base/6_final.odb"
gds = "build/flow/rdch_group/results/asap7/rdch_group/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rdch_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdch_group_shift.sdc"]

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

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
