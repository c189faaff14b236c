#!/usr/bin/env python3

import argparse
import json
import re
import sys

PORT = "eq_point_"
label = "equivalence-synth"


def fail(text):
    print(f"{label}: {text}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return "\\" + name + " "


def read_points(args):
    if args.names:
        return [name for name in args.names if name], []
    points, skipped = [], []
    with open(args.points) as points_file:
        for number, line in enumerate(points_file, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"undecided registers (\S+)", line)
            if match:
                points.append(match.group(1))
                continue
            match = re.fullmatch(r"only in the final netlist: (\S+)", line)
            if match:
                skipped.append(match.group(1))
                continue
            fail(f"{args.points}:{number}: line not understood: {line}")
    return points, skipped


def reference_wires(text):
    wires = {}
    for match in re.finditer(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        name = match.group(3).lstrip("\\")
        if match.group(1) is None:
            wires[name] = None
        else:
            wires[name] = (int(match.group(1)), int(match.group(2)))
    return wires


def register_outputs(text):
    names = set()
    for match in re.finditer(r"\.Q\(([^;]*?)\)\s*\)\s*;", text):
        names.update(part.lstrip("\\") for part in re.findall(r"\\\S+|\b[A-Za-z_]\w*\b", match.group(1)))
    return names


# The sign-off names a bit by its offset from the low end of the packed range, the synthesis by
# its declared index, so missing_digit[0][0] of a [3:1] vector is bit 1.
def declared_bit(point, wires):
    if point in wires and wires[point] is None:
        return point, point, None
    match = re.fullmatch(r"(.+)\[(\d+)\]", point)
    if not match or match.group(1) not in wires or wires[match.group(1)] is None:
        fail(f"{point} is no register bit of the reference")
    base, offset = match.group(1), int(match.group(2))
    high, low = wires[base]
    if high < low:
        fail(f"{point}: ascending range [{high}:{low}] of {base} is not handled")
    if offset > high - low:
        fail(f"{point} lies outside [{high}:{low}] of {base}")
    index = low + offset
    return f"{base}[{index}]", base, index


def read_ladder(path):
    fates = {}
    with open(path) as ladder:
        for line in ladder:
            if line.startswith("#") or line.startswith("stage\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: line not understood: {line.strip()}")
            fates[fields[0]] = fields[1:]
    return fates


def instance_pin(text, instance, pin):
    match = re.search(re.escape(escaped(instance)) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"instance {instance} not found in the netlist")
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1))
    if not connection or not connection.group(1).strip():
        fail(f"pin {pin} of {instance} is not connected in the netlist")
    return connection.group(1).strip()


def add_ports(text, module, assigns):
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    end = text.find("endmodule", header.end())
    if not header or end < 0:
        fail(f"module {module} not found")
    names = [name for name, _ in assigns]
    declarations = "".join(f"  output {name};\n" for name in names)
    statements = "".join(f"  assign {name} = {value} ;\n" for name, value in assigns)
    return (text[:header.start(1)] + header.group(1).rstrip() + ", " + ", ".join(names) + ");\n"
            + declarations + text[header.end():end] + statements + text[end:])


