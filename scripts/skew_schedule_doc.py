#!/usr/bin/env python3
# Skew schedule document

import argparse
import os
import re
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import common  # noqa: E402
from common import CheckError  # noqa: E402

CORNERS = ("ss", "tt", "ff")
SLACK_CORNERS = ("ss", "ff")

# Registers of the paths that the specification names for offsets
PATH_GROUPS = (
    ("phase_accumulator", r"^u_group\d+/u_loop_filter/theta\[\d+\]",
     "phase accumulator", "``u_loop_filter/theta`` in each partition"),
    ("deskew_address_mask", r"^u_deskew_wr\d+/write_(address|lane|enable)\[\d+\]",
     "deskew address and mask", "``write_address``, ``write_lane`` and ``write_enable`` of each ``u_deskew_wr``"),
)


def progress(text):
    common.progress(f"skew_schedule_doc: {text}")


def bus(instance):
    """A register's bus: its flat name without bit indices and the synthesis suffix."""
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+_$", "", instance))


def achieved(schedule, options, sources):
    """Offsets from the mean of the unscheduled registers by corner: each scheduled register's, with its group,
    and the unscheduled register farthest from the mean."""
    partitions = options.partitions.split(",")
    scheduled = {row[0] for row in schedule}
    offsets = {}
    groups = {}
    farthest = {}
    for corner in CORNERS:
        path = os.path.join(options.arrivals_dir, f"arrivals_{corner}.csv")
        if corner == "tt" and not os.path.exists(path):
            progress(f"no {path}, so the TT column reads not timed")
            continue
        registers = common.read_arrivals(path, partitions, sources)["registers"]
        middle = {name: (early + late) / 2 for name, (_, early, late) in registers.items()}
        unlisted = [name for name in registers if name not in scheduled]
        if not unlisted:
            raise CheckError(f"{path}: every register is scheduled")
        mean = sum(middle[name] for name in unlisted) / len(unlisted)
        offsets[corner] = {}
        for instance, _, _ in schedule:
            if instance not in middle:
                raise CheckError(f"{instance} has no {options.clock} arrival in {path}")
            offsets[corner][instance] = middle[instance] - mean
            groups[instance] = registers[instance][0]
        name = max(unlisted, key=lambda name: abs(middle[name] - mean))
        farthest[corner] = (name, middle[name] - mean)
        progress(f"{corner}: {len(schedule)} scheduled of {len(registers)} registers, mean {mean:.1f} ps, "
                 f"farthest unscheduled {name} at {middle[name] - mean:+.1f} ps")
    return offsets, groups, farthest


def offset_rows(schedule, offsets, groups):
    """One row a bus, target and reason: registers, count, target, achieved by corner, reason."""
    rows = {}
    for instance, target, reason in schedule:
        key = (groups[instance], bus(instance), target, reason)
        rows.setdefault(key, []).append(instance)
    table = []
    for (group, name, target, reason), members in rows.items():
        cells = [f"``{name}`` ({group})", str(len(members)), f"{target:+g}"]
        for corner in CORNERS:
            if corner not in offsets:
                cells.append("not timed")
                continue
            values = [offsets[corner][member] for member in members]
            mean = sum(values) / len(values)
            if len(values) == 1:
                cells.append(f"{mean:+.1f}")
            else:
                cells.append(f"{mean:+.1f} ({min(values):+.1f} to {max(values):+.1f})")
        cells.append(reason)
        table.append(cells)
    return table


