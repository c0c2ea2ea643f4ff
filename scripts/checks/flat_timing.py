#!/usr/bin/env python3
# Flat timing across the hierarchy

import os
from concurrent.futures import ThreadPoolExecutor

import common
from common import CheckError

# The targets time setup and hold at SS and FF only. TT is run in the arrivals
# mode for its clock arrivals, and its slack is reported without a limit.
TIMED_CORNERS = ("ss", "ff")
COUNTS = ("unannotated_drivers", "partially_annotated_drivers", "unclocked_registers", "unconstrained_endpoints")

# Shift mode leaves the data pins of scan flops unconstrained, so that count is
# only reported.
FAILING_COUNTS = COUNTS[:3]


def session(options, mode, corner):
    report_dir = os.path.join(options.out, mode)
    os.makedirs(report_dir, exist_ok=True)
    arrivals = os.path.join(options.out, f"arrivals_{corner}.csv") if mode == options.arrivals_mode else ""
    settings = {
        "corner": corner,
        "liberty_files": common.liberty_files(corner),
        "netlists": [options.partition_netlist, options.top_netlist],
        "top": options.top,
        "top_spef": options.top_spef,
        "partition_spef": options.partition_spef,
        "partitions": options.partitions.split(","),
        "sdc": options.sdc.format(mode=mode),
        "report_dir": report_dir,
        "arrivals": arrivals,
        "arrival_clock": options.clock,
    }
    log = os.path.join(report_dir, f"sta_{corner}.log")
    common.progress(f"flat_timing: {mode} at {corner}, log {log}")
    text = common.run_tool("sta", settings, os.path.join(os.path.dirname(__file__), "flat_timing.tcl"), log,
                           options.timeout)
    found = common.figures(text)
    where = f"{mode} {corner}"
    result = {}
    for name in ("setup_ps", "hold_ps"):
        if found.get(name) == "none":
            raise CheckError(f"{where}: no constrained {name[:-3]} path")
        result[name] = common.number(found, name, where)
    for name in COUNTS:
        result[name] = int(common.number(found, name, where))
    if arrivals:
        result["arrival_registers"] = int(common.number(found, "arrival_registers", where))
    counts = ", ".join(f"{result[name]} {name.replace('_', ' ')}" for name in COUNTS)
    common.progress(f"flat_timing: {where}: setup {result['setup_ps']:+.1f} ps, hold {result['hold_ps']:+.1f} ps, "
                    f"{counts}")
    return result


def body(options):
    inputs = {"top netlist": options.top_netlist, "partition netlist": options.partition_netlist,
              "top SPEF": options.top_spef, "partition SPEF": options.partition_spef}
    for what, path in inputs.items():
        common.need_file(path, what)
    modes = options.modes.split(",")
    for mode in modes:
        common.need_file(options.sdc.format(mode=mode), f"{mode} constraints")
    corners = options.corners.split(",")
    unknown = [corner for corner in corners if corner not in ("ss", "tt", "ff")]
    if unknown:
        raise CheckError(f"unknown corners {unknown}")
    jobs = [(mode, corner) for mode in modes for corner in corners
            if corner in TIMED_CORNERS or mode == options.arrivals_mode]
    if not jobs:
        raise CheckError(f"no session: corners {options.corners} in modes {options.modes}")

    # Remove the arrivals of an earlier run, so that a failed session leaves none behind
    for corner in corners:
        stale = os.path.join(options.out, f"arrivals_{corner}.csv")
        if os.path.exists(stale):
            os.remove(stale)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        outcomes = dict(zip(jobs, pool.map(lambda job: session(options, *job), jobs)))

    misses = []
    parts = []
    for mode in modes:
        if not any(job[0] == mode for job in jobs):
            continue
        timed = [corner for corner in corners if corner in TIMED_CORNERS]
        slacks = []
        for name in ("setup", "hold"):
            values = []
            for corner in timed:
                slack = outcomes[(mode, corner)][f"{name}_ps"]
                values.append(f"{corner} {slack:+.1f}")
                if slack < 0:
                    misses.append(f"{mode} {name} {corner}")
            if values:
                slacks.append(f"{name} " + " ".join(values))
        if "tt" in corners and mode == options.arrivals_mode:
            slacks.append("tt arrivals only")
        parts.append(f"{mode}: " + ", ".join(slacks))
        for corner in corners:
            if (mode, corner) not in outcomes:
                continue
            outcome = outcomes[(mode, corner)]
            for name in FAILING_COUNTS:
                if outcome[name]:
                    misses.append(f"{mode} {corner} {outcome[name]} {name.replace('_', ' ')}")
            if outcome.get("arrival_registers") == 0:
                misses.append(f"{mode} {corner} no {options.clock} register arrivals")
    figure = "; ".join(parts) + (" ps" if any(corner in TIMED_CORNERS for corner in corners) else "")
    if misses:
        figure += " (misses: " + ", ".join(misses) + ")"
    return not misses, figure


arguments = common.parser("Setup and hold of the flat hierarchy, SS and FF, in every mode; clock arrivals")
arguments.add_argument("--top", default="rdch_top")
arguments.add_argument("--top-netlist", default=common.results("rdch_top", "6_final.v"))
arguments.add_argument("--partition-netlist", default=common.results("rdch_group", "6_final.v"))
arguments.add_argument("--top-spef", default=common.results("rdch_top", "6_final.spef"))
arguments.add_argument("--partition-spef", default=common.results("rdch_group", "6_final.spef"))
arguments.add_argument("--partitions", default=",".join(common.PARTITIONS))
arguments.add_argument("--sdc", default=os.path.join(common.ROOT, "constraints", "rdch_top_{mode}.sdc"),
                       help="constraints of each mode, with {mode} in the path")
arguments.add_argument("--modes", default="func,shift")
arguments.add_argument("--corners", default="ss,tt,ff", help="tt runs in the arrivals mode only")
arguments.add_argument("--clock", default="clk_core")
arguments.add_argument("--arrivals-mode", default="func", help="mode whose clock arrivals are written")
arguments.add_argument("--out", default=os.path.join(common.ROOT, "build", "checks", "flat_timing"))
arguments.add_argument("--jobs", type=int, default=2)
arguments.add_argument("--timeout", type=int, default=5400)

if __name__ == "__main__":
    common.main("flat_timing", body, arguments)