def observe(args):
    points, skipped = read_points(args)
    if not points:
        fail("no compare points given")
    with open(args.reference) as reference_file:
        reference = reference_file.read()
    with open(args.netlist) as netlist_file:
        netlist = netlist_file.read()
    module = re.search(r"module\s+(\S+?)\s*\(", reference).group(1)
    wires = reference_wires(reference)
    registers = register_outputs(reference)
    fates = read_ladder(args.ladder)

    rows, golden, candidate = [], [], []
    for number, point in enumerate(points):
        source, base, index = declared_bit(point, wires)
        if base not in registers:
            fail(f"{point}: {base} is driven by no register of the reference")
        if source not in fates:
            fail(f"{point}: synthesis keeps no record of {source}")
        fate, instance, pin, polarity, detail = fates[source]
        if fate != "kept":
            fail(f"{point}: synthesis left {source} {fate} ({detail}), so it has no flip-flop to compare")
        if polarity not in ("inverted", "same"):
            fail(f"{point}: polarity {polarity} of {source} not understood")
        net = instance_pin(netlist, instance, pin)
        bit = escaped(base) + (f"[{index}]" if index is not None else "")
        port = f"{PORT}{number}"
        golden.append((port, ("~" if polarity == "inverted" else "") + bit))
        candidate.append((port, net))
        rows.append((port, point, source, f"{instance}/{pin}", polarity))

    with open(args.out_reference, "w") as out:
        out.write(add_ports(reference, module, golden))
    with open(args.out_netlist, "w") as out:
        out.write(add_ports(netlist, module, candidate))
    with open(args.map, "w") as out:
        out.write("# port\tpoint\tregister\tflip-flop\tpolarity\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    for name in skipped:
        print(f"{label}: {name} is only in the final netlist, not a point of this proof")
    print(f"{label}: {len(rows)} points brought out as {PORT}0 to {PORT}{len(rows) - 1}")


def output_bits(path):
    bits = 0
    with open(path) as reference:
        for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?\S+\s*;", reference.read(), re.M):
            bits += 1 if match.group(1) is None else abs(int(match.group(1)) - int(match.group(2))) + 1
    return bits


def judge(report, status, outputs, points):
    comparison = report["comparison"]
    counts = [design["compare_points"] for design in report["designs"]]
    problems = []
    if status != 0 or report["verdict"] != "EQUIVALENT":
        problems.append(f"exit {status}, {report['verdict']} {report['why']}".strip())
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        problems.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared")
    if len(counts) != 2:
        problems.append(f"{len(counts)} designs in the report")
    for design in counts:
        if design["open"] or design["broken"] or design["one_sided"]:
            problems.append(f"{design['open']} open, {design['broken']} broken, {design['one_sided']} one-sided points")
        if design["top_outputs"] != outputs:
            problems.append(f"{design['top_outputs']} outputs compared of {outputs} bits")
    compared = counts[0]["top_outputs"] if counts else 0
    print(f"{label}: {comparison['compare_points_compared']} of {comparison['compare_points_comparable']} "
          f"compare points compared, and {compared} of the reference's {outputs} output bits, {points} of them "
          f"added for the points")
    return "; ".join(problems)


def verdict(args):
    with open(args.map) as map_file:
        rows = [line.rstrip("\n").split("\t") for line in map_file if not line.startswith("#")]
    try:
        with open(args.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        report, why = None, f"no report ({error})"

    differing = set()
    if report is not None:
        try:
            why = judge(report, args.status, output_bits(args.reference), len(rows))
            differing = {entry.get("golden") for entry in report["comparison"]["differences"]}
        except (KeyError, TypeError) as error:
            why = f"report not understood ({error!r})"

    proven = 0
    print(f"{'point':36} {'flip-flop':48} verdict")
    for port, point, source, flop, polarity in rows:
        if not why:
            result = "proven"
            proven += 1
        elif port in differing:
            result = "DIFFERS"
        else:
            result = "not proven"
        print(f"{point:36} {flop:48} {result}")
    if why:
        print(f"{label}: FAIL, {proven} of {len(rows)} points proven: {why}")
        sys.exit(1)
    print(f"{label}: PASS, {proven} of {len(rows)} points proven")


def main():
    global label
    parser = argparse.ArgumentParser(description="registers of an equivalence proof as compare points of their own")
    parser.add_argument("--label", default=label, help="the make target, which starts every message")
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("observe")
    given = points.add_mutually_exclusive_group(required=True)
    given.add_argument("--names", nargs="+")
    given.add_argument("--points")
    for option in ("reference", "netlist", "ladder", "out_reference", "out_netlist", "map"):
        points.add_argument("--" + option.replace("_", "-"), dest=option, required=True)
    result = commands.add_parser("verdict")
    for option in ("map", "reference", "report"):
        result.add_argument("--" + option, required=True)
    result.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    label = args.label
    observe(args) if args.command == "observe" else verdict(args)


if __name__ == "__main__":
    main()
