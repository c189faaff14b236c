#!/usr/bin/env python3
"""Writes a top netlist with two instances of a block, from the block's LEF abstract.

usage: readin_top.py BLOCK_LEF CELL OUT_V

Every signal pin of the block gets a top port of its own for each instance (port0_NAME, port1_NAME),
so that each instance sees the same drivers and loads as the block did alone.
"""
import re
import sys

INSTANCES = ("port0", "port1")


def signal_pins(lef_path, cell):
    with open(lef_path) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{lef_path} has no macro {cell}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            raise ValueError(f"pin {name} has no input or output direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise ValueError(f"macro {cell} has no signal pin")
    return pins


def ports(pins):
    # bits of a bus become one vector port
    buses = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise ValueError(f"bus {base} mixes directions")
        if index is not None:
            entry["bits"].append(index)
    declared = []
    for base, entry in sorted(buses.items()):
        bits = sorted(entry["bits"])
        if bits and bits != list(range(bits[-1] + 1)):
            raise ValueError(f"bus {base} has gaps")
        width = f"[{bits[-1]}:0] " if bits else ""
        declared.append((entry["direction"], width, base))
    return declared


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    lef_path, cell, out_path = argv[1:]
    try:
        declared = ports(signal_pins(lef_path, cell))
    except (OSError, ValueError) as error:
        print(f"readin top: {error}", file=sys.stderr)
        return 1

    names = [f"{instance}_{base}" for instance in INSTANCES for _, _, base in declared]
    lines = [f"// written by flow/readin_top.py from {lef_path}", f"module {cell}_pair ("]
    lines += [f"  {name}," for name in names[:-1]] + [f"  {names[-1]}", ");"]
    for instance in INSTANCES:
        for direction, width, base in declared:
            lines.append(f"  {direction} {width}{instance}_{base};")
    for instance in INSTANCES:
        lines.append("")
        lines.append(f"  {cell} u_{instance} (")
        connections = [f"    .{base}({instance}_{base})" for _, _, base in declared]
        lines += [f"{connection}," for connection in connections[:-1]] + [connections[-1], "  );"]
    lines.append("endmodule")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"readin top: {cell}_pair with 2 instances of {len(declared)} ports in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
