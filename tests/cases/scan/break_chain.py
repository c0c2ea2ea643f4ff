#!/usr/bin/env python3
# Netlist copy with one scan chain broken

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_shift  # noqa: E402


def instance_span(text, name):
    for written in ("\\" + name + " ", name + " "):
        match = re.search(r"(?m)^\s*\w+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            end = text.index(");", match.end())
            return match.start(), end + 2
    raise SystemExit(f"break_chain: instance {name} not found")


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain of a partition netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=("si", "se"), required=True,
                        help="si: drop the SI connection of a flop in chain 3; se: tie SE low on a flop in chain 4")
    arguments = parser.parse_args()

    # Trace the chains of the source netlist
    models, sequential, cell_ports = scan_shift.cell_library(
        os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell"))
    modules = {module.name: module for module in scan_shift.read_modules(arguments.netlist)}
    design = scan_shift.Design(modules, "rdch_group", cell_ports)
    design.index()
    chains, _ = scan_shift.trace_chains(design, 5)
    number = 3 if arguments.fault == "si" else 4
    flops = chains[number]["flops"]
    if chains[number]["error"] or len(flops) < 3:
        raise SystemExit(f"break_chain: chain {number} of {arguments.netlist} does not trace")
    victim = flops[len(flops) // 2]

    # Edit the one instance
    with open(arguments.netlist) as handle:
        text = handle.read()
    start, end = instance_span(text, victim)
    statement = text[start:end]
    if arguments.fault == "si":
        changed = re.sub(r",?\s*\.SI\([^()]*\)", "", statement)
    else:
        changed = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", statement)
    if changed == statement:
        raise SystemExit(f"break_chain: pin not found on {victim}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"break_chain: {arguments.fault} fault on {victim}, flop {len(flops) // 2 + 1} of {len(flops)} "
          f"in chain {number}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
