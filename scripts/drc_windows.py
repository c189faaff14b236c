#!/usr/bin/env python3
"""Name the tiles of the die that the window GDS files of a sign-off DRC run cover.

The die is cut into COLUMNS x ROWS tiles (19 x 13 = 247 for this block). A window file holds the cells of
one tile and the wires that cross it, so its tile is taken from the centre of its cell boundaries (layer
BOUNDARY_LAYER)."""
import glob
import os
import sys

import klayout.db as db

COLUMNS = 19
ROWS = 13
BOUNDARY_LAYER = (100, 0)


def tile(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*BOUNDARY_LAYER)
    if index is None:
        sys.exit(f"drc_windows: {path} has no layer {BOUNDARY_LAYER}")
    region = db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        sys.exit(f"drc_windows: {path} has no cell boundary")
    box = region.bbox()
    x = (box.left + box.right) / 2 * layout.dbu
    y = (box.bottom + box.top) / 2 * layout.dbu
    return int(x // (width / COLUMNS)), int(y // (height / ROWS))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drc_windows.py SIGNOFF_DIR/drc DIE_WIDTH DIE_HEIGHT")
    folder, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda path: int(os.path.basename(path)[6:-4]))
    if not paths:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    tiles = sorted(tile(path, width, height) for path in paths)
    if len(set(tiles)) != len(tiles):
        sys.exit("drc_windows: two windows fall in one tile")
    for column, row in tiles:
        print(f"{column} {row}")


if __name__ == "__main__":
    main()
