#!/usr/bin/env python3
# Resolved constraints that the hand-off must refuse

import os
import shutil
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from handoff import unresolved  # noqa: E402

COMMITTED = os.path.join(ROOT, "constraints", "rdch_group_func.sdc")
HEADER = """current_design rdch_group
create_clock -name clk_core -period 888.9000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
"""
RESOLVED = HEADER + """set_output_delay 533.0000 -clock [get_clocks {clk_core}] -max -add_delay \
-reference_pin [get_pins {u_equalizer.u_coef.g_entry[2].value[1]$_SDFF_PP0_/CLK}] [get_ports {vel_group_skew[9]}]
"""
HELPER_CALL = RESOLVED + """set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {vel_group_skew[9]}]
"""
BEFORE_TREE = HEADER + """set_output_delay 533.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {vel_group_skew[9]}]
"""


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    work = os.path.abspath(sys.argv[1])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    cases = [
        ("missing", os.path.join(work, "missing.sdc"), "resolved constraints is missing"),
        ("empty", write(os.path.join(work, "empty.sdc"), ""), "resolved constraints is empty"),
        ("committed", shutil.copyfile(COMMITTED, os.path.join(work, "committed.sdc")), "still sources /opt/signoff/sdc.tcl"),
        ("helper_call", write(os.path.join(work, "helper_call.sdc"), HELPER_CALL), "still calls at_mean_arrival"),
        ("before_tree", write(os.path.join(work, "before_tree.sdc"), BEFORE_TREE), "has no -reference_pin"),
    ]
    wrong = 0
    for name, path, expected in cases:
        fault = unresolved(path, COMMITTED)
        print(f"unresolved-sdc: {name}: {fault or 'accepted'}")
        if not fault or expected not in fault:
            print(f"unresolved-sdc: {name} should have failed with '{expected}'")
            wrong += 1

    # A file resolved on the tree must still pass
    fault = unresolved(write(os.path.join(work, "resolved.sdc"), RESOLVED), COMMITTED)
    print(f"unresolved-sdc: resolved: {fault or 'accepted'}")
    if fault:
        wrong += 1

    if wrong:
        print(f"unresolved-sdc: {wrong} case(s) went the wrong way")
        return 1
    print(f"unresolved-sdc: the check refused all {len(cases)} bad files and accepted the resolved one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
