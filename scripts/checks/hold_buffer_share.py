#!/usr/bin/env python3
# Hold buffer area at each level

import os
import re

import common
from common import CheckError

# repair_timing -hold names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")


def body(options):
    misses = []
    parts = []
    for level, database in common.level_databases(options).items():
        census = common.census(database, options.out, level, options.timeout)
        total = 0.0
        hold = 0.0
        masters = {}
        for instance, master, lef_class, area in census["rows"]:
            if lef_class == "BLOCK" or common.is_physical(master, lef_class):
                continue
            total += area
            if HOLD_NAME.search(instance):
                hold += area
                masters[master] = masters.get(master, 0) + 1
        if total <= 0:
            raise CheckError(f"{level}: no standard cell area")
        share = 100.0 * hold / total
        listed = ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none"
        common.progress(f"hold_buffer_share: {level}: {hold:.2f} of {total:.2f} um2 in hold buffers ({listed})")
        parts.append(f"{level} {share:.2f}%")
        if share >= options.limit_pct:
            misses.append(f"{level} {share:.2f}% >= {options.limit_pct:g}%")
    figure = ", ".join(parts) + f" of cell area in hold buffers (limit under {options.limit_pct:g}%)"
    if misses:
        figure += " (misses: " + ", ".join(misses) + ")"
    return not misses, figure


arguments = common.parser("Area of hold buffers as a share of standard cell area, at each level")
common.add_database_arguments(arguments)
arguments.add_argument("--limit-pct", type=float, default=8.0)
arguments.add_argument("--out", default=os.path.join(common.ROOT, "build", "checks", "hold_buffer_share"))
arguments.add_argument("--timeout", type=int, default=1800)

if __name__ == "__main__":
    common.main("hold_buffer_share", body, arguments)
