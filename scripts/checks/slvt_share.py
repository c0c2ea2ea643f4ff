#!/usr/bin/env python3
# SLVT share of cells at each level

import os
import re

import common
from common import CheckError

FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def flavour(master):
    match = re.search(r"_ASAP7_75t(_SL|_L|_R)$", master)
    return FLAVOURS[match.group(1)] if match else None


def body(options):
    misses = []
    parts = []
    for level, database in common.level_databases(options).items():
        census = common.census(database, options.out, level, options.timeout)
        counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
        physical = 0
        macros = 0
        for instance, master, lef_class, area in census["rows"]:
            if common.is_physical(master, lef_class):
                physical += 1
                continue
            kind = flavour(master)
            if kind is None:
                if lef_class != "BLOCK":
                    raise CheckError(f"{level}: {instance} is a {master} of class {lef_class}, of no known flavour")
                macros += 1
                continue
            counts[kind] += 1
        cells = sum(counts.values())
        if cells == 0:
            raise CheckError(f"{level}: no standard cells")
        share = 100.0 * counts["SLVT"] / cells
        common.progress(f"slvt_share: {level}: {counts['SLVT']} SLVT, {counts['LVT']} LVT, {counts['RVT']} RVT of "
                        f"{cells} cells; {physical} fill, decap and tap cells and {macros} macros left out")
        parts.append(f"{level} {share:.1f}%")
        if share > options.limit_pct:
            misses.append(f"{level} {share:.1f}% > {options.limit_pct:g}%")
    figure = ", ".join(parts) + f" SLVT (limit {options.limit_pct:g}%)"
    if misses:
        figure += " (misses: " + ", ".join(misses) + ")"
    return not misses, figure


arguments = common.parser("Share of standard cells that are SLVT, at each level")
common.add_database_arguments(arguments)
arguments.add_argument("--limit-pct", type=float, default=32.0)
arguments.add_argument("--out", default=os.path.join(common.ROOT, "build", "checks", "slvt_share"))
arguments.add_argument("--timeout", type=int, default=1800)

if __name__ == "__main__":
    common.main("slvt_share", body, arguments)
