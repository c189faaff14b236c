#!/usr/bin/env python3
"""Timing arcs of two Liberty models of one block compared table by table: which arcs moved, and by how much."""
import re
import sys
from collections import defaultdict


def arcs(path):
    tables = {}
    capacitance = {}
    pin = None
    arc = None
    table = None
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin = match.group(1)
                continue
            if pin and text.startswith("capacitance :"):
                capacitance[pin] = float(text.split(":")[1].strip(" ;"))
            if text.startswith("timing()"):
                arc = {"related_pin": "", "timing_type": "combinational", "timing_sense": ""}
                continue
            if arc is not None:
                for key in arc:
                    if text.startswith(key + " :"):
                        arc[key] = text.split(":")[1].strip(' ";')
                match = re.match(r"(\w+)\(\w+\)\s*\{", text)
                if match:
                    table = match.group(1)
                    values = []
                    continue
                if table and ("values" in text or values):
                    values += [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.replace("values", ""))]
                    if text.endswith(");"):
                        key = (pin, arc["related_pin"], arc["timing_type"], arc["timing_sense"], table)
                        tables[key] = values
                        table = None
                        values = []
    if not tables:
        sys.exit(f"liberty_arcs: no timing table in {path}")
    return tables, capacitance


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_arcs.py OLD.lib NEW.lib TOLERANCE_PS")
    old, old_capacitance = arcs(sys.argv[1])
    new, new_capacitance = arcs(sys.argv[2])
    tolerance = float(sys.argv[3])
    if set(old) != set(new):
        print(f"arcs only in the first model: {len(set(old) - set(new))}, only in the second: {len(set(new) - set(old))}")
    moved = defaultdict(float)
    reshaped = set()
    for key in set(old) & set(new):
        if len(old[key]) != len(new[key]):
            reshaped.add(key[:4])
            continue
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        moved[key[:4]] = max(moved[key[:4]], change)
    total = len(moved | dict.fromkeys(reshaped, 0.0))
    for pin, related, kind, sense in sorted(reshaped):
        print(f"table of another size: {pin} from {related} {kind} {sense}".rstrip())
    above = sorted(((change, key) for key, change in moved.items() if change > tolerance), reverse=True)
    print(f"arcs compared: {total}; largest change {max(moved.values()):.2f} ps; "
          f"above {tolerance} ps: {len(above)}")
    for change, (pin, related, kind, sense) in above[:40]:
        print(f"  {change:8.2f} ps  {pin} from {related} {kind} {sense}".rstrip())
    change, pin = max((abs(old_capacitance[p] - new_capacitance.get(p, 0.0)), p) for p in old_capacitance)
    print(f"largest change of pin capacitance: {change:.4f} fF, on {pin}")


if __name__ == "__main__":
    main()
