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
    schedule = common.read_schedule(options.schedule)
    common.progress(f"skew_schedule: {len(schedule)} scheduled offsets in {options.schedule}")
    ports = port_registers(options)
    misses = []

    # Targets and port registers
    for instance, target, reason in schedule:
        if abs(target) > options.offset_limit_ps:
            misses.append(f"{instance} target {target:+g} ps is outside +-{options.offset_limit_ps:g}")
        local = next((instance[len(name) + 1:] for name in partitions if instance.startswith(name + "/")), None)
        if local is not None and local in ports:
            misses.append(f"{instance} is a partition port register")

    # Achieved offsets and unlisted registers at each corner
    scheduled = {row[0] for row in schedule}
    worst_error = 0.0
    worst_deviation = {}
    for corner in ("ss", "ff"):
        arrivals = common.read_arrivals(os.path.join(options.arrivals_dir, f"arrivals_{corner}.csv"), partitions,
                                       options.newer_than)
        registers = arrivals["registers"]
        middle = {name: (early + late) / 2 for name, (_, early, late) in registers.items()}
        unlisted = [name for name in registers if name not in scheduled]
        mean = sum(middle[name] for name in unlisted) / len(unlisted)
        if corner == "ss":
            for instance, target, reason in schedule:
                if instance not in middle:
                    misses.append(f"{instance} is not a {options.clock} register of the design")
                    continue
                error = middle[instance] - mean - target
                common.progress(f"skew_schedule: {instance} target {target:+g} ps, achieved "
                                f"{middle[instance] - mean:+.1f} ps at ss")
                worst_error = max(worst_error, abs(error))
                if abs(error) > options.tolerance_ps:
                    misses.append(f"{instance} is {error:+.1f} ps from its target")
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

    figure = (f"{len(schedule)} offsets, worst achieved error {worst_error:.1f} ps, largest unlisted deviation "
              + ", ".join(f"{corner} {value[0]:.1f}" for corner, value in worst_deviation.items()) + " ps")
    if misses:
        shown = misses[:5] + ([f"{len(misses) - 5} more"] if len(misses) > 5 else [])
        figure += " (misses: " + "; ".join(shown) + ")"
    return not misses, figure


arguments = common.parser("Scheduled clock offsets: range, port registers, achieved arrival, unlisted offsets")
arguments.add_argument("--schedule", default=os.path.join(common.ROOT, "constraints", "skew_schedule.csv"))
arguments.add_argument("--arrivals-dir", default=os.path.join(common.ROOT, "build", "checks", "flat_timing"),
                       help="folder with arrivals_ss.csv and arrivals_ff.csv")
arguments.add_argument("--partition-netlist", default=common.results("rdch_group", "6_final.v"))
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
