#!/usr/bin/env python3
"""Renders a DEF or GDS of one level to a PNG with KLayout."""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, globs allowed")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    if args.layout.endswith(".def"):
        lefs = []
        for pattern in args.lef:
            lefs.extend(sorted(glob.glob(os.path.expandvars(pattern))))
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.layout, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()

    # Keep the picture's aspect ratio that of the layout
    box = view.cellview(0).cell.dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
