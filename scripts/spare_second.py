#!/usr/bin/env python3
"""Distance from the points of the core rows to the nearest and the second nearest spare cluster.

A 16-bit multiplexer change takes the eight AO22 cells of two clusters, so the second nearest cluster
sets how far such a change with every bit at one spot must reach (plan, section Spare cells and
metal-only changes). The script reads a final DEF: its ROW statements give the row segments, and the
spare cells (spare_NN_KIND_M) give the clusters. A cluster's centre is taken as the spare stage takes
it: half the cluster's width right of its leftmost cell and one row height above its lower row.
Points are sampled along the middle of every row, every micron; distances are Manhattan.

usage: spare_second.py FINAL.def [CLUSTER_WIDTH_UM]"""
import re
import sys

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
SPARE = re.compile(r"^\s*- (spare_(\d+)_[a-z0-9]+_\d+) \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
INTERIOR_UM = 10.0


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[-1])
    width_um = float(sys.argv[2]) if len(sys.argv) == 3 else 5.67
    dbu = None
    rows = []
    cells = {}
    row_height = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = UNITS.match(line)
            if match:
                dbu = int(match.group(1))
                continue
            match = ROW.match(line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x, x + count * step, y))
                continue
            match = SPARE.match(line)
            if match:
                cluster = int(match.group(2))
                cells.setdefault(cluster, []).append((int(match.group(3)), int(match.group(4))))
    if dbu is None or not rows or not cells:
        sys.exit("spare_second: no units, rows or spare cells in " + sys.argv[1])
    ys = sorted({y for _, _, y in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    centres = []
    for cluster in sorted(cells):
        x = min(point[0] for point in cells[cluster])
        y = min(point[1] for point in cells[cluster])
        centres.append((x / dbu + width_um / 2, (y + row_height) / dbu))
    core = (min(r[0] for r in rows) / dbu, min(r[2] for r in rows) / dbu,
            max(r[1] for r in rows) / dbu, (max(r[2] for r in rows) + row_height) / dbu)
    worst = {"all": (0.0, None), "interior": (0.0, None)}
    nearest_worst = (0.0, None)
    points = 0
    for x0, x1, y in rows:
        yc = (y + row_height / 2) / dbu
        x = x0 / dbu
        while x <= x1 / dbu:
            distances = sorted(abs(cx - x) + abs(cy - yc) for cx, cy in centres)
            points += 1
            if distances[0] > nearest_worst[0]:
                nearest_worst = (distances[0], (x, yc))
            second = distances[1]
            if second > worst["all"][0]:
                worst["all"] = (second, (x, yc))
            interior = min(x - core[0], core[2] - x, yc - core[1], core[3] - yc) > INTERIOR_UM
            if interior and second > worst["interior"][0]:
                worst["interior"] = (second, (x, yc))
            x += 1.0
    print(f"spare_second: {len(centres)} clusters, {points} points of {len(rows)} row segments")
    print("spare_second: nearest cluster at most %.1f um (at %.1f %.1f)" % (nearest_worst[0], *nearest_worst[1]))
    print("spare_second: second nearest at most %.1f um more than %.0f um from the core's edges (at %.1f %.1f)"
          % (worst["interior"][0], INTERIOR_UM, *worst["interior"][1]))
    print("spare_second: second nearest at most %.1f um anywhere (at %.1f %.1f)" % (worst["all"][0], *worst["all"][1]))


if __name__ == "__main__":
    main()
