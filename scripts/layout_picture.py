#!/usr/bin/env python3
"""Layout picture"""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay


def arguments():
    parser = argparse.ArgumentParser(description="Render a DEF with its LEFs, or a window of a GDS, to a PNG")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", help="render this GDS instead of a DEF")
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


def main():
    options = arguments()
    if options.gds:
        return render_gds(options)
    if not options.def_file:
        print("layout_picture: give --def or --gds")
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
