#!/usr/bin/env python3
# Utilization of each level by the plan's definition

import os

import common
from common import CheckError

# Hard macros the top must hold
TOP_MACROS = {"rdch_group": 4, "sram_128x64_2clk": 8, "fakeram_256x64": 1}


def body(options):
    parts = []
    misses = []
    for level, database in common.level_databases(options).items():
        census = common.census(database, options.out, level, options.timeout)
        cells = 0.0
        physical = 0.0
        macros = {}
        macro_area = 0.0
        for instance, master, lef_class, area in census["rows"]:
            if lef_class == "BLOCK":
                macros[master] = macros.get(master, 0) + 1
                macro_area += area
            elif common.is_physical(master, lef_class):
                physical += area
            else:
                cells += area
        expected = TOP_MACROS if level == "rdch_top" else {}
        if macros != expected:
            raise CheckError(f"{level}: macros {macros or 'none'}, expected {expected or 'none'}")
        core = census["core_area"]
        if core <= 0:
            raise CheckError(f"{level}: no core area")
        utilization = 100.0 * (cells + macro_area) / core
        common.progress(f"utilization: {level}: cells {cells:.1f} um2, macros and partition footprints "
                        f"{macro_area:.1f} um2, core {core:.1f} um2; fill, decap and tap cells "
                        f"({physical:.1f} um2) left out")
        parts.append(f"{level} {utilization:.1f}%")
        if utilization > 100.0:
            misses.append(f"{level} {utilization:.1f}% exceeds the core")
    figure = ", ".join(parts) + " of the core (the plan sets starting values only, 52% and 54%, and no ceiling)"
    if misses:
        figure += " (misses: " + ", ".join(misses) + ")"
    return not misses, figure


arguments = common.parser("Utilization of each level: cells, SRAMs and partition footprints over the core")
common.add_database_arguments(arguments)
arguments.add_argument("--out", default=os.path.join(common.ROOT, "build", "checks", "utilization"))
arguments.add_argument("--timeout", type=int, default=1800)

if __name__ == "__main__":
    common.main("utilization", body, arguments)
