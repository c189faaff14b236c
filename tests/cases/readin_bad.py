#!/usr/bin/env python3
"""Makes faulty hand-off views from good ones, for the read-in trial and the set-up check.

usage: readin_bad.py moved-pin IN_LEF OUT_LEF PIN      the pin's shapes moved 0.48 um along its edge
       readin_bad.py m8-shape IN_GDS OUT_GDS LYT       one M8 wire added to the top cell
       readin_bad.py wire-value SETRC                  the M2 resistance doubled, in place
"""
import re
import sys

MOVE = 0.48


def moved_pin(in_path, out_path, pin):
    with open(in_path) as stream:
        text = stream.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not size or not block:
        raise ValueError(f"{in_path} has no size or no pin {pin}")
    width = float(size.group(1))

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        # pins on the west and east edges move north, the others east
        if x0 == 0 or x1 == width:
            y0, y1 = y0 + MOVE, y1 + MOVE
        else:
            x0, x1 = x0 + MOVE, x1 + MOVE
        return f"RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"

    moved = re.sub(r"RECT\s+([\d. ]+?) ;", move, block.group(0))
    with open(out_path, "w") as stream:
        stream.write(text[:block.start()] + moved + text[block.end():])


def m8_shape(in_path, out_path, lyt_path):
    import klayout.db as kdb

    with open(lyt_path) as stream:
        layer = re.search(r"'M8 : (\d+)/(\d+)'", stream.read())
    if not layer:
        raise ValueError(f"{lyt_path} maps no M8")
    layout = kdb.Layout()
    layout.read(in_path)
    top = layout.top_cells()[0]
    top.shapes(layout.layer(int(layer.group(1)), int(layer.group(2)))).insert(kdb.DBox(20, 20, 20.544, 40))
    layout.write(out_path)


def wire_value(path):
    with open(path) as stream:
        text = stream.read()
    line = re.search(r"^set_layer_rc -layer M2 -resistance (\S+)", text, re.M)
    if not line:
        raise ValueError(f"{path} sets no M2 resistance")
    doubled = f"{2 * float(line.group(1)):.5E}"
    with open(path, "w") as stream:
        stream.write(text[:line.start(1)] + doubled + text[line.end(1):])


def main(argv):
    modes = {"moved-pin": (moved_pin, 3), "m8-shape": (m8_shape, 3), "wire-value": (wire_value, 1)}
    if len(argv) < 2 or argv[1] not in modes or len(argv) - 2 != modes[argv[1]][1]:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        modes[argv[1]][0](*argv[2:])
    except (OSError, ValueError) as error:
        print(f"readin bad: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
