#!/usr/bin/env python3
# Clock arrivals with one late register in u_group2

import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# Write each corner, with TT and FF arrivals at 0.8 and 0.6 of the SS ones and early and late 5% either side
for corner, scale in (("ss", 1.0), ("tt", 0.8), ("ff", 0.6)):
    lines = ["kind,pin,cell,early_ps,late_ps"]

    def row(kind, pin, cell, middle):
        middle *= scale
        lines.append(f"{kind},{pin},{cell},{middle * 0.95:.2f},{middle * 1.05:.2f}")

    for group in range(4):
        row("partition_pin", f"u_group{group}/clk_core", "", 150)
        for index, middle in enumerate((410, 420, 430)):
            row("register", f"u_group{group}/slot_q[{index}]$_DFF_P_/CLK", "DFFHQNx1_ASAP7_75t_L", middle)
        row("register", f"u_deskew_wr{group}/data0[0]$_DFF_P_/CLK", "DFFHQNx1_ASAP7_75t_L", 405 + 5 * group)
    row("register", "u_group2/u_interp/phase_q[0]$_DFF_P_/CLK", "DFFHQNx1_ASAP7_75t_L", 560)
    row("register", "u_velocity/sum_q[0]$_DFF_P_/CLK", "DFFHQNx1_ASAP7_75t_L", 400)
    row("register", "u_velocity/sum_q[1]$_DFF_P_/CLK", "DFFHQNx1_ASAP7_75t_L", 415)
    with open(os.path.join(folder, f"arrivals_{corner}.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

# Write the top registers at the partition pins
lines = ["register,partition,side"]
for group in range(4):
    lines.append(f"u_deskew_wr{group}/data0[0]$_DFF_P_,u_group{group},from_partition")
    lines.append(f"u_velocity/sum_q[0]$_DFF_P_,u_group{group},from_partition")
with open(os.path.join(folder, "interface_registers.csv"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
