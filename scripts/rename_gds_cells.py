#!/usr/bin/env python3
# Partition GDS with its own via cell names

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with its via cells renamed")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--pattern", default=r"^VIA_")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"rename_gds_cells: {arguments.source} has {len(tops)} top cells, expected one")
        return 1

    # Rename the via cells
    # The flow names a generated via after its rule and cut array only, so the
    # same name stands for other shapes at another level, and the GDS merge
    # joins both into one cell.
    pattern = re.compile(arguments.pattern)
    renamed = 0
    for cell in layout.each_cell():
        if pattern.search(cell.name):
            cell.name = arguments.prefix + cell.name
            renamed += 1
    if renamed == 0:
        print(f"rename_gds_cells: no cell in {arguments.source} matches {arguments.pattern}")
        return 1

    layout.write(arguments.target)
    print(f"rename_gds_cells: {renamed} cells renamed with prefix {arguments.prefix}, written to {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
