#!/usr/bin/env python3
# Die boxes of a routed database

# Run as: openroad -python -no_splash -exit scripts/die_boxes.py DB JSON
# layout_picture.py --odb runs it and draws the boxes that it writes.
import json
import pathlib
import sys

import odb

# Standard cells that carry logic
# Fill, decap and tap cells cover every row evenly, so they are left out to
# keep the placement density visible.
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")


def box_of(rectangle):
    return [rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax()]


def main():
    if len(sys.argv) != 3:
        print("die_boxes: give the database and the JSON to write")
        return 1
    source, target = sys.argv[1:]
    if not pathlib.Path(source).is_file():
        print(f"die_boxes: missing {source}")
        return 1

    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    print(f"die_boxes: read {block.getName()} from {source}")

    # Sort the instances into macros and logic cells
    macros = []
    cells = []
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        if kind == "BLOCK":
            macros.append({"name": instance.getName(), "master": master.getName(),
                           "box": box_of(instance.getBBox())})
        elif kind in LOGIC_TYPES:
            cells.append(box_of(instance.getBBox()))
    macros.sort(key=lambda macro: macro["name"])
    cells.sort()

    boxes = {
        "design": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "die": box_of(block.getDieArea()),
        "macros": macros,
        "cells": cells,
    }
    pathlib.Path(target).write_text(json.dumps(boxes, separators=(",", ":")) + "\n")
    print(f"die_boxes: wrote {len(macros)} macros and {len(cells)} logic cells to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
