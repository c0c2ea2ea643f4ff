#!/usr/bin/env python3
# clk_core insertion delay and skew through the hierarchy

import os

import common
from common import CheckError


def corner_figures(arrivals, scheduled):
    """Insertion is the late arrival; skew is the spread of the arrivals midway between early and late."""
    registers = {name: value for name, value in arrivals["registers"].items() if name not in scheduled}
    if not registers:
        raise CheckError("every register is scheduled")
    groups = {}
    for name, (group, early, late) in registers.items():
        groups.setdefault(group, []).append((name, early, late))

    partition_insertion = (float("-inf"), "")
    partition_skew = (float("-inf"), "")
    for group, members in groups.items():
        if group == "top":
            continue
        pin_late = arrivals["pins"][group][1]
        name, _, late = max(members, key=lambda member: member[2])
        if late - pin_late > partition_insertion[0]:
            partition_insertion = (late - pin_late, name)
        middles = [(early + late) / 2 for _, early, late in members]
        if max(middles) - min(middles) > partition_skew[0]:
            partition_skew = (max(middles) - min(middles), group)

    name, (_, _, late) = max(registers.items(), key=lambda item: item[1][2])
    top_insertion = (late, name)
    middles = [(early + late) / 2 for _, early, late in registers.values()]
    hierarchy_skew = max(middles) - min(middles)
    return {
        "partition_insertion": partition_insertion,
        "top_insertion": top_insertion,
        "partition_skew": partition_skew,
        "hierarchy_skew": (hierarchy_skew, f"{len(registers)} registers"),
    }


def body(options):
    partitions = options.partitions.split(",")
    scheduled = {row[0] for row in common.read_schedule(options.schedule)}
    limits = {
        "partition_insertion": options.partition_insertion_ps,
        "top_insertion": options.top_insertion_ps,
        "partition_skew": options.partition_skew_ps,
        "hierarchy_skew": options.hierarchy_skew_ps,
    }
    misses = []
    parts = []
    for corner in ("ss", "ff"):
        path = os.path.join(options.arrivals_dir, f"arrivals_{corner}.csv")
        common.progress(f"clock_tree: reading {path}")
        arrivals = common.read_arrivals(path, partitions, options.newer_than)
        found = corner_figures(arrivals, scheduled)
        for name, (value, where) in found.items():
            common.progress(f"clock_tree: {corner} {name.replace('_', ' ')} {value:.1f} ps "
                            f"(limit {limits[name]:g}) at {where}")
            if value > limits[name]:
                misses.append(f"{corner} {name.replace('_', ' ')} {value:.1f} > {limits[name]:g}")
        parts.append(f"{corner}: insertion partition {found['partition_insertion'][0]:.1f} "
                     f"top {found['top_insertion'][0]:.1f}, skew partition {found['partition_skew'][0]:.1f} "
                     f"hierarchy {found['hierarchy_skew'][0]:.1f}")
    figure = "; ".join(parts) + " ps"
    if misses:
        figure += " (misses: " + ", ".join(misses) + ")"
    return not misses, figure


arguments = common.parser("clk_core insertion delay and skew, from the flat timing's clock arrivals")
arguments.add_argument("--arrivals-dir", default=os.path.join(common.ROOT, "build", "checks", "flat_timing"),
                       help="folder with arrivals_ss.csv and arrivals_ff.csv")
arguments.add_argument("--schedule", default=os.path.join(common.ROOT, "constraints", "skew_schedule.csv"))
arguments.add_argument("--partitions", default=",".join(common.PARTITIONS))
arguments.add_argument("--newer-than", nargs="*", default=[], metavar="FILE",
                       help="inputs of the flat timing; arrivals older than any of them fail")
arguments.add_argument("--partition-insertion-ps", type=float, default=350.0)
arguments.add_argument("--top-insertion-ps", type=float, default=595.0)
arguments.add_argument("--partition-skew-ps", type=float, default=80.0)
arguments.add_argument("--hierarchy-skew-ps", type=float, default=100.0)

if __name__ == "__main__":
    common.main("clock_tree", body, arguments)
