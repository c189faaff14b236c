#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import LayoutError, read_def

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a layout")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=0.28)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
    except LayoutError as error:
        print(f"FIGURE slvt_share_pct unknown FAIL ({error})")
        return 1

    # macros and physical-only cells (taps, fill, decap) are not counted
    counts = {"R": 0, "L": 0, "SL": 0}
    skipped = 0
    unknown = []
    for component in layout["components"]:
        flavor = FLAVOR.search(component["master"])
        if flavor is None:
            unknown.append(component["master"])
        elif PHYSICAL_ONLY.match(component["master"]):
            skipped += 1
        else:
            counts[flavor.group(1)] += 1
    macros = sorted(set(unknown))
    cells = sum(counts.values())
    if cells == 0:
        print(f"FIGURE slvt_share_pct unknown FAIL (no standard cells in {args.def_file})")
        return 1

    share = counts["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {cells} cells; "
          f"{skipped} taps and fill, {len(unknown)} other instances ({', '.join(macros[:6])}) not counted")
    print(f"FIGURE slvt_share_pct {100 * share:.2f} {verdict} (limit {100 * args.limit:.0f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
