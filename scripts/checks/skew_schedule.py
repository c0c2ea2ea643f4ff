#!/usr/bin/env python3
# Scheduled clock offsets against the routed tree

import os

import common
from common import CheckError


def port_registers(options):
    output = os.path.join(options.out, "port_registers.txt")
    settings = {
        "liberty_files": common.liberty_files("ss"),
        "netlist": common.need_file(options.partition_netlist, "partition netlist"),
        "top": "rdch_group",
        "sdc": common.need_file(options.partition_sdc, "partition constraints"),
        "output": output,
    }
    common.progress(f"skew_schedule: finding the partition's port registers in {options.partition_netlist}")
    text = common.run_tool("sta", settings, os.path.join(os.path.dirname(__file__), "port_registers.tcl"),
                           os.path.join(options.out, "port_registers.log"), options.timeout)
    found = common.figures(text)
    count = int(common.number(found, "port_registers", "port register session"))
    if count == 0:
        raise CheckError("no port registers found in the partition")
    names = {line.rsplit(" ", 1)[0] for line in open(output).read().splitlines() if line.strip()}
    if len(names) != count:
        raise CheckError(f"{output} holds {len(names)} names, the session counted {count}")
    common.progress(f"skew_schedule: {count} port registers of {int(common.number(found, 'registers', 'port register session'))}")
    return names


def body(options):
    partitions = options.partitions.split(",")
    corners = options.corners.split(",")
    schedule = common.read_schedule(options.schedule)
    if schedule:
        common.progress(f"skew_schedule: {len(schedule)} scheduled offsets in {options.schedule}")
    else:
        common.progress(f"skew_schedule: no scheduled offsets in {options.schedule}, so every register "
                        f"is held to the skew limits")
    ports = port_registers(options)
    interface = common.interface_registers(options.top_netlist, options.partition_liberty, options.top, partitions,
                                           options.out, options.timeout)
    misses = []

    # Targets, port registers and the top registers at the partition pins
    for instance, target, reason in schedule:
        if abs(target) > options.offset_limit_ps:
            misses.append(f"{instance} target {target:+g} ps is outside +-{options.offset_limit_ps:g}")
        local = next((instance[len(name) + 1:] for name in partitions if instance.startswith(name + "/")), None)
        if local is not None and local in ports:
            misses.append(f"{instance} is a partition port register")
        if instance in interface:
            misses.append(f"{instance} is a top register at the pins of {'+'.join(sorted(interface[instance]))}")

    # Achieved offsets and unlisted registers at each corner
    scheduled = {row[0] for row in schedule}
    worst_error = {}
    worst_deviation = {}
    facing = None
    for corner in corners:
        arrivals = common.read_arrivals(os.path.join(options.arrivals_dir, f"arrivals_{corner}.csv"), partitions,
                                       options.newer_than)
        registers = arrivals["registers"]
        if facing is None:
            facing = [name for name in interface if name in registers]
            if not facing:
                raise CheckError(f"none of the {len(interface)} top registers at the partition pins has a "
                                 f"{options.clock} arrival")
            for partition in partitions:
                count = sum(partition in interface[name] for name in facing)
                common.progress(f"skew_schedule: {count} top {options.clock} registers at the pins of {partition}")
            common.progress(f"skew_schedule: {len(facing)} top {options.clock} registers at partition pins, "
                            f"of {len(interface)} top registers there on any clock")
        middle = {name: (early + late) / 2 for name, (_, early, late) in registers.items()}
        unlisted = [name for name in registers if name not in scheduled]
        mean = sum(middle[name] for name in unlisted) / len(unlisted)
        worst_error[corner] = 0.0
        for instance, target, reason in schedule:
            if instance not in middle:
                if corner == corners[0]:
                    misses.append(f"{instance} is not a {options.clock} register of the design")
                continue
            error = middle[instance] - mean - target
            common.progress(f"skew_schedule: {instance} target {target:+g} ps, achieved "
                            f"{middle[instance] - mean:+.1f} ps at {corner}")
            worst_error[corner] = max(worst_error[corner], abs(error))
            if abs(error) > options.tolerance_ps:
                misses.append(f"{instance} is {error:+.1f} ps from its target at {corner}")
        deviation = (0.0, "")
        for group in set(registers[name][0] for name in unlisted):
            members = [name for name in unlisted if registers[name][0] == group]
            limit = options.hierarchy_skew_ps if group == "top" else options.partition_skew_ps
            group_mean = mean if group == "top" else sum(middle[name] for name in members) / len(members)
            for name in members:
                for reference, bound in ((group_mean, limit), (mean, options.hierarchy_skew_ps)):
                    off = middle[name] - reference
                    if abs(off) > deviation[0]:
                        deviation = (abs(off), name)
                    if abs(off) > bound:
                        misses.append(f"{corner} unlisted {name} is {off:+.1f} ps from the mean (limit {bound:g})")
                        break
        worst_deviation[corner] = deviation
        common.progress(f"skew_schedule: {corner} largest unlisted deviation {deviation[0]:.1f} ps at {deviation[1]}")

    deviations = ", ".join(f"{corner} {value[0]:.1f}" for corner, value in worst_deviation.items())
    if schedule:
        errors = ", ".join(f"{corner} {value:.1f}" for corner, value in worst_error.items())
        figure = f"{len(schedule)} offsets, worst achieved error {errors} ps"
    else:
        figure = "no scheduled offsets"
    figure += f", {len(facing)} top registers at partition pins, largest unlisted deviation {deviations} ps"
    if misses:
        shown = misses[:5] + ([f"{len(misses) - 5} more"] if len(misses) > 5 else [])
        figure += " (misses: " + "; ".join(shown) + ")"
    return not misses, figure


arguments = common.parser("Scheduled clock offsets: range, port and interface registers, achieved arrival, "
                          "unlisted offsets")
arguments.add_argument("--schedule", default=os.path.join(common.ROOT, "constraints", "skew_schedule.csv"))
arguments.add_argument("--arrivals-dir", default=os.path.join(common.ROOT, "build", "checks", "flat_timing"),
                       help="folder with arrivals_CORNER.csv of each corner")
arguments.add_argument("--corners", default="ss,tt,ff", help="corners whose arrivals are read")
arguments.add_argument("--partition-netlist", default=common.results("rdch_group", "6_final.v"))
arguments.add_argument("--top", default="rdch_top")
arguments.add_argument("--top-netlist", default=common.results("rdch_top", "6_final.v"),
                       help="top netlist in which the registers at the partition pins are found")
arguments.add_argument("--partition-liberty", default=os.path.join(common.ROOT, "build", "flow", "rdch_group",
                                                                   "abstract", "rdch_group_ss.lib"))
arguments.add_argument("--partition-sdc", default=os.path.join(common.ROOT, "constraints", "rdch_group_func.sdc"))
arguments.add_argument("--partitions", default=",".join(common.PARTITIONS))
arguments.add_argument("--newer-than", nargs="*", default=[], metavar="FILE",
                       help="inputs of the flat timing; arrivals older than any of them fail")
arguments.add_argument("--clock", default="clk_core")
arguments.add_argument("--offset-limit-ps", type=float, default=120.0)
arguments.add_argument("--tolerance-ps", type=float, default=20.0)
arguments.add_argument("--partition-skew-ps", type=float, default=80.0)
arguments.add_argument("--hierarchy-skew-ps", type=float, default=100.0)
arguments.add_argument("--out", default=os.path.join(common.ROOT, "build", "checks", "skew_schedule"))
arguments.add_argument("--timeout", type=int, default=1800)

if __name__ == "__main__":
    common.main("skew_schedule", body, arguments)
