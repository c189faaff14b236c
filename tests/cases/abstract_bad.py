#!/usr/bin/env python3
"""Copies a LEF abstract with the first rectangle of one pin moved along its edge, for the abstract comparison.

usage: abstract_bad.py IN_LEF OUT_LEF PIN DISTANCE_UM
"""
import re
import sys
from decimal import Decimal


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    in_path, out_path, pin, distance = argv[1], argv[2], argv[3], Decimal(argv[4])
    with open(in_path) as stream:
        text = stream.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    rect = block and re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block.group(0))
    if not size or not rect:
        print(f"abstract bad: {in_path} has no size or no rectangle of pin {pin}", file=sys.stderr)
        return 2

    # pins on the west and east edges move north, the others east
    x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
    if x0 == 0 or x1 == Decimal(size.group(1)):
        y0, y1 = y0 + distance, y1 + distance
    else:
        x0, x1 = x0 + distance, x1 + distance
    start = block.start() + rect.start()
    end = block.start() + rect.end()
    with open(out_path, "w") as stream:
        stream.write(text[:start] + f"RECT  {x0} {y0} {x1} {y1} ;" + text[end:])
    print(f"abstract bad: pin {pin} moved by {distance} um in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
