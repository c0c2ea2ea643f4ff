#!/usr/bin/env python3
# Cell census of the top by unit

import argparse
import fnmatch
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import common
from common import CheckError

MACROS = ("rdch_group", "sram_128x64_2clk", "fakeram_256x64")

# Units in table order. A cell's path is its kept instance path, then the flattened
# instance that holds it, and exactly one unit's patterns must match it.
UNITS = (
    ("velocity estimator", "u_velocity", ("u_velocity",)),
    ("deskew write, partition 0", "u_deskew_wr0", ("u_deskew_wr0",)),
    ("deskew write, partition 1", "u_deskew_wr1", ("u_deskew_wr1",)),
    ("deskew write, partition 2", "u_deskew_wr2", ("u_deskew_wr2",)),
    ("deskew write, partition 3", "u_deskew_wr3", ("u_deskew_wr3",)),
    ("deskew tree", "u_deskew_lvl/u_tree", ("u_deskew_lvl/u_tree",)),
    ("deskew level", "u_deskew_lvl", ("u_deskew_lvl",)),
    ("deskew read", "u_deskew_rd", ("u_deskew_rd",)),
    ("coefficient store", "u_coef_store", ("u_coef_store",)),
    ("coefficient sequencers", "u_coef_store/g_sequencer[0..3].u_sequencer", ("u_coef_store/*u_sequencer",)),
    ("AXI registers", "u_axi_regs", ("u_axi_regs",)),
    ("AXI bridge", "u_axi_bridge", ("u_axi_bridge",)),
    ("reset exchanges and synchronizers", "u_*_reset, u_exchange, u_read_sync, u_level_sync",
     ("*u_exchange*", "*/u_read_sync", "*/u_level_sync", "u_*_reset")),
    ("partition status and core reset", "rdch_top", ("",)),
)

PORT = "(port)"


def progress(text):
    print(text, file=sys.stderr, flush=True)


KEYWORDS = ("cell", "area", "pin", "direction", "ff", "latch", "clock_gating")


def read_liberty(paths):
    """Area, output pins and sequential flag of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        common.need_file(path, "Liberty file")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if not line.lstrip().startswith(KEYWORDS):
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"area": None, "outputs": set(), "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*direction\s*:\s*\"?output", line) and pin:
                    cell["outputs"].add(pin)
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
    return cells


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[{}\[\]:,])")


def tokens(text):
    position = 0
    found = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the expression {text!r}")
        found.append(match.group(1))
        position = match.end()
    return found


def expand(text, widths):
    """Net bits of a connection expression, most significant first, with None for a constant bit."""
    items = tokens(text)
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if "'" in item:
            size = int(item.split("'")[0])
            bits.extend([None] * size)
            index += 1
            continue
        name = item.rstrip()
        if index + 1 < len(items) and items[index + 1] == "[":
            if index + 3 < len(items) and items[index + 3] == "]":
                bits.append(f"{name}[{items[index + 2]}]")
                index += 4
                continue
            if index + 5 < len(items) and items[index + 3] == ":" and items[index + 5] == "]":
                high, low = int(items[index + 2]), int(items[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
                continue
            raise CheckError(f"cannot read the bit select in {text!r}")
        if name not in widths:
            raise CheckError(f"net {name} is not declared")
        high, low = widths[name]
        if high is None:
            bits.append(name)
        else:
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        index += 1
    return bits


def read_netlist(path):
    """Modules of a structural netlist: ports, wire widths and cell instances."""
    common.need_file(path, "netlist")
    modules = {}
    module = None
    statement = ""
    for line_number, raw in enumerate(open(path), start=1):
        line = raw.strip()
        if not line or line.startswith(("(*", "//")) or (line.startswith("/*") and line.endswith("*/")):
            continue
        statement = f"{statement} {line}" if statement else line
        if module is None:
            if statement.startswith("module ") and statement.endswith(");"):
                name = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
                module = {"name": name, "widths": {}, "outputs": set(), "cells": []}
                modules[name] = module
                statement = ""
            elif not statement.startswith("module "):
                raise CheckError(f"{path} line {line_number}: unparsed line outside a module: {line}")
            continue
        if statement == "endmodule":
            module = None
            statement = ""
            continue
        if not statement.endswith(";"):
            continue
        match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;$", statement)
        if match:
            kind, high, low, name = match.groups()
            module["widths"][name] = (int(high), int(low)) if high is not None else (None, None)
            if kind == "output":
                module["outputs"].add(name)
            statement = ""
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;$", statement)
        if match:
            master, name, body = match.groups()
            pins = re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", body)
            if body.strip() and not pins:
                raise CheckError(f"{path} line {line_number}: cannot read the pins of {name}")
            module["cells"].append({"master": master, "name": name.lstrip("\\").strip(), "pins": pins})
            statement = ""
            continue
        raise CheckError(f"{path} line {line_number}: unparsed statement: {statement[:120]}")
    if module is not None:
        raise CheckError(f"{path}: module {module['name']} has no endmodule")
    return modules


def flattened_label(name):
    """The flattened instance that holds a register, from its hierarchical name."""
    segments = re.sub(r"\$.*$", "", name).strip().split(".")[:-1]
    last = max((index for index, segment in enumerate(segments) if segment.startswith("u_")), default=-1)
    return ".".join(segments[:last + 1])


def register_group(name):
    """A register's name without its bit and generate indices."""
    base = re.sub(r"\$.*$", "", name).strip()
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", base))


