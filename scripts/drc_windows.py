#!/usr/bin/env python3
"""How much of the top die the sampled layout rule runs have read, alone and together."""

import argparse
import glob
import os
import sys

import klayout.db as db

# Wiring of the top cell is clipped to the window and a small halo, while cells and long straps are kept whole.
CLIPPED_UM = 12.5


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        if shapes.is_empty():
            continue
        extent = db.Region(shapes).bbox().to_dtype(layout.dbu)
        if extent.width() <= CLIPPED_UM and extent.height() <= CLIPPED_UM:
            box += extent
    if box.empty():
        raise SystemExit(f"{path}: no clipped wiring to place the window by")
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--picture", help="PNG of the die with the windows read")
    parser.add_argument("--checked", action="store_true", help="only windows whose deck run has finished")
    parser.add_argument("runs", nargs="+", help="NAME=DRC_FOLDER")
    args = parser.parse_args()

    dbu = 0.001
    die = db.Region(db.Box(0, 0, round(args.die[0] / dbu), round(args.die[1] / dbu)))
    union = db.Region()
    print(f"{'run':20} {'drawn':>8} {'windows':>8} {'area':>8} {'union':>8}")
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"{folder}: no window GDS")
        drawn = len(paths)
        if args.checked:
            paths = [path for path in paths if os.path.exists(path[:-len(".gds")] + ".lyrdb")]
        run = db.Region()
        for path in paths:
            run.insert(window_box(path).to_itype(dbu))
        # the halo of a window at the die's edge reaches past it
        run = (run & die).merged()
        union = (union + run).merged()
        print(f"{name:20} {drawn:8d} {len(paths):8d} {100 * run.area() / die.area():7.1f}% "
              f"{100 * union.area() / die.area():7.1f}%")

    if args.picture:
        layout = db.Layout()
        layout.dbu = dbu
        cell = layout.create_cell("coverage")
        cell.shapes(layout.layer(1, 0)).insert(die)
        cell.shapes(layout.layer(2, 0)).insert(union)
        view = __import__("klayout.lay", fromlist=["LayoutView"]).LayoutView()
        view.show_layout(layout, False)
        view.add_missing_layers()
        # the die as an outline, the windows read as solid
        for properties in view.each_layer():
            solid = properties.source_layer == 2
            properties.dither_pattern = 0 if solid else 1
            properties.fill_color = 0x3060c0 if solid else 0xffffff
            properties.frame_color = 0x3060c0 if solid else 0x000000
        view.set_config("background-color", "#ffffff")
        view.max_hier()
        view.zoom_fit()
        view.save_image(args.picture, 300, 600)


if __name__ == "__main__":
    main()
