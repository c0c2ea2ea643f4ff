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


def partition_rows(arrivals, scheduled, interface, partitions):
    """Per partition: its own insertion and skew, and the arrivals of the top registers that face it.

    Means and the facing registers' arrivals are taken midway between early and late, relative to the
    mean of every unscheduled register.
    """
    registers = arrivals["registers"]
    middle = {name: (early + late) / 2 for name, (_, early, late) in registers.items()}
    unscheduled = [name for name in registers if name not in scheduled]
    mean = sum(middle[name] for name in unscheduled) / len(unscheduled)
    rows = []
    for partition in partitions:
        members = [name for name in unscheduled if registers[name][0] == partition]
        if not members:
            raise CheckError(f"every register of {partition} is scheduled")
        pin_late = arrivals["pins"][partition][1]
        facing = [name for name, sides in interface.items() if partition in sides and name in registers]
        if not facing:
            raise CheckError(f"no top register facing {partition} has an arrival")
        offsets = [middle[name] - mean for name in facing]
        rows.append({
            "partition": partition,
            "pin_ps": pin_late,
            "insertion_ps": max(registers[name][2] for name in members) - pin_late,
            "skew_ps": max(middle[name] for name in members) - min(middle[name] for name in members),
            "mean_ps": sum(middle[name] for name in members) / len(members) - mean,
            "facing": len(facing),
            "facing_scheduled": sum(name in scheduled for name in facing),
            "facing_min_ps": min(offsets),
            "facing_max_ps": max(offsets),
            "facing_mean_ps": sum(offsets) / len(offsets),
        })
    return rows


COLUMNS = ("pin_ps", "insertion_ps", "skew_ps", "mean_ps", "facing", "facing_scheduled",
           "facing_min_ps", "facing_max_ps", "facing_mean_ps")


def print_table(corner, rows):
    common.progress(f"clock_tree: {corner} partitions and the top registers facing them, ps; means and facing "
                    f"arrivals relative to the mean of all unscheduled registers")
    common.progress(f"clock_tree: {'partition':<10}{'pin':>7}{'insertion':>10}{'skew':>7}{'mean':>7}{'facing':>8}"
                    f"{'scheduled':>10}{'facing min':>12}{'facing max':>12}{'facing mean':>13}")
    for row in rows:
        common.progress(f"clock_tree: {row['partition']:<10}{row['pin_ps']:7.1f}{row['insertion_ps']:10.1f}"
                        f"{row['skew_ps']:7.1f}{row['mean_ps']:+7.1f}{row['facing']:8d}{row['facing_scheduled']:10d}"
                        f"{row['facing_min_ps']:+12.1f}{row['facing_max_ps']:+12.1f}{row['facing_mean_ps']:+13.1f}")


def facing_registers(options, partitions):
    if options.interface:
        common.progress(f"clock_tree: reading the top registers at the partition pins from {options.interface}")
        return common.read_interface(options.interface, partitions)
    return common.interface_registers(options.top_netlist, options.partition_liberty, options.top, partitions,
                                      options.out, options.timeout)


def body(options):
    partitions = options.partitions.split(",")
    scheduled = {row[0] for row in common.read_schedule(options.schedule)}
    limits = {
        "partition_insertion": options.partition_insertion_ps,
        "top_insertion": options.top_insertion_ps,
        "partition_skew": options.partition_skew_ps,
        "hierarchy_skew": options.hierarchy_skew_ps,
    }
    os.makedirs(options.out, exist_ok=True)
    interface = facing_registers(options, partitions)
    misses = []
    parts = []
    table = []
    for corner in options.corners.split(","):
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
        rows = partition_rows(arrivals, scheduled, interface, partitions)
        print_table(corner, rows)
        table += [dict(row, corner=corner) for row in rows]

    # Write the partition table
    output = os.path.join(options.out, "partitions.csv")
    with open(output, "w") as handle:
        handle.write("corner,partition," + ",".join(COLUMNS) + "\n")
        for row in table:
            values = [f"{row[name]:.1f}" if name.endswith("_ps") else str(row[name]) for name in COLUMNS]
            handle.write(f"{row['corner']},{row['partition']}," + ",".join(values) + "\n")
    common.progress(f"clock_tree: partition table in {output}")

    figure = "; ".join(parts) + " ps"
    if misses:
        figure += " (misses: " + ", ".join(misses) + ")"
    return not misses, figure


arguments = common.parser("clk_core insertion delay and skew, from the flat timing's clock arrivals")
arguments.add_argument("--arrivals-dir", default=os.path.join(common.ROOT, "build", "checks", "flat_timing"),
                       help="folder with arrivals_CORNER.csv of each corner")
arguments.add_argument("--schedule", default=os.path.join(common.ROOT, "constraints", "skew_schedule.csv"))
arguments.add_argument("--partitions", default=",".join(common.PARTITIONS))
arguments.add_argument("--corners", default="ss,tt,ff", help="corners whose arrivals are read")
arguments.add_argument("--top", default="rdch_top")
arguments.add_argument("--top-netlist", default=common.results("rdch_top", "6_final.v"),
                       help="top netlist in which the registers facing each partition are found")
arguments.add_argument("--partition-liberty", default=os.path.join(common.ROOT, "build", "flow", "rdch_group",
                                                                   "abstract", "rdch_group_ss.lib"))
arguments.add_argument("--interface", help="registers facing each partition as register,partition,side, "
                       "in place of tracing the top netlist")
arguments.add_argument("--out", default=os.path.join(common.ROOT, "build", "checks", "clock_tree"))
arguments.add_argument("--timeout", type=int, default=1800)
arguments.add_argument("--newer-than", nargs="*", default=[], metavar="FILE",
                       help="inputs of the flat timing; arrivals older than any of them fail")
arguments.add_argument("--partition-insertion-ps", type=float, default=350.0)
arguments.add_argument("--top-insertion-ps", type=float, default=595.0)
arguments.add_argument("--partition-skew-ps", type=float, default=80.0)
arguments.add_argument("--hierarchy-skew-ps", type=float, default=100.0)

if __name__ == "__main__":
    common.main("clock_tree", body, arguments)