def label_module(module, modules, library, name_of=flattened_label):
    """Label every standard cell of a module with the flattened instance it belongs to."""
    widths = module["widths"]
    cells = module["cells"]
    drivers = {}
    loads = {}
    inputs = {}
    outputs = {}
    for index, cell in enumerate(cells):
        master = cell["master"]
        known = None if master in MACROS else library.get(master)
        if master not in modules and master not in MACROS and known is None:
            raise CheckError(f"{module['name']}: cell {cell['name']} has master {master} with no Liberty view")
        inputs[index] = []
        outputs[index] = []
        for pin, text in cell["pins"]:
            for bit in expand(text, widths):
                if bit is None:
                    continue
                if known is not None and pin in known["outputs"]:
                    drivers[bit] = index
                    outputs[index].append(bit)
                else:
                    loads.setdefault(bit, []).append(index)
                    inputs[index].append(bit)
    output_bits = set()
    for name in module["outputs"]:
        output_bits.update(expand(name, widths))

    labels = {}
    gates = []
    for index, cell in enumerate(cells):
        known = None if cell["master"] in MACROS else library.get(cell["master"])
        if known is None:
            continue
        if known["area"] is None:
            raise CheckError(f"{cell['master']} has no area in its Liberty view")
        if known["sequential"]:
            # A register renamed by the tool no longer says which instance it came from
            if re.fullmatch(r"_\d+_", cell["name"]):
                raise CheckError(f"{module['name']}: register {cell['name']} has lost its hierarchical name")
            labels[index] = name_of(cell["name"])
        else:
            gates.append(index)
    gate_set = set(gates)

    # Order the gates from inputs to outputs
    successors = {index: [] for index in gates}
    waiting = {index: 0 for index in gates}
    for index in gates:
        for bit in outputs[index]:
            for load in loads.get(bit, []):
                if load in gate_set:
                    successors[index].append(load)
                    waiting[load] += 1
    order = [index for index in gates if waiting[index] == 0]
    for index in order:
        for load in successors[index]:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
    if len(order) != len(gates):
        raise CheckError(f"{module['name']}: combinational loop among {len(gates) - len(order)} gates")

    # Collect the registers each gate feeds, and those that feed it
    fanout = {}
    for index in reversed(order):
        sinks = set()
        for bit in outputs[index]:
            if bit in output_bits:
                sinks.add(PORT)
            for load in loads.get(bit, []):
                if load in gate_set:
                    sinks |= fanout[load]
                elif load in labels:
                    sinks.add(labels[load])
                else:
                    sinks.add(PORT)
        fanout[index] = sinks
    fanin = {}
    for index in order:
        sources = set()
        for bit in inputs[index]:
            driver = drivers.get(bit)
            if driver is None:
                sources.add(PORT)
            elif driver in gate_set:
                sources |= fanin[driver]
            else:
                sources.add(labels[driver])
        fanin[index] = sources

    # A gate that feeds one unit's registers belongs to it. A gate that reaches only
    # ports or kept instances belongs to the unit whose registers feed it.
    shared = set()
    for index in gates:
        sinks = fanout[index]
        if len(sinks) == 1 and PORT not in sinks:
            labels[index] = next(iter(sinks))
            continue
        sources = fanin[index] - {PORT}
        if sinks <= {PORT} and len(sources) == 1:
            labels[index] = next(iter(sources))
            continue
        labels[index] = ""
        if (sinks | sources) - {PORT, ""}:
            shared.add(index)
    return labels, shared


def unit_of(path):
    units = [unit for unit, _, patterns in UNITS
             if any(path == pattern or (pattern and fnmatch.fnmatchcase(path, pattern)) for pattern in patterns)]
    if len(units) != 1:
        raise CheckError(f"the path {path!r} matches {len(units)} units: {', '.join(units) or 'none'}")
    return units[0]


