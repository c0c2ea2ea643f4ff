# rdch_group: implementation side of the sign-off configuration
include = "signoff/rdch_group.limits.toml"
design = "designs/rdch_group.json"

[files]
synth = "build/flow/rdch_group/results/asap7/rdch_group/base/1_synth.v"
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

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
