#!/usr/bin/env python3
"""Fails if a GDS holds any shape on M8, V7, V8 or M9.

usage: check_gds_layers.py GDS LYT

The layer numbers come from the layer map of the technology file (LYT) that the GDS was streamed with.
Exit status: 0 clean, 1 shapes found, 2 the check could not run.
"""
import re
import sys

import klayout.db as kdb

FORBIDDEN = ("M8", "V7", "V8", "M9")


def forbidden_numbers(lyt_path):
    with open(lyt_path) as stream:
        text = stream.read()
    numbers = {}
    for name, number in re.findall(r"'([A-Za-z0-9_]+)(?:\.[A-Z]+)? : (\d+)/\d+'", text):
        if name in FORBIDDEN:
            numbers[int(number)] = name
    missing = set(FORBIDDEN) - set(numbers.values())
    if missing:
        raise ValueError(f"{lyt_path} maps no GDS layer for {', '.join(sorted(missing))}")
    return numbers


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    gds_path, lyt_path = argv[1], argv[2]
    try:
        numbers = forbidden_numbers(lyt_path)
        layout = kdb.Layout()
        layout.read(gds_path)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds layers: cannot check: {error}", file=sys.stderr)
        return 2

    # every cell counts, so shapes inside instantiated cells are found too
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            key = f"{numbers[info.layer]} ({info.layer}/{info.datatype})"
            counts[key] = counts.get(key, 0) + shapes

    mapped = ", ".join(f"{name} {number}" for number, name in sorted(numbers.items()))
    if counts:
        for key, shapes in sorted(counts.items()):
            print(f"gds layers: {shapes} shapes on {key} in {gds_path}")
        return 1
    print(f"gds layers: no shape on {mapped} in {gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
