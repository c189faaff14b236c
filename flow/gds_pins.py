#!/usr/bin/env python3
"""Copies the top cell's pin shapes onto drawn metal.

usage: gds_pins.py IN_GDS OUT_GDS LYT

The DEF reader streams a port's shape to the pin datatype of its layer alone, so a wire that ends inside
the port would stop short of drawn metal. Each layer's pin shapes in the top cell are added to its
drawing datatype, as the layer map of LYT gives them.
"""
import re
import sys

import klayout.db as kdb


def layer_map(lyt_path):
    with open(lyt_path) as stream:
        text = stream.read()
    lefdef = text[text.index("<lefdef>"):text.index("</lefdef>")]
    entries = re.findall(r"'([A-Za-z0-9_]+)(\.[A-Z]+)? : (\d+)/(\d+)'", lefdef)
    drawing = {name: (int(layer), int(datatype)) for name, suffix, layer, datatype in entries if not suffix}
    pins = {name: (int(layer), int(datatype)) for name, suffix, layer, datatype in entries if suffix == ".PIN"}
    return {pins[name]: drawing[name] for name in pins if name in drawing}


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    in_path, out_path, lyt_path = argv[1:]
    layout = kdb.Layout()
    layout.read(in_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds pins: {in_path} has {len(tops)} top cells", file=sys.stderr)
        return 2
    top = tops[0]

    copied = 0
    for (pin_layer, pin_type), (layer, datatype) in sorted(layer_map(lyt_path).items()):
        source = layout.find_layer(pin_layer, pin_type)
        if source is None:
            continue
        target = layout.layer(layer, datatype)
        for shape in top.shapes(source).each(kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths):
            top.shapes(target).insert(shape)
            copied += 1

    layout.write(out_path)
    print(f"gds pins: {copied} pin shapes of {top.name} copied onto drawn metal in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
