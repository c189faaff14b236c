#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import LayoutError, read_def, read_lefs


def main():
    parser = argparse.ArgumentParser(description="utilization of a layout's core")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--target", type=float, default=0.50)
    parser.add_argument("--low", type=float, default=0.45)
    parser.add_argument("--config", help="flow settings that hold FROZEN_DIE_SIZE and FLOORPLAN_MARGIN")
    args = parser.parse_args()

    # The outline was sized for the target at RTL freeze and is fixed since, so a later netlist may fill it
    # above the target: the core must be the frozen one, and only a core emptier than the band fails.
    frozen = None
    if args.config:
        settings = {}
        try:
            with open(args.config) as config:
                for line in config:
                    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                    if match:
                        settings[match.group(1)] = match.group(2)
            die_width, die_height = (float(value) for value in settings["FROZEN_DIE_SIZE"].split())
            margin = float(settings["FLOORPLAN_MARGIN"])
        except (OSError, KeyError, ValueError) as error:
            print(f"FIGURE utilization_pct unknown FAIL (no frozen outline in {args.config}: {error})")
            return 1
        frozen = (die_width - 2 * margin, die_height - 2 * margin)

    try:
        layout = read_def(args.def_file)
        masters, sites = read_lefs(args.lefs)
    except LayoutError as error:
        print(f"FIGURE utilization_pct unknown FAIL ({error})")
        return 1
    dbu = layout["dbu"]

    # core: the rows' bounding box
    if not layout["rows"]:
        print(f"FIGURE utilization_pct unknown FAIL (no rows in {args.def_file})")
        return 1
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for row in layout["rows"]:
        if row["site"] not in sites:
            print(f"FIGURE utilization_pct unknown FAIL (site {row['site']} is in no LEF)")
            return 1
        width, height = sites[row["site"]]
        x0 = min(x0, row["x"] / dbu)
        y0 = min(y0, row["y"] / dbu)
        x1 = max(x1, (row["x"] + (row["count_x"] - 1) * row["step_x"]) / dbu + width)
        y1 = max(y1, (row["y"] + (row["count_y"] - 1) * row["step_y"]) / dbu + height)
    core_area = (x1 - x0) * (y1 - y0)

    # standard cells, taps and macros; fill and decap (class CORE SPACER) are left out
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    missing = set()
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["width"] * master["height"]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            areas["macros"] += area
        elif kind == "CORE WELLTAP":
            areas["taps"] += area
        elif kind == "CORE SPACER":
            areas["fill"] += area
        else:
            areas["cells"] += area
    if missing:
        print(f"FIGURE utilization_pct unknown FAIL (no LEF for {', '.join(sorted(missing)[:6])})")
        return 1

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = used / core_area
    verdict = "PASS" if utilization >= args.low else "FAIL"
    core_note = ""
    if frozen is not None:
        if abs(x1 - x0 - frozen[0]) > 0.001 or abs(y1 - y0 - frozen[1]) > 0.001:
            verdict = "FAIL"
            core_note = f", not the frozen core of {frozen[0]:.3f} x {frozen[1]:.3f} um"
        else:
            core_note = ", the core fixed at RTL freeze"
    print(f"utilization: core {x1 - x0:.3f} x {y1 - y0:.3f} um ({core_area:.0f} um2){core_note}; "
          f"cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, macros {areas['macros']:.0f} um2; "
          f"fill {areas['fill']:.0f} um2 not counted")
    print(f"utilization: floorplan target {100 * args.target:.0f}%, "
          f"{100 * (utilization - args.target):+.1f} points from it")
    print(f"FIGURE utilization_pct {100 * utilization:.2f} {verdict} "
          f"(at least {100 * args.low:.0f}; sized for {100 * args.target:.0f} at RTL freeze)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
