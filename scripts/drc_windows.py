#!/usr/bin/env python3
"""Windows of the die that sign-off DRC runs checked, by run and together.

usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_DIR [RUN_DIR ...]

Each RUN_DIR is a sign-off run folder whose drc/ holds the window GDS files it checked. A window is named by
the 10 um tile of the die that holds its centre, the die being cut into columns and rows of at most 10 um.
"""
import glob
import math
import sys

import klayout.db as db

TILE_UM = 10.0


def windows(run, tile_width, tile_height):
    files = sorted(glob.glob(f"{run}/drc/window*.gds"))
    if not files:
        sys.exit(f"error: no window GDS in {run}/drc")
    tiles = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # wires that cross the window run on beyond it, so take the median centre over the layers
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() < 3 * TILE_UM and box.height() < 3 * TILE_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
        if not xs:
            sys.exit(f"error: {path} has no shape of window size")
        centre = db.DPoint(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
        tiles.add((int(centre.x // tile_width), int(centre.y // tile_height)))
    if len(tiles) != len(files):
        sys.exit(f"error: {run} has {len(files)} windows in {len(tiles)} tiles")
    return tiles


def main(width, height, runs):
    columns = math.ceil(width / TILE_UM)
    rows = math.ceil(height / TILE_UM)
    total = columns * rows
    union = set()
    for run in runs:
        tiles = windows(run, width / columns, height / rows)
        new = len(tiles - union)
        union |= tiles
        print(f"{run}: {len(tiles)} windows, {new} not in the runs above, {len(union)} of {total} so far "
              f"({100 * len(union) / total:.1f}%)")
    print(f"together: {len(union)} of {total} windows ({100 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(float(sys.argv[1]), float(sys.argv[2]), sys.argv[3:])
