#!/usr/bin/env python3
"""Layout picture"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import time

import klayout.db as db
import klayout.lay as lay
import numpy


def arguments():
    parser = argparse.ArgumentParser(description="Render a DEF with its LEFs, a window of a GDS, or the die of a database to a PNG")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", help="render this GDS instead of a DEF")
    parser.add_argument("--odb", help="draw the whole die of this routed database: macros, and logic cells by density")
    parser.add_argument("--run", default="", help="run name for the die picture's caption")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD binary that reads the database")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um; the whole die if left out")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    return parser.parse_args()


# Cell outlines, active, gate and M1
# The kit's stipples turn a whole die into one flat colour, and M2 hides the
# cells under it, so a window of a GDS shows only these layers: colour,
# dither pattern (0 solid, 1 hollow) and line width.
GDS_STYLE = {
    "100/0": (0x000000, 1, 1),
    "11/0": (0xf4d9a0, 0, 0),
    "7/0": (0xb03030, 0, 1),
    "19/0": (0x3060e0, 1, 1),
}


def render_gds(options):
    if not pathlib.Path(options.gds).is_file():
        print(f"layout_picture: missing {options.gds}")
        return 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(options.gds, True)
    view.add_missing_layers()
    view.max_hier()

    # Show the chosen layers only
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        key = properties.source.split("@")[0]
        properties.visible = key in GDS_STYLE
        if properties.visible:
            colour, dither, width = GDS_STYLE[key]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = dither
            properties.width = width
            shown += 1
        view.set_layer_properties(layer, properties)
        layer.next()
    if shown != len(GDS_STYLE):
        print(f"layout_picture: {shown} of {len(GDS_STYLE)} layers found in {options.gds}")
        return 1

    # Zoom to the window
    if options.window:
        x0, y0, x1, y1 = (float(value) for value in options.window.split(","))
        box = db.DBox(x0, y0, x1, y1)
    else:
        box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(options.width * box.height() / max(box.width(), 1e-3)))
    view.save_image(options.png, options.width, height)
    print(f"layout_picture: wrote {options.png} ({options.width} x {height}) of {box.width():.1f} x {box.height():.1f} um")
    return 0


# Die picture
# At this scale metal and cell outlines fill every pixel, so the die picture
# draws only boxes: partitions and SRAMs labelled, and the top's logic cells
# shaded by placement density. die_boxes.py reads them with OpenROAD, because
# the database knows every master's size and class without a list of LEFs,
# and OpenROAD's Python has no drawing module.
DIE_PARTITION_MASTER = "rdch_group"
DIE_MARGIN = 1.5
DIE_CAPTION = 7.0

# Density bins of four rows, shaded by the share of area in logic cells
DIE_BIN = 1.08
DIE_DENSITY = ((0.0, 0xc8e6ba), (0.25, 0x9fd08c), (0.5, 0x5fa94f), (0.75, 0x2f7a2b))

# Fill and frame colours
DIE_PARTITION = (0xc9d8f0, 0x26467e)
DIE_MEMORY = (0xf3c98c, 0x96491a)
DIE_TEXT = 0x141414

# Label font
# KLayout's vector font has capital letters only, so labels use its bitmap
# font at one size. Its character advance and line pitch are in pixels at 2x
# oversampling.
DIE_FONT = 1
DIE_FONT_ADVANCE = 9.7
DIE_FONT_PITCH = 15.0

# Scratch layers, each drawn over those before it
DIE_LAYERS = (
    ("die", 1, 0xffffff, 0x000000, 1),
    *((f"density{level}", 10 + level, colour, colour, 0) for level, (_, colour) in enumerate(DIE_DENSITY)),
    ("partition", 20, DIE_PARTITION[0], DIE_PARTITION[1], 2),
    ("memory", 21, DIE_MEMORY[0], DIE_MEMORY[1], 2),
    ("text", 30, DIE_TEXT, DIE_TEXT, 0),
)


def read_die_boxes(options):
    reader = pathlib.Path(__file__).resolve().with_name("die_boxes.py")
    with tempfile.TemporaryDirectory() as work:
        target = pathlib.Path(work) / "boxes.json"
        command = [options.openroad, "-python", "-no_splash", "-exit", str(reader), options.odb, str(target)]
        result = subprocess.run(command, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if line.startswith("die_boxes:"):
                print(line)
        if result.returncode != 0 or not target.is_file():
            print(result.stderr.split("Stack trace:")[0].strip())
            print(f"layout_picture: OpenROAD could not read {options.odb} (exit {result.returncode})")
            return None
        return json.loads(target.read_text())


def draw_text(cell, layer, lines, pixel, centre_x, centre_y):
    # Centre the lines on the point, pixel is um per pixel
    pitch = DIE_FONT_PITCH * pixel
    for row, line in enumerate(lines):
        y = centre_y + ((len(lines) - 1) / 2 - row) * pitch
        text = db.DText(line, db.DTrans(db.DVector(centre_x, y)))
        text.halign = db.DText.HAlignCenter
        text.valign = db.DText.VAlignCenter
        cell.shapes(layer).insert(text)


def render_die(options):
    if not pathlib.Path(options.odb).is_file():
        print(f"layout_picture: missing {options.odb}")
        return 1
    if shutil.which(options.openroad) is None:
        print(f"layout_picture: no {options.openroad} on the path to read {options.odb}")
        return 1
    start = time.monotonic()
    boxes = read_die_boxes(options)
    if boxes is None:
        return 1
    scale = 1.0 / boxes["dbu"]
    die = db.DBox(*(value * scale for value in boxes["die"]))
    window = db.DBox(die.left - DIE_MARGIN, die.bottom - 2 * DIE_MARGIN - DIE_CAPTION,
                     die.right + DIE_MARGIN, die.top + DIE_MARGIN)
    height = max(1, round(options.width * window.height() / window.width()))
    pixel = window.width() / options.width
    advance = DIE_FONT_ADVANCE * pixel

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(boxes["design"])
    layers = {name: layout.layer(number, 0) for name, number, _, _, _ in DIE_LAYERS}
    top.shapes(layers["die"]).insert(die)

    # Shade logic cells by placement density
    cells = numpy.array(boxes["cells"], dtype=float).reshape(-1, 4) * scale
    columns = int(numpy.ceil(die.width() / DIE_BIN))
    rows = int(numpy.ceil(die.height() / DIE_BIN))
    area, _, _ = numpy.histogram2d(
        (cells[:, 0] + cells[:, 2]) / 2, (cells[:, 1] + cells[:, 3]) / 2,
        bins=[columns, rows],
        range=[[die.left, die.left + columns * DIE_BIN], [die.bottom, die.bottom + rows * DIE_BIN]],
        weights=(cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1]))
    density = area / (DIE_BIN * DIE_BIN)
    for level, (floor, _) in enumerate(DIE_DENSITY):
        ceiling = DIE_DENSITY[level + 1][0] if level + 1 < len(DIE_DENSITY) else numpy.inf
        region = db.Region()
        for column, row in zip(*numpy.nonzero((density > floor) & (density <= ceiling))):
            x = die.left + column * DIE_BIN
            y = die.bottom + row * DIE_BIN
            region.insert(db.DBox(x, y, x + DIE_BIN, y + DIE_BIN).to_itype(layout.dbu))
        top.shapes(layers[f"density{level}"]).insert(region.merged())

    # Label partitions and SRAMs
    # An SRAM is named by its wrapper instance without u_ and _ram, broken at
    # underscores (deskew above g0b0), because whole names do not fit its box.
    partitions = 0
    memories = []
    for macro in boxes["macros"]:
        box = db.DBox(*(value * scale for value in macro["box"]))
        centre = box.center()
        if macro["master"] == DIE_PARTITION_MASTER:
            partitions += 1
            top.shapes(layers["partition"]).insert(box)
            draw_text(top, layers["text"], [macro["name"], macro["master"]], pixel, centre.x, centre.y)
        else:
            wrapper = macro["name"].removesuffix("/u_sram")
            memories.append(wrapper)
            top.shapes(layers["memory"]).insert(box)
            lines = wrapper.removeprefix("u_").replace("_ram", "").split("_")
            draw_text(top, layers["text"], lines, pixel, centre.x, centre.y)
    memory_groups = sorted({re.sub(r"_g\d+b\d+$", "_*", wrapper) for wrapper in memories}, reverse=True)

    # Caption and legend below the die
    y = die.bottom - DIE_MARGIN - DIE_CAPTION / 2
    swatch = DIE_FONT_PITCH * pixel * 0.8
    x = die.left
    title = f"{boxes['design']} {options.run}".rstrip() + f", {die.width():.2f} x {die.height():.2f} um"
    legend = (
        ("", title),
        ("partition", f"{partitions} partitions ({DIE_PARTITION_MASTER})"),
        ("memory", f"{len(memories)} SRAMs ({', '.join(memory_groups)})"),
        ("density", f"{len(cells)} logic cells of the top, by density"),
    )
    for layer, text in legend:
        shades = [f"density{level}" for level in range(len(DIE_DENSITY))] if layer == "density" else [layer]
        if layer:
            step = 2 * swatch / len(shades)
            for number, shade in enumerate(shades):
                left = x + number * step
                top.shapes(layers[shade]).insert(db.DBox(left, y - swatch / 2, left + step, y + swatch / 2))
            x += 2 * swatch + advance
        draw_text(top, layers["text"], [text], pixel, x + len(text) * advance / 2, y)
        x += (len(text) + 3) * advance
    if x - 3 * advance > die.right:
        print(f"layout_picture: the caption is {x - 3 * advance - die.left:.0f} um long, wider than the die; give a larger --width")
        return 1

    # Style the scratch layers
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{DIE_TEXT:06x}")
    view.set_config("apply-text-trans", "false")
    view.set_config("default-font-size", str(DIE_FONT))
    # Replace the default layer list, which draws every layer a second time
    # and marks each text origin with a dot
    view.show_layout(layout, False)
    view.clear_layers()
    for name, number, fill, frame, width in DIE_LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Render the die with its margin and caption
    view.save_image_with_options(options.png, options.width, height, 0, 2, 0, window, False)
    print(f"layout_picture: wrote {options.png} ({options.width} x {height}) of {die.width():.2f} x {die.height():.2f} um"
          f" in {time.monotonic() - start:.1f} s")
    return 0


def main():
    options = arguments()
    if options.odb:
        return render_die(options)
    if options.gds:
        return render_gds(options)
    if not options.def_file:
        print("layout_picture: give --def, --gds or --odb")
        return 1
    for path in [options.def_file, *options.lef]:
        if not pathlib.Path(path).is_file():
            print(f"layout_picture: missing {path}")
            return 1

    # Read the DEF with the cell abstracts
    load = db.LoadLayoutOptions()
    load.lefdef_config.lef_files = options.lef
    load.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.top_cell()
    box = top.dbbox()
    print(f"layout_picture: {top.name}, {box.width():.1f} x {box.height():.1f} um")

    # Draw every layer with the kit's colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(options.def_file, load, True)
    view.add_missing_layers()
    view.max_hier()
    view.zoom_fit()
    height = max(1, int(options.width * box.height() / max(box.width(), 1e-3)))
    view.save_image(options.png, options.width, height)
    print(f"layout_picture: wrote {options.png} ({options.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
