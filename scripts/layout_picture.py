#!/usr/bin/env python3
"""Layout picture"""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay


def arguments():
    parser = argparse.ArgumentParser(description="Render a DEF with its LEFs to a PNG")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    return parser.parse_args()


def main():
    options = arguments()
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
