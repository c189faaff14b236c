#!/usr/bin/env python3
"""Compares a seven-metal view with the kit it was derived from, and with the view that the flow used.

usage: readin_setup.py KIT VIEW [FLOW_VIEW]

Every file of the kit must be in VIEW unchanged, but for the four files below, which may differ only by
what names M8, M9, V7 or V8. FLOW_VIEW, when given, must equal VIEW file for file.
Exit status: 0 all passed, 1 a check failed, 2 the check could not run.
"""
import filecmp
import os
import re
import sys

REMOVED = ("M8", "M9", "V7", "V8")
NAMES_REMOVED = re.compile(r"(^|[^A-Za-z0-9_])(M8|M9|V7|V8)([^A-Za-z0-9_]|$)")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
WIRES = "setRC.tcl"
RULES = "rcx_patterns.rules"
INTENDED = (TECH_LEF, TRACKS, WIRES, RULES)


def tree(root):
    entries = {}
    for folder, folders, files in os.walk(root):
        for name in folders + files:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, root)
            if os.path.islink(path):
                entries[relative] = ("link", os.readlink(path))
            elif os.path.isdir(path):
                entries[relative] = ("folder", None)
            else:
                entries[relative] = ("file", None)
    return entries


def compare_trees(first, second, skip=()):
    """Paths that are missing on one side, of another kind, or of other content."""
    left, right = tree(first), tree(second)
    differ = sorted(set(left) ^ set(right))
    for path in sorted(set(left) & set(right)):
        if left[path] != right[path]:
            differ.append(path)
        elif left[path][0] == "file" and path not in skip:
            if not filecmp.cmp(os.path.join(first, path), os.path.join(second, path), shallow=False):
                differ.append(path)
    return left, differ


def read_lines(path):
    with open(path) as stream:
        return stream.read().splitlines()


def lef_items(lines):
    """Top-level LAYER, VIA and VIARULE blocks as (header, lines), other lines alone."""
    items = []
    block = None
    for line in lines:
        if block is None:
            start = re.match(r"(LAYER|VIA|VIARULE) (\S+)", line)
            if start:
                block = (start.group(1), start.group(2), [line])
            else:
                items.append((None, [line]))
        else:
            block[2].append(line)
            if re.match(rf"END {re.escape(block[1])}\s*$", line):
                items.append((f"{block[0]} {block[1]}", block[2]))
                block = None
    if block is not None:
        raise ValueError(f"{block[0]} {block[1]} has no END")
    return items


def expected_tech_lef(kit_lines):
    kept, dropped = [], []
    for header, lines in lef_items(kit_lines):
        if header is None:
            kept += lines
            continue
        kind, name = header.split()
        if (name in REMOVED) if kind == "LAYER" else any(NAMES_REMOVED.search(line) for line in lines):
            dropped.append(header)
        else:
            kept += lines
    return kept, dropped


def expected_without_lines(kit_lines):
    kept = [line for line in kit_lines if not NAMES_REMOVED.search(line)]
    dropped = [line.split("#")[0].strip() for line in kit_lines if NAMES_REMOVED.search(line)]
    return kept, dropped


def expected_rules(kit_lines):
    """Tables of routing levels 8 and 9 go, and the pad level 10 becomes level 8."""
    kept, dropped = [], []
    keep = True
    in_model = False
    for line in kit_lines:
        words = line.split()
        if words[:1] == ["LayerCount"]:
            kept.append("LayerCount 8")
            continue
        if words[:1] == ["DensityModel"]:
            in_model = True
        if in_model and words[:1] == ["Metal"] and len(words) > 1:
            levels = [int(word) for word in words[1:] if word.isdigit()]
            keep = not any(level in (8, 9) for level in levels)
            if not keep:
                dropped.append(line)
                continue
            line = " ".join(word if not word.isdigit() else str(8 if int(word) == 10 else int(word)) for word in words)
        elif words[:2] == ["END", "DensityModel"]:
            keep = True
            in_model = False
        if keep:
            kept.append(line)
    return kept, dropped


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    kit, view = argv[1], argv[2]
    flow_view = argv[3] if len(argv) == 4 else None
    failures = 0

    def check(ok, message):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}: {message}")
        failures += 0 if ok else 1

    for folder in [kit, view] + ([flow_view] if flow_view else []):
        if not os.path.isfile(os.path.join(folder, TECH_LEF)):
            print(f"readin setup: cannot check: no {TECH_LEF} in {folder}", file=sys.stderr)
            return 2

    # the kit's files, but for the intended four
    entries, differ = compare_trees(kit, view, skip=INTENDED)
    files = sum(1 for kind, _ in entries.values() if kind == "file")
    links = sum(1 for kind, _ in entries.values() if kind == "link")
    check(not differ, f"{files} files and {links} links of the kit are in the view, all but the intended four unchanged"
          + (f"; differ: {differ[:8]}" if differ else ""))

    derivations = (
        (TECH_LEF, expected_tech_lef, "blocks"),
        (TRACKS, expected_without_lines, "lines"),
        (WIRES, expected_without_lines, "lines"),
        (RULES, expected_rules, "tables"),
    )
    for path, derive, unit in derivations:
        try:
            expected, dropped = derive(read_lines(os.path.join(kit, path)))
            actual = read_lines(os.path.join(view, path))
        except (OSError, ValueError) as error:
            check(False, f"{path} read: {error}")
            continue
        same = actual == expected
        first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), min(len(actual), len(expected)))
        check(same and dropped, f"{path} differs from the kit only by {len(dropped)} {unit} removed"
              + ("" if same else f"; first other difference at line {first + 1}"))
        if path == TECH_LEF and dropped:
            print(f"  removed: {', '.join(dropped)}")
        elif path != RULES and dropped:
            print(f"  removed: {'; '.join(dropped)}")
        if path != RULES:
            named = [line for line in actual if NAMES_REMOVED.search(line)]
            check(not named, f"{path} names none of {', '.join(REMOVED)}" + (f"; names: {named[0]}" if named else ""))
        else:
            levels = [line for line in actual if line.startswith("Metal ")
                      and any(word.isdigit() and int(word) > 8 for word in line.split()[1:])]
            check("LayerCount 8" in actual and not levels,
                  f"{path} has 8 levels, the pad level renumbered to 8" + (f"; still: {levels[0]}" if levels else ""))

    if flow_view:
        _, differ = compare_trees(view, flow_view)
        check(not differ, f"the view equals the flow's own view {flow_view}" + (f"; differ: {differ[:8]}" if differ else ""))

    print(f"readin setup: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