def census(modules, library, top):
    """Cells, registers and area of each unit, and the macros left out."""
    figures = {unit: {"cells": 0, "registers": 0, "area": 0.0, "shared": 0} for unit, _, _ in UNITS}
    macros = {}
    labelled = {}

    def visit(module_name, path):
        module = modules[module_name]
        if module_name not in labelled:
            progress(f"PROGRESS labelling {module_name} ({len(module['cells'])} cells)")
            labelled[module_name] = label_module(module, modules, library)
        labels, shared = labelled[module_name]
        for index, cell in enumerate(module["cells"]):
            master = cell["master"]
            if master in modules:
                visit(master, f"{path}/{cell['name']}" if path else cell["name"])
                continue
            if master in MACROS:
                macros[master] = macros.get(master, 0) + 1
                continue
            label = labels[index]
            owner = path if label == "" else (f"{path}/{label}" if path else label)
            unit = unit_of(owner)
            entry = figures[unit]
            entry["cells"] += 1
            entry["area"] += library[master]["area"]
            if library[master]["sequential"]:
                entry["registers"] += 1
            if index in shared:
                entry["shared"] += 1

    visit(top, "")
    return figures, macros


def table(figures):
    rows = [("unit", "instance", "cells", "registers", "area (um2)")]
    total = {"cells": 0, "registers": 0, "area": 0.0}
    for unit, instance, _ in UNITS:
        entry = figures[unit]
        rows.append((unit, instance, f"{entry['cells']:,}", f"{entry['registers']:,}", f"{entry['area']:,.0f}"))
        for key in total:
            total[key] += entry[key]
    rows.append(("total", "", f"{total['cells']:,}", f"{total['registers']:,}", f"{total['area']:,.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = " ".join("=" * width for width in widths)
    right = (False, False, True, True, True)

    def line(row):
        return " ".join(text.rjust(width) if align else text.ljust(width)
                        for text, width, align in zip(row, widths, right)).rstrip()

    lines = [rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]
    return "\n".join(lines), total


def detail(modules, library, top, path):
    """Cells of one kept instance by the register group that its gates feed."""
    module_name = top
    for name in path.split("/"):
        cell = next((cell for cell in modules[module_name]["cells"] if cell["name"] == name), None)
        if cell is None or cell["master"] not in modules:
            raise CheckError(f"{path} is not a kept instance of {top}")
        module_name = cell["master"]
    module = modules[module_name]
    labels, _ = label_module(module, modules, library, register_group)
    groups = {}
    for index, cell in enumerate(module["cells"]):
        if index not in labels:
            continue
        entry = groups.setdefault(labels[index] or "(several)", [0, 0])
        entry[0] += 1
        entry[1] += library[cell["master"]]["sequential"]
    rows = sorted(groups.items(), key=lambda item: -item[1][0])
    width = max(len(name) for name, _ in rows)
    lines = [f"{'registers':<{width}} {'cells':>6} {'of which registers':>18}"]
    lines += [f"{name:<{width}} {cells:>6,} {registers:>18,}" for name, (cells, registers) in rows]
    return "\n".join(lines)


def main():
    arguments = argparse.ArgumentParser(description="Cells and area of the top's own logic by unit")
    arguments.add_argument("--netlist", default=common.results("rdch_top", "1_2_yosys.v"))
    arguments.add_argument("--top", default="rdch_top")
    arguments.add_argument("--detail", metavar="INSTANCE",
                           help="break one kept instance down by the registers its gates feed")
    options = arguments.parse_args()
    try:
        library = read_liberty(common.liberty_files("ss"))
        progress(f"PROGRESS read {len(library)} Liberty cells")
        modules = read_netlist(options.netlist)
        if options.top not in modules:
            raise CheckError(f"{options.netlist}: no module {options.top}")
        progress(f"PROGRESS read {len(modules)} modules from {options.netlist}")
        if options.detail:
            print(detail(modules, library, options.top, options.detail))
            progress("PROGRESS done")
            return 0
        figures, macros = census(modules, library, options.top)
    except (CheckError, OSError, ValueError) as fault:
        progress(f"FAIL cannot take the census: {fault}")
        return 1
    text, total = table(figures)
    print(text)
    shared = sum(entry["shared"] for entry in figures.values())
    progress(f"PROGRESS left out: {', '.join(f'{count} {name}' for name, count in sorted(macros.items()))}")
    progress(f"PROGRESS {shared} gates serve more than one unit and are counted with the module that holds them: "
             + ", ".join(f"{entry['shared']} in {unit}" for unit, entry in figures.items() if entry["shared"]))
    progress(f"PROGRESS done: {total['cells']} cells, {total['area']:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
