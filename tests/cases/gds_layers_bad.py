#!/usr/bin/env python3
"""Writes a small GDS with shapes above M7, for the GDS layer check.

usage: gds_layers_bad.py OUT_GDS [--clean]

The top cell holds M1 to M7 shapes and an instance of a cell with an M8 wire, a V7 cut, a V8 cut and an
M9 pin. With --clean the upper cell is left out, and the check must pass.
"""
import sys

import klayout.db as kdb

ALLOWED = {"M1": (19, 0), "M4": (40, 0), "M4.PIN": (40, 251), "V6": (65, 0), "M7": (70, 0)}
ABOVE = {"V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9.PIN": (90, 251)}


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] != "--clean"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("parapet_rxa")
    for offset, (layer, datatype) in enumerate(ALLOWED.values()):
        top.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(offset, 0, offset + 0.5, 2))

    if len(argv) == 2:
        upper = layout.create_cell("strap_above")
        for offset, (layer, datatype) in enumerate(ABOVE.values()):
            upper.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(offset, 3, offset + 0.5, 5))
        top.insert(kdb.DCellInstArray(upper.cell_index(), kdb.DTrans(10, 10)))

    layout.write(argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
