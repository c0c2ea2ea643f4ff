#!/usr/bin/env python3
"""Top wires over a partition, as routing blockages"""

import argparse
import re
import sys

# Drawn widths of the signal layers, and the room kept around each wire
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 32, "M6": 40, "M7": 40}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROOM = 40
VIA_HALF = 30


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="routed top, whose wires stay")
    parser.add_argument("--master", required=True, help="the partition's master name")
    parser.add_argument("--partition-def", required=True, help="the partition's DEF, for its pin shapes")
    parser.add_argument("--top-layer", default="M6", help="highest layer the partition routes on")
    parser.add_argument("--out", required=True, help="Tcl file that creates the blockages in the partition")
    return parser.parse_args()


ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


# Signal pins only: a top wire near a supply pin is still a blockage
def partition_pins(path):
    text = open(path).read()
    section = text[text.index("\nPINS "):]
    section = section[:section.index("\nEND PINS")]
    pins = {}
    for block in section.split("\n    - ")[1:]:
        if "+ SPECIAL" in block:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            continue
        px, py = int(place.group(1)), int(place.group(2))
        a, b, c, d = ORIENT[place.group(3)]
        for layer, *corners in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x0, y0, x1, y1 = (int(value) for value in corners)
            points = [(a * x + b * y, c * x + d * y) for x, y in ((x0, y0), (x1, y1))]
            xs = [p[0] + px for p in points]
            ys = [p[1] + py for p in points]
            pins.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
    return pins


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    options = arguments()
    top_index = LAYERS.index(options.top_layer)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", open(options.partition_def).read(), re.M)
    if not die:
        print(f"eco_top_blockages: FAIL no die area from the origin in {options.partition_def}")
        return 1
    options.width, options.height = int(die.group(1)), int(die.group(2))
    pins = partition_pins(options.partition_def)
    print(f"eco_top_blockages: {sum(len(boxes) for boxes in pins.values())} pin shapes of the partition")

    # Find the partition instances, all placed north
    text = open(options.top_def).read()
    places = re.findall(rf"^\s+- (\S+) {re.escape(options.master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                        text, re.M)
    if not places:
        print(f"eco_top_blockages: FAIL no instance of {options.master} in {options.top_def}")
        return 1
    for name, _, _, orient in places:
        if orient != "N":
            print(f"eco_top_blockages: FAIL {name} is placed {orient}; only N is handled")
            return 1
    origins = [(int(x), int(y)) for _, x, y, _ in places]
    print(f"eco_top_blockages: {len(origins)} instances of {options.master}")

    # Read every routed signal segment and via of the top
    nets = text[text.index("\nNETS "):]
    nets = nets[:nets.index("\nEND NETS")]
    shapes = []
    for statement in re.finditer(r"(?:ROUTED|NEW) (M\d)(?: \d+)?( .*)", nets):
        layer, rest = statement.group(1), statement.group(2)
        points = []
        x = y = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest.split("RECT")[0]):
            x = int(px) if px != "*" else x
            y = int(py) if py != "*" else y
            points.append((x, y))
        if not points or layer not in WIDTH:
            continue
        half = WIDTH[layer] // 2
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if rect:
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            shapes.append((layer, points[0][0] + dx0, points[0][1] + dy0, points[0][0] + dx1, points[0][1] + dy1))
        elif len(points) >= 2:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            shapes.append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
        via = re.search(r"\)\s+(\S+)\s*$", rest.strip()) if not rect else None
        if via and not via.group(1).startswith("("):
            vx, vy = points[-1]
            below = LAYERS.index(layer)
            for index in (below - 1, below, below + 1):
                if 0 <= index < len(LAYERS):
                    shapes.append((LAYERS[index], vx - VIA_HALF, vy - VIA_HALF, vx + VIA_HALF, vy + VIA_HALF))

    # Keep the parts inside a partition, each with its room, in the partition's
    # own coordinates
    blockages = set()
    skipped = 0
    for layer, x0, y0, x1, y1 in shapes:
        if LAYERS.index(layer) > top_index:
            continue
        for ox, oy in origins:
            # A top wire just outside the outline keeps its room inside it
            box = (x0 - ox - ROOM, y0 - oy - ROOM, x1 - ox + ROOM, y1 - oy + ROOM)
            if box[2] <= 0 or box[3] <= 0 or box[0] >= options.width or box[1] >= options.height:
                continue
            # A top wire onto a partition pin is that pin's own net
            if any(overlaps(box, pin) for pin in pins.get(layer, [])):
                skipped += 1
                continue
            box = (max(box[0], 0), max(box[1], 0), min(box[2], options.width), min(box[3], options.height))
            blockages.add((layer,) + box)
    with open(options.out, "w") as handle:
        handle.write("# Top wires over the partition, as routing blockages (scripts/eco_top_blockages.py)\n")
        handle.write("set tech [[ord::get_db] getTech]\n")
        for layer, x0, y0, x1, y1 in sorted(blockages):
            handle.write(f"odb::dbObstruction_create $block [$tech findLayer {layer}] {x0} {y0} {x1} {y1}\n")
    counts = {}
    for blockage in blockages:
        counts[blockage[0]] = counts.get(blockage[0], 0) + 1
    print(f"eco_top_blockages: {len(shapes)} top shapes read, {len(blockages)} blockages written "
          f"({', '.join(f'{layer} {count}' for layer, count in sorted(counts.items()))}), "
          f"{skipped} left out at partition pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
