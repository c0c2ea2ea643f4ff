#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
VIEWS_SCRIPT = os.path.join(ROOT, "scripts", "handoff_views.tcl")
CORNERS = {"ss": "WC", "tt": "TC", "ff": "BC"}
RESULTS = ("6_final.gds", "6_final.odb", "6_final.v", "6_final.spef")
MODES = ("func", "shift")
MODE_NAMES = {"func": "functional mode", "shift": "scan shift"}
SIGNOFF_HELPERS = ("at_mean_arrival", "mean_clock_arrival")

# The resolved SDC counts each port from the register nearest its clock's mean
# arrival at this corner. Signoff picks that register again at each corner, so
# at SS and FF a port can be a few ps off from signoff's own budget.
RESOLVE_CORNER = "tt"


class HandoffError(Exception):
    """An input or a view that is missing, empty or stale, or a session that failed."""


def progress(text):
    print(f"handoff: {text}", flush=True)


def relative(path):
    return os.path.relpath(path, ROOT)


def problem(path, what):
    """Why a file can't be used, or None."""
    if not os.path.isfile(path):
        return f"{what} is missing: {relative(path)}"
    if os.path.getsize(path) == 0:
        return f"{what} is empty: {relative(path)}"
    return None


def check_inputs(options, views):
    """Fail with every missing, empty or stale input at once."""
    level = options.level
    inputs = [(os.path.join(options.results, name), f"{level} result {name}") for name in RESULTS]
    inputs += [(committed_sdc(level, mode), f"{level} {mode} constraints") for mode in MODES]
    inputs += [(options.schedule, "skew schedule"), (options.report, f"{level} signoff report")]
    inputs += [(path, "report of a signoff run that reads these views") for path in options.read_by]
    inputs += [(path, f"{corner} macro Liberty") for corner in CORNERS for path in macro_liberty(options, corner)]
    if options.views:
        inputs += [(os.path.join(options.views, name), f"{level} view {name}") for name in views]
    faults = [fault for fault in (problem(path, what) for path, what in inputs) if fault]

    # Require copied views newer than the database and parasitics they were written from
    if options.views and not faults:
        for name in views:
            view = os.path.join(options.views, name)
            for source in ("6_final.odb", "6_final.spef"):
                if os.path.getmtime(view) < os.path.getmtime(os.path.join(options.results, source)):
                    faults.append(f"{relative(view)} is older than {relative(os.path.join(options.results, source))}")
    if faults:
        raise HandoffError("; ".join(faults))


def committed_sdc(level, mode):
    return os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc")


def unresolved(path, committed):
    """Why a resolved SDC can't be handed off, or None."""
    fault = problem(path, "resolved constraints")
    if fault:
        return fault
    text = open(path).read()
    sourced = re.search(r"(?:^|[;\[])\s*source\s+(\S+)", text, re.MULTILINE)
    if sourced:
        return f"{relative(path)} still sources {sourced.group(1)}"
    for helper in SIGNOFF_HELPERS:
        if helper in text:
            return f"{relative(path)} still calls {helper}"

    # A mode resolved before the tree was built counts its ports from the clock pin
    if "at_mean_arrival" in open(committed).read() and "-reference_pin" not in text:
        return f"{relative(path)} has no -reference_pin, so it was resolved without the clock tree"
    return None


def macro_liberty(options, corner):
    return [pattern.format(corner=corner) for pattern in options.macro_liberty]


def kit_liberty(options, corner):
    """The kit's Liberty files of one corner, as the level's flow configuration lists them."""
    variable = f"{CORNERS[corner]}_NLDM_LIB_FILES"
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/{options.level}/config.mk", f"WORK_HOME={options.logs}",
               f"RDCH_ROOT={ROOT}", "FLOW_RTL=", f"print-{variable}"]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in output.stdout.splitlines() if line.startswith(f"{variable}: ")]
    if output.returncode != 0 or len(lines) != 1:
        raise HandoffError(f"the flow configuration gave no {variable}: {output.stderr.strip()[-300:]}")
    files = lines[0].split(": ", 1)[1].split()
    missing = [path for path in files if not os.path.isfile(path)]
    if not files or missing:
        raise HandoffError(f"{variable} lists missing files: {' '.join(missing) or '(none listed)'}")
    return files