def slack_session(options, corner):
    settings = {
        "liberty_files": common.liberty_files(corner),
        "netlists": [options.partition_netlist, options.top_netlist],
        "top": options.top,
        "top_spef": options.top_spef,
        "partition_spef": options.partition_spef,
        "partitions": options.partitions.split(","),
        "sdc": options.sdc,
        "groups": [item for group in PATH_GROUPS for item in group[:2]],
        "report": os.path.join(options.work, f"paths_{corner}.rpt"),
    }
    log = os.path.join(options.work, f"paths_{corner}.log")
    progress(f"timing the named paths at {corner}, log {log}")
    text = common.run_tool("sta", settings, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "skew_schedule_paths.tcl"), log, options.timeout)
    found = common.figures(text)
    result = {}
    for group in PATH_GROUPS:
        count = int(common.number(found, f"{group[0]}_registers", f"{corner} session"))
        if count == 0:
            raise CheckError(f"{corner}: no register matches {group[1]}")
        result[(group[0], "registers")] = count
    for line in text.splitlines():
        if not line.startswith("PATH "):
            continue
        fields = line.split()
        if len(fields) == 5 and fields[4] == "none":
            raise CheckError(f"{corner}: no constrained path {' '.join(fields[1:4])}")
        if len(fields) != 7:
            raise CheckError(f"{corner}: unparsed line: {line}")
        group, direction, check, slack, start, end = fields[1:]
        result[(group, direction, check)] = (float(slack), start.rsplit("/", 1)[0], end)
    for group in PATH_GROUPS:
        for direction in ("into", "out_of"):
            for check in ("setup", "hold"):
                if (group[0], direction, check) not in result:
                    raise CheckError(f"{corner}: no {check} path {direction} {group[0]} (see {log})")
    progress(f"{corner}: " + ", ".join(f"{key[0]} {key[1]} {key[2]} {value[0]:+.1f} ps"
                                       for key, value in result.items() if len(key) == 3))
    return result


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def paragraph(text):
    return textwrap.fill(text, width=79, break_long_words=False, break_on_hyphens=False).splitlines() + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def document(options, schedule, offsets, groups, farthest, slacks):
    run = options.run
    source = os.path.relpath(os.path.abspath(options.schedule), common.ROOT)
    lines = textwrap.wrap(f".. Generated by scripts/skew_schedule_doc.py from {source} and the flat timing of run "
                          f"{run}. Do not edit it. Run make skew-schedule-doc RUN={run} to write it again.",
                          width=79, subsequent_indent="   ", break_long_words=False) + [""]
    lines += heading("Skew schedule", "=")
    lines += paragraph(
        "The clk_core trees of both levels are balanced, and a register is clocked away from the mean arrival "
        f"only where the skew schedule (``{source}``) lists it. This page is generated by "
        f"``scripts/skew_schedule_doc.py`` from the schedule and from the flat timing of run {run}. To bring it "
        "up to date, run ``make skew-schedule-doc RUN=rNN`` with the name of the run rather than edit it.")
    lines += paragraph(
        "An offset is the register's clock arrival, midway between its early and late arrival, less the mean "
        "arrival of every unscheduled clk_core register of the flat design at the same corner. The plan gives "
        "the limits on offsets in its section Clock trees.")

    lines += heading("Scheduled offsets", "-")
    if schedule:
        rows = offset_rows(schedule, offsets, groups)
        text = (f"Run {run} schedules {len(schedule)} clk_core offsets in {len(rows)} groups of registers. "
                "Each achieved offset is the mean over the group in ps, with the range of its registers in "
                "parentheses.")
        if "tt" not in offsets:
            text += " The flat timing of this run has no TT arrivals."
        lines += paragraph(text)
        lines += list_table(["Registers", "Count", "Target (ps)", "SS", "TT", "FF", "Reason"], rows,
                            (22, 6, 8, 14, 14, 14, 22))
    else:
        lines += paragraph(
            f"No clk_core offset is scheduled in run {run}. Every clk_core register is clocked from the balanced "
            "tree, and the skew limits outside scheduled offsets apply to all of them.")
    far = [f"``{name}`` at {offset:+.1f} ps at {corner.upper()}" for corner, (name, offset) in farthest.items()]
    lines += paragraph("The unscheduled clk_core register farthest from the mean arrival is "
                       + ", ".join(far[:-1]) + (" and " if len(far) > 1 else "") + far[-1] + ".")

    lines += heading("Paths named for offsets", "-")
    lines += paragraph(
        "The specification allows offsets on two paths. One is the update of the group phase accumulator, a "
        "one-cycle recurrence in each partition. The other is the deskew write stage, which forms each track's "
        "address and mask in the cycle before the SRAM. A late clock on these registers adds to the setup slack "
        "of the paths into them and takes as much from the paths out of them. It also takes hold slack from the "
        "paths into them, which costs hold buffers at FF. A path from one of these registers to another keeps "
        "its slack.")
    counts = {group[0]: slacks["ss"][(group[0], "registers")] for group in PATH_GROUPS}
    lines += paragraph(
        f"The phase accumulator is {PATH_GROUPS[0][3]} ({counts[PATH_GROUPS[0][0]]} registers). The deskew "
        f"address and mask are {PATH_GROUPS[1][3]} ({counts[PATH_GROUPS[1][0]]} registers). The table gives "
        f"the worst slack in ps in functional mode, from sta on the flat netlists and extracted parasitics of run "
        f"{run}. Paths that end on a scan data or scan enable pin are left out.")
    rows = []
    for key, label in ((group[0], group[2]) for group in PATH_GROUPS):
        for direction, words in (("into", "Into the"), ("out_of", "Out of the")):
            cells = [f"{words} {label}"]
            for corner in SLACK_CORNERS:
                for check in ("setup", "hold"):
                    cells.append(f"{slacks[corner][(key, direction, check)][0]:+.1f}")
            rows.append(cells)
    lines += list_table(["Path", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows, (32, 17, 17, 17, 17))
    lines += paragraph("The worst setup path at SS and the worst hold path at FF of each row start at these "
                       "registers and end at these pins.")
    rows = []
    for key, label in ((group[0], group[2]) for group in PATH_GROUPS):
        for direction, words in (("into", "Into the"), ("out_of", "Out of the")):
            setup = slacks["ss"][(key, direction, "setup")]
            hold = slacks["ff"][(key, direction, "hold")]
            rows.append([f"{words} {label}", f"``{setup[1]}`` to ``{setup[2]}``", f"``{hold[1]}`` to ``{hold[2]}``"])
    lines += list_table(["Path", "Setup SS", "Hold FF"], rows, (20, 40, 40))
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    arguments = argparse.ArgumentParser(description="Write the skew schedule document from the schedule and flat timing")
    arguments.add_argument("--run", required=True, help="name of the run whose databases made the flat timing, rNN")
    arguments.add_argument("--schedule", default=os.path.join(common.ROOT, "constraints", "skew_schedule.csv"))
    arguments.add_argument("--arrivals-dir", default=os.path.join(common.ROOT, "build", "checks", "flat_timing"))
    arguments.add_argument("--top", default="rdch_top")
    arguments.add_argument("--top-netlist", required=True)
    arguments.add_argument("--partition-netlist", required=True)
    arguments.add_argument("--top-spef", required=True)
    arguments.add_argument("--partition-spef", required=True)
    arguments.add_argument("--partitions", default=",".join(common.PARTITIONS))
    arguments.add_argument("--sdc", default=os.path.join(common.ROOT, "constraints", "rdch_top_func.sdc"))
    arguments.add_argument("--clock", default="clk_core")
    arguments.add_argument("--work", default=os.path.join(common.ROOT, "build", "handoff", "skew_schedule"))
    arguments.add_argument("--out", default=os.path.join(common.ROOT, "doc", "skew_schedule.rst"))
    arguments.add_argument("--timeout", type=int, default=3600)
    options = arguments.parse_args()

    try:
        if not re.fullmatch(r"r\d\d", options.run):
            raise CheckError(f"run name {options.run} is not of the form rNN")
        sources = [options.top_netlist, options.partition_netlist, options.top_spef, options.partition_spef]
        for path in sources + [options.sdc]:
            common.need_file(path, "input")
        os.makedirs(options.work, exist_ok=True)

        # Read the schedule and the arrivals
        schedule = common.read_schedule(options.schedule)
        progress(f"{len(schedule)} scheduled offsets in {options.schedule}")
        offsets, groups, farthest = achieved(schedule, options, sources)

        # Time the named paths at SS and FF
        with ThreadPoolExecutor(max_workers=2) as pool:
            slacks = dict(zip(SLACK_CORNERS, pool.map(lambda corner: slack_session(options, corner), SLACK_CORNERS)))

        # Write the document
        text = document(options, schedule, offsets, groups, farthest, slacks)
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out + ".new", "w") as handle:
            handle.write(text)
        os.replace(options.out + ".new", options.out)
    except CheckError as fault:
        progress(f"FAIL {fault}")
        return 1
    progress(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