def views_sdc(options):
    """The functional constraints without set_driving_cell, for the timing views."""
    lines = open(os.path.join(ROOT, "constraints", f"{options.level}_func.sdc")).read().splitlines()
    kept = []
    removed = 0
    for line in lines:
        if line.lstrip().startswith("set_driving_cell"):
            if line.rstrip().endswith("\\"):
                raise HandoffError("a set_driving_cell command goes on past its line and can't be removed")
            removed += 1
            continue
        kept.append(line)
    path = os.path.join(options.logs, f"{options.level}_views.sdc")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    progress(f"views SDC {relative(path)}: {removed} set_driving_cell line(s) removed")
    return path


def timing_session(options, corner, sdc, **outputs):
    """Settings of a session with one corner's libraries, the routed parasitics and a mode's constraints."""
    return dict(HANDOFF_CORNER=corner,
                HANDOFF_LIBERTY=" ".join(kit_liberty(options, corner) + macro_liberty(options, corner)),
                HANDOFF_RC=os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl"),
                HANDOFF_SPEF=os.path.join(options.results, "6_final.spef"),
                HANDOFF_SDC=sdc, **outputs)


def openroad(name, settings, options):
    log = os.path.join(options.logs, f"{name}.log")
    progress(f"{name}: openroad session, log {relative(log)}")
    start = time.time()
    environment = dict(os.environ, HANDOFF_DESIGN=options.level,
                       HANDOFF_DB=os.path.join(options.results, "6_final.odb"), **settings)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", VIEWS_SCRIPT]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=options.timeout).returncode
    except FileNotFoundError:
        raise HandoffError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise HandoffError(f"{name}: openroad timed out after {options.timeout} s (see {relative(log)})")
    text = open(log).read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        raise HandoffError(f"{name}: openroad failed: {errors[0] if errors else f'exit status {status}'} "
                           f"(see {relative(log)})")
    progress(f"{name}: done in {time.time() - start:.0f} s")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        raise HandoffError(f"git rev-parse HEAD failed: {head.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True)
    if changed.returncode != 0:
        raise HandoffError(f"git status failed: {changed.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if changed.stdout.strip() else "")


def read_report(path):
    try:
        report = json.load(open(path))
        return report["name"], report["verdict"], report["version"], report.get("inputs", {})
    except (ValueError, KeyError) as fault:
        raise HandoffError(f"{relative(path)} is not a signoff report: {fault}")


def write_manifest(options, files):
    name, verdict, version, inputs = read_report(options.report)
    readers = {}
    for path in [options.report] + options.read_by:
        reader, _, _, read = read_report(path)
        for digest in read.values():
            readers.setdefault(digest, []).append(reader)
    rows = []
    for file_name, what in files:
        path = os.path.join(options.out, file_name)
        digest = sha256(path)
        rows.append((file_name, os.path.getsize(path), digest, ", ".join(readers.get(digest, [])) or "-", what))

    width = max(len(row[0]) for row in rows) + 2
    lines = [
        f"{options.level} hand-off",
        "",
        f"commit      {commit()}",
        f"results     {relative(options.results)}",
        f"signoff     {name}, verdict {verdict}, signoff {version} ({relative(options.report)})",
        "parasitics  6_final.spef serves ss, tt and ff, because the kit's extraction rules hold one RC corner",
        f"constraints {options.level}_MODE.sdc is as committed and needs the signoff's Tcl helpers. "
        f"{options.level}_MODE.resolved.sdc holds the same constraints as read at {RESOLVE_CORNER} on the built "
        "clock tree, in plain numbers and reference pins",
        "",
        f"{'file':<{width}}{'bytes':>12}  {'sha256':<64}  {'read by signoff':<22}view",
    ]
    for file_name, size, digest, read, what in rows:
        lines.append(f"{file_name:<{width}}{size:>12}  {digest}  {read:<22}{what}")
    manifest = os.path.join(options.out, "MANIFEST.txt")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return rows


def main():
    arguments = argparse.ArgumentParser(description="Copy and write the hand-off views of one level")
    arguments.add_argument("level", choices=("rdch_group", "rdch_top"))
    arguments.add_argument("--results", required=True, help="folder with the level's 6_final results")
    arguments.add_argument("--out", required=True, help="hand-off folder; the level's views go in OUT/LEVEL")
    arguments.add_argument("--views", help="folder whose LEF and Liberty views are copied, not written")
    arguments.add_argument("--macro-liberty", nargs="*", default=[],
                           help="Liberty of the level's macros, with {corner} in each path")
    arguments.add_argument("--report", required=True, help="report.json of the level's signoff run")
    arguments.add_argument("--read-by", nargs="*", default=[], help="reports of other runs that read these views")
    arguments.add_argument("--schedule", default=os.path.join(ROOT, "constraints", "skew_schedule.csv"))
    arguments.add_argument("--jobs", type=int, default=2)
    arguments.add_argument("--timeout", type=int, default=3600)
    options = arguments.parse_args()
    for name in ("results", "out", "views", "report", "schedule"):
        if getattr(options, name):
            setattr(options, name, os.path.abspath(getattr(options, name)))
    options.read_by = [os.path.abspath(path) for path in options.read_by]
    options.logs = os.path.join(options.out, "logs", options.level)
    options.out = os.path.join(options.out, options.level)

    level = options.level
    lef = f"{level}.lef"
    libs = {corner: f"{level}_{corner}.lib" for corner in CORNERS}
    resolved = {mode: f"{level}_{mode}.resolved.sdc" for mode in MODES}
    start = time.time()
    try:
        check_inputs(options, [lef] + list(libs.values()))
        progress(f"{level}: inputs from {relative(options.results)}")

        # Start from empty folders, so that no view of an earlier hand-off is left behind
        for folder in (options.out, options.logs):
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)

        # Copy the layout, netlist, parasitics, constraints and schedule
        copies = [(os.path.join(options.results, name), name) for name in ("6_final.gds", "6_final.v", "6_final.spef")]
        copies += [(committed_sdc(level, mode), f"{level}_{mode}.sdc") for mode in MODES]
        copies.append((options.schedule, "skew_schedule.csv"))
        if options.views:
            copies += [(os.path.join(options.views, name), name) for name in [lef] + list(libs.values())]
        for source, name in copies:
            shutil.copyfile(source, os.path.join(options.out, name))
            progress(f"copied {relative(source)}")

        # Write the LVS netlist, and the LEF and Liberty where they aren't copied
        sessions = [("physical", {"HANDOFF_LEF": "" if options.views else os.path.join(options.out, lef),
                                  "HANDOFF_LVS_NETLIST": os.path.join(options.out, "6_final_lvs.v")})]
        if not options.views:
            sdc = views_sdc(options)
            for corner, lib in libs.items():
                sessions.append((f"liberty_{corner}", timing_session(
                    options, corner, sdc, HANDOFF_LIB=os.path.join(options.out, lib))))

        # Resolve each mode's constraints on the routed tree
        for mode in MODES:
            sessions.append((f"resolve_{mode}", timing_session(
                options, RESOLVE_CORNER, committed_sdc(level, mode),
                HANDOFF_RESOLVED_SDC=os.path.join(options.out, resolved[mode]))))
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            for outcome in [pool.submit(openroad, name, settings, options) for name, settings in sessions]:
                outcome.result()

        # Check that every view is there and holds something
        files = [("6_final.gds", "layout"), (lef, "abstract")]
        files += [(lib, f"timing view, {corner}") for corner, lib in libs.items()]
        files += [("6_final.v", "netlist for timing"), ("6_final_lvs.v", "netlist for LVS, with supplies and physical cells"),
                  ("6_final.spef", "parasitics, every corner")]
        for mode in MODES:
            files += [(f"{level}_{mode}.sdc", f"constraints, {MODE_NAMES[mode]}, as committed"),
                      (resolved[mode], f"constraints, {MODE_NAMES[mode]}, resolved at {RESOLVE_CORNER}")]
        files.append(("skew_schedule.csv", "skew schedule"))
        faults = [fault for fault in (problem(os.path.join(options.out, name), "view")
                                      for name, _ in files if name not in resolved.values()) if fault]
        faults += [fault for fault in (unresolved(os.path.join(options.out, resolved[mode]), committed_sdc(level, mode))
                                       for mode in MODES) if fault]
        for corner, lib in libs.items():
            path = os.path.join(options.out, lib)
            if os.path.isfile(path) and not open(path).readline().startswith(f"library ({level}_{corner})"):
                faults.append(f"{lib} is not the Liberty library {level}_{corner}")
        if faults:
            raise HandoffError("; ".join(faults))

        rows = write_manifest(options, files)
    except HandoffError as fault:
        progress(f"FAIL {level}: {fault}")
        return 1

    width = max(len(row[0]) for row in rows) + 2
    for file_name, size, _, _, _ in rows:
        progress(f"  {file_name:<{width}}{size:>12} bytes")
    progress(f"PASS {level}: {len(rows)} views and {relative(os.path.join(options.out, 'MANIFEST.txt'))} "
             f"in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
