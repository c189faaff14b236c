#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys
import time
from pathlib import Path

LIB_DIR = "platform/asap7_7m/lib/NLDM"
SYNTH_NETLIST = "flow/synth/parapet_rxa.v"
SYNTH_RESULTS = "flow/synth/results.txt"
FINAL_DIR = "flow/results/asap7/parapet_rxa/base"
POWER_TABLE = "power/instances.tsv"
SIGNOFF_REPORT = "report.json"

CLASSES = ["flops", "clock gates", "inverters", "muxes and logic", "hold buffers", "repair buffers",
           "clock buffers", "tie and lockup", "macros"]
POWER_CLASSES = ["clock tree", "registers", "logic", "macros"]
POWER_CLASS = {"flops": "registers", "tie and lockup": "logic", "clock gates": "clock tree",
               "clock buffers": "clock tree", "macros": "macros"}

# Instance names that the layout flow gives to the cells it adds. The resizer names hold, rebuffer,
# load_slew, split, wire, max_cap, max_length, repeater, fanout and the port buffers (input, output),
# the tree builder clkbuf and clkload, the flow's own hooks clkmacro, clkdelay and clkroot (post_cts.tcl),
# port_buffer (port_buffers.tcl) and scan_lockup (scan_stitch.tcl), and setup repair remap for the logic it rebuilds. A remapped cell keeps
# the class of its cell type.
ADDED = [
    ("clkbuf_", "clock buffers"), ("clkload", "clock buffers"), ("clkmacro_", "clock buffers"),
    ("clkdelay_", "clock buffers"), ("clkroot_", "clock buffers"),
    ("hold", "hold buffers"),
    ("rebuffer", "repair buffers"), ("load_slew", "repair buffers"), ("split", "repair buffers"),
    ("wire", "repair buffers"), ("max_cap", "repair buffers"), ("max_length", "repair buffers"),
    ("repeater", "repair buffers"), ("fanout", "repair buffers"), ("input", "repair buffers"),
    ("output", "repair buffers"), ("port_buffer_", "repair buffers"),
    ("remap", None), ("scan_lockup_", "tie and lockup"),
]
# spare cells for metal-only changes (spares.tcl), a row of their own
SPARE_PREFIX = "spare_"
PHYSICAL_NAMES = ("FILLER", "TAP", "PHY")
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7")
ANONYMOUS = re.compile(r"^_\d+_$")
UNIT_NAME = re.compile(r"^(u_\w+)\.")
HEAP_PART = re.compile(r"^(u_heap\.(?:g_level\[\d+\]\.u_level|u_tail))\.")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
INDEX = re.compile(r"\[\d+\]")


class Failure(Exception):
    pass


def number(value):
    return f"{value:,}"


# liberty

LIB_ITEM = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)'
                      r'|\b(direction|area|clock)\s*:\s*"?([\w.]+)'
                      r'|\b(ff|latch|statetable)\s*\(')


def read_liberty(platform):
    folder = platform / LIB_DIR
    if not folder.is_dir():
        raise Failure(f"no Liberty folder {folder}")
    paths = sorted(p for p in folder.iterdir() if "_TT_" in p.name and p.name.startswith("asap7sc7p5t"))
    paths += sorted(p for p in folder.glob("*.lib") if not p.name.startswith("asap7sc7p5t"))
    if not paths:
        raise Failure(f"no TT Liberty files in {folder}")

    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        macro = not path.name.startswith("asap7sc7p5t")
        cell = pin = None
        for match in LIB_ITEM.finditer(text):
            group, name, key, value, state = match.groups()
            if group == "cell":
                cell = {"area": None, "pins": {}, "clocks": set(), "sequential": False, "macro": macro,
                        "lib": path.name}
                known = cells.get(name)
                cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = None if "[" in name else name
            elif group == "pg_pin":
                pin = None
            elif state:
                cell["sequential"] = True
            elif key == "area" and cell["area"] is None:
                cell["area"] = float(value)
            elif key == "direction" and pin is not None and pin not in cell["pins"]:
                cell["pins"][pin] = value
            elif key == "clock" and pin is not None and value == "true":
                cell["clocks"].add(pin)
            if group == "cell" and known is not None:
                cell["previous"] = known
    for name, cell in cells.items():
        if cell["area"] is None:
            raise Failure(f"Liberty cell {name} ({cell['lib']}) has no area")
        previous = cell.pop("previous", None)
        if previous and abs(previous["area"] - cell["area"]) > 1e-9:
            raise Failure(f"Liberty cell {name} has areas {previous['area']} and {cell['area']}")
    return cells


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w]+|\d+|[()\[\]{},;:.=#]|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def fail(self, message):
        raise Failure(f"{self.path}: {message}")


def read_verilog(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            netlist.fail("ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            netlist.fail(f"'{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def width(token):
        if not token.isdigit():
            netlist.fail(f"number expected, '{token}' found")
        return int(token)

    def bits(identifier, first, last):
        step = 1 if last >= first else -1
        return [f"{identifier}[{index}]" for index in range(first, last + step, step)]

    def expression():
        token = take()
        if token == "{":
            nets = expression()
            while take() == ",":
                nets += expression()
            if tokens[position - 1] != "}":
                netlist.fail(f"'}}' expected in a concatenation, '{tokens[position - 1]}' found")
            return nets
        if "'" in token:
            size, value = token.split("'")
            value = value.lstrip("sS")
            if value[0] not in "bB" or not size:
                netlist.fail(f"constant {token} is not a sized binary constant")
            return [f"<const {digit}>" for digit in value[1:].replace("_", "")]
        if not re.match(r"\\|[A-Za-z_]", token):
            netlist.fail(f"net expected, '{token}' found")
        identifier = name(token)
        if peek() == "[":
            take("[")
            first = width(take())
            if peek() == ":":
                take(":")
                last = width(take())
                take("]")
                return bits(identifier, first, last)
            take("]")
            return [f"{identifier}[{first}]"]
        if identifier in netlist.ranges:
            return bits(identifier, *netlist.ranges[identifier])
        return [identifier]

    take("module")
    take()
    if peek() == "(":
        while take() != ")":
            pass
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                first = width(take())
                take(":")
                span = (first, width(take()))
                take("]")
            while True:
                identifier = name(take())
                if span:
                    netlist.ranges[identifier] = span
                if token != "wire":
                    netlist.ports[identifier] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                netlist.fail(f"assign of {len(right)} bits to {len(left)}")
            netlist.aliases += list(zip(left, right))
        elif re.match(r"\\|[A-Za-z_]", token):
            cell = token
            if peek() == "#":
                netlist.fail(f"parameters on instance of {cell}")
            instance = name(take())
            take("(")
            pins = []
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                nets = [] if peek() == ")" else expression()
                take(")")
                pins.append((pin, nets))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((instance, cell, pins))
        else:
            netlist.fail(f"statement expected, '{token}' found near token {position}")
    if position != len(tokens):
        netlist.fail("more than one module; a flat netlist is expected")
    return netlist


# connectivity

class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.names = []
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.clock_inputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output_ports = set()
        self.input_ports = set()

        canonical = {}

        def resolve(net):
            while net in canonical:
                net = canonical[net]
            return net

        for left, right in netlist.aliases:
            if resolve(left) != resolve(right):
                canonical[resolve(left)] = resolve(right)

        for port, direction in netlist.ports.items():
            if direction == "inout":
                netlist.fail(f"inout port {port}")
            span = netlist.ranges.get(port)
            nets = [f"{port}[{i}]" for i in range(min(span), max(span) + 1)] if span else [port]
            for net in nets:
                net = resolve(net)
                if direction == "input":
                    self.input_ports.add(net)
                    self.driver[net] = -1
                else:
                    self.output_ports.add(net)

        for index, (instance, cell_name, pins) in enumerate(netlist.instances):
            cell = library.get(cell_name)
            if cell is None:
                netlist.fail(f"cell {cell_name} of {instance} is in no Liberty file")
            inputs, outputs, clocks = [], [], []
            for pin, nets in pins:
                direction = cell["pins"].get(pin)
                if direction is None:
                    netlist.fail(f"pin {pin} of {instance} is not a pin of {cell_name}")
                nets = [resolve(net) for net in nets if not net.startswith("<const")]
                if direction == "output":
                    for net in nets:
                        if net in self.driver:
                            netlist.fail(f"net {net} has two drivers")
                        self.driver[net] = index
                    outputs += nets
                elif direction == "input":
                    for net in nets:
                        self.loads[net].append((index, pin))
                    (clocks if pin in cell["clocks"] else inputs).extend(nets)
                else:
                    netlist.fail(f"pin {pin} of {cell_name} has direction {direction}")
            self.names.append(instance)
            self.cells.append(cell_name)
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.clock_inputs.append(clocks)


def cell_kind(cell_name, cell):
    if cell["macro"]:
        return "macros"
    if re.match(r"(DFF|SDF)", cell_name):
        return "flops"
    if cell_name.startswith("ICG"):
        return "clock gates"
    if re.match(r"(TIEHI|TIELO|DLL|DHL)", cell_name):
        return "tie and lockup"
    if cell["sequential"]:
        raise Failure(f"sequential cell {cell_name} has no class")
    if PHYSICAL_CELLS.match(cell_name):
        raise Failure(f"physical cell {cell_name} in the netlist")
    if re.match(r"(INV|CKINV)", cell_name):
        return "inverters"
    if re.match(r"(BUF|HB)", cell_name):
        return "repair buffers"
    return "muxes and logic"


def is_repeater(cell_name):
    return re.match(r"(BUF|HB|INV|CKINV)", cell_name) is not None


def analyse(design, library, levels=False):
    count = len(design.names)
    classes = [None] * count
    units = [None] * count
    named = [None] * count

    # clock tree: repeaters met going back from every clock pin
    clock_tree = set()
    pending = [net for nets in design.clock_inputs for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net, -1)
        if driver >= 0 and is_repeater(design.cells[driver]) and len(design.inputs[driver]) == 1:
            clock_tree.add(driver)
            pending += design.inputs[driver]

    # class and, for named cells, unit
    for index, (name, cell_name) in enumerate(zip(design.names, design.cells)):
        cell = library[cell_name]
        if name.startswith(PHYSICAL_NAMES):
            raise Failure(f"physical cell {name} ({cell_name}) in the netlist")
        kind = cell_kind(cell_name, cell)
        if name.startswith(SPARE_PREFIX):
            named[index] = "spare cells"
            classes[index] = kind
            continue
        unit = (levels and HEAP_PART.match(name)) or UNIT_NAME.match(name)
        if unit:
            named[index] = unit.group(1)
        elif ANONYMOUS.match(name):
            pass
        else:
            for prefix, added in ADDED:
                if name.startswith(prefix):
                    if added is not None:
                        if kind in ("flops", "clock gates", "macros"):
                            raise Failure(f"{name} is a {cell_name}, not a {added[:-1]}")
                        kind = added
                    break
            else:
                raise Failure(f"instance {name} ({cell_name}) has a name prefix with no class")
            if kind == "tie and lockup" and cell_name.startswith(("DLL", "DHL")):
                named[index] = "top"
        if index in clock_tree or kind == "clock buffers":
            kind = "clock buffers"
            named[index] = "clock tree"
        if kind in ("flops", "clock gates", "macros") and named[index] is None:
            raise Failure(f"{kind[:-1]} {name} has no unit in its name")
        if kind == "tie and lockup" and cell_name.startswith(("DLL", "DHL")) and named[index] is None:
            raise Failure(f"latch {name} has no unit in its name")
        classes[index] = kind

    sequential = [classes[i] in ("flops", "clock gates", "macros")
                  or (classes[i] == "tie and lockup" and design.cells[i].startswith(("DLL", "DHL")))
                  for i in range(count)]

    # unit masks
    unit_bits = {}

    def bit(unit):
        if unit not in unit_bits:
            unit_bits[unit] = 1 << len(unit_bits)
        return unit_bits[unit]

    forward = {}
    backward = {}

    def forward_children(net):
        own = bit("top") if net in design.output_ports else 0
        children = []
        for load, pin in design.loads.get(net, ()):
            if classes[load] == "clock buffers":
                continue
            if sequential[load]:
                if pin not in library[design.cells[load]]["clocks"]:
                    own |= bit(named[load])
            else:
                children += design.outputs[load]
        return own, children

    def backward_children(net):
        driver = design.driver.get(net)
        if driver is None:
            return 0, []
        if driver < 0:
            return bit("top"), []
        if sequential[driver] or classes[driver] == "clock buffers":
            return bit(named[driver]), []
        if named[driver] is not None:
            return bit(named[driver]), []
        return 0, design.inputs[driver]

    def settle(start, memo, expand):
        if start in memo:
            return memo[start]
        own, children = expand(start)
        stack = [(start, own, children, iter(children))]
        on_path = {start}
        while stack:
            net, own, children, remaining = stack[-1]
            for child in remaining:
                if child in memo:
                    continue
                if child in on_path:
                    raise Failure(f"combinational loop through net {child}")
                on_path.add(child)
                child_own, grandchildren = expand(child)
                stack.append((child, child_own, grandchildren, iter(grandchildren)))
                break
            else:
                stack.pop()
                on_path.discard(net)
                mask = own
                for child in children:
                    mask |= memo[child]
                memo[net] = mask
        return memo[start]

    decided = collections.Counter()
    for index in range(count):
        if named[index] is not None:
            units[index] = named[index]
            decided["name"] += 1
            continue
        mask = 0
        for net in design.outputs[index]:
            mask |= settle(net, forward, forward_children)
        how = "forward"
        if mask == 0 or mask & (mask - 1):
            mask = 0
            for net in design.inputs[index]:
                mask |= settle(net, backward, backward_children)
            how = "backward"
        if mask and not mask & (mask - 1):
            units[index] = next(unit for unit, value in unit_bits.items() if value == mask)
            decided[how] += 1
        else:
            units[index] = "shared"
            decided["shared"] += 1
    return classes, units, clock_tree, decided


# tables

def table(title, header, rows, note=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(c).rjust(w) for c, w in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    lines = [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]
    if note:
        lines += [note, ""]
    print("\n".join(lines))


def section(title, level="-"):
    print(title)
    print(level * len(title))
    print()


UNIT_ORDER = ["u_ingress", "u_msg_table", "u_bitmap", "u_admission", "u_placer", "u_egress", "u_heap",
              "u_reqgen", "u_timesync", "u_core_reset", "u_ts_reset", "u_core_reset_ts", "u_ts_reset_core",
              "top", "clock tree", "shared", "spare cells"]
SHORT = {"flops": "flops", "clock gates": "ICG", "inverters": "INV", "muxes and logic": "logic",
         "hold buffers": "hold", "repair buffers": "repair", "clock buffers": "clock",
         "tie and lockup": "tie/lockup", "macros": "macros"}


def ordered(units):
    return [u for u in UNIT_ORDER if u in units] + sorted(u for u in units if u not in UNIT_ORDER)


def unit_tables(stage, design, library, classes, units):
    counts = collections.Counter()
    areas = collections.Counter()
    for index, cell_name in enumerate(design.cells):
        key = (units[index], classes[index])
        counts[key] += 1
        areas[key] += library[cell_name]["area"]
    present = ordered({unit for unit, _ in counts})
    header = ["unit"] + [SHORT[c] for c in CLASSES] + ["standard cells", "standard area (um2)",
                                                        "macro area (um2)"]
    rows = []
    for unit in present + [None]:
        keys = [(u, c) for (u, c) in counts if unit is None or u == unit]
        row = ["total" if unit is None else unit]
        for kind in CLASSES:
            row.append(number(sum(counts[k] for k in keys if k[1] == kind)))
        standard = [k for k in keys if k[1] != "macros"]
        row.append(number(sum(counts[k] for k in standard)))
        row.append(f"{sum(areas[k] for k in standard):,.1f}")
        row.append(f"{sum(areas[k] for k in keys if k[1] == 'macros'):,.1f}")
        rows.append(row)
    table(f"Cells by unit and class, {stage}", header, rows)
    return counts, areas


def heap_table(stage, design, library, units, levels):
    counts = collections.Counter()
    areas = collections.Counter()
    for index, unit in enumerate(units):
        if unit != "u_heap":
            continue
        part = levels[index]
        if part == "u_heap":
            part = "other named heap cells"
        elif not part.startswith("u_heap"):
            part = "logic across levels"
        counts[part] += 1
        areas[part] += library[design.cells[index]]["area"]
    rows = [[part, number(counts[part]), f"{areas[part]:,.1f}"]
            for part in sorted(counts, key=lambda p: (not p.startswith("u_heap"),
                                                     [int(x) if x.isdigit() else x for x in re.split(r"(\d+)", p)]))]
    table(f"Heap cells by level, {stage}", ["part", "cells", "area (um2)"], rows,
          "The units are found again with each heap level and the tail as a unit of its own. Logic whose "
          "endpoints and start points lie in more than one level counts as logic across levels. The other "
          "named heap cells include the heap's four macros.")


def class_rows(counts, areas):
    rows = {}
    for kind in CLASSES:
        keys = [k for k in counts if k[1] == kind]
        rows[kind] = (sum(counts[k] for k in keys), sum(areas[k] for k in keys))
    return rows


# synthesis extras

def enable_flops(design, classes):
    def through_repeaters(net, limit=2):
        nets = [net]
        for _ in range(limit):
            driver = design.driver.get(net, -1)
            if driver < 0 or not is_repeater(design.cells[driver]) or classes[driver] == "clock buffers":
                break
            net = design.inputs[driver][0]
            nets.append(net)
        return nets

    found = []
    for index, kind in enumerate(classes):
        if kind != "flops":
            continue
        own = set(design.outputs[index])
        data = [net for net in design.inputs[index] if (index, "D") in design.loads[net]]
        loaded = False
        for net in data:
            gate_net = through_repeaters(net)[-1]
            gate = design.driver.get(gate_net, -1)
            if gate < 0 or classes[gate] != "muxes and logic":
                continue
            for gate_input in design.inputs[gate]:
                if own & set(through_repeaters(gate_input)):
                    loaded = True
        found.append((index, loaded))
    return found


def enable_tables(design, classes, units, found):
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0])
    groups = collections.defaultdict(lambda: [0, 0])
    for index, loaded in found:
        name = design.names[index]
        dffe = "$_DFFE_" in name
        row = by_unit[units[index]]
        row[0] += loaded
        row[1] += dffe
        row[2] += loaded and not dffe
        row[3] += dffe and not loaded
        if loaded or dffe:
            group = INDEX.sub("", REGISTER_SUFFIX.sub("", name))
            groups[group][0] += loaded
            groups[group][1] += dffe
    rows = []
    for unit in ordered(by_unit) + [None]:
        values = [sum(v[i] for v in by_unit.values()) for i in range(4)] if unit is None else by_unit[unit]
        rows.append(["total" if unit is None else unit] + [number(v) for v in values])
    table("Flops with their own output fed back through a gate to D, synthesis",
          ["unit", "fed back", "named $_DFFE_", "fed back, not named", "named, not fed back"], rows,
          "A flop counts as fed back when the gate that drives its D input, passing over up to two "
          "buffers or inverters, takes the flop's own output, again through up to two buffers or inverters.")
    rows = [[group, number(values[0]), number(values[1])] for group, values in sorted(groups.items())]
    table("Fed-back flops by register group, synthesis", ["register group", "fed back", "named $_DFFE_"], rows,
          "Every index is stripped from the names, so a group spans the generate loops around it too.")
    return sum(v[0] for v in by_unit.values()), sum(v[1] for v in by_unit.values())


def inverter_table(design, classes, units):
    kinds = ["flop QN", "other cell", "input port"]
    counts = collections.defaultdict(collections.Counter)
    for index, kind in enumerate(classes):
        if kind != "inverters":
            continue
        driver = design.driver.get(design.inputs[index][0]) if design.inputs[index] else None
        if driver is None:
            source = "other cell"
        elif driver < 0:
            source = "input port"
        elif classes[driver] == "flops":
            source = "flop QN"
        else:
            source = "other cell"
        counts[units[index]][source] += 1
    rows = []
    for unit in ordered(counts) + [None]:
        values = [sum(c[k] for c in counts.values()) for k in kinds] if unit is None else \
            [counts[unit][k] for k in kinds]
        rows.append(["total" if unit is None else unit] + [number(v) for v in values] + [number(sum(values))])
    table("Inverters by driver and unit, final layout", ["unit"] + kinds + ["total"], rows,
          "Inverters of the clock tree and of setup repair (rebuffer) are not in this class.")


# final layout extras

def read_def_components(path):
    if not path.is_file():
        raise Failure(f"no layout {path}")
    components = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
                continue
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                fields = line.split()
                if fields and fields[0] == "-":
                    components[fields[1].replace("\\", "")] = fields[2]
    if not inside:
        raise Failure(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise Failure(f"{path}: {len(components)} components read, {expected} declared")
    return components


def read_power(path, design, classes, units):
    if not path.is_file():
        raise Failure(f"no power table {path}")
    index_of = {name: index for index, name in enumerate(design.names)}
    power = collections.defaultdict(float)
    physical = 0.0
    file_total = 0.0
    seen = set()
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected columns {header}")
        for row, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{row}: {len(fields)} columns")
            name, cell_name = fields[0].replace("\\", ""), fields[1]
            try:
                total = float(fields[5])
            except ValueError:
                raise Failure(f"{path}:{row}: total {fields[5]} is no number")
            file_total += total
            index = index_of.get(name)
            if index is None:
                if name.startswith(PHYSICAL_NAMES) and PHYSICAL_CELLS.match(cell_name):
                    physical += total
                    continue
                raise Failure(f"{path}:{row}: {name} is not in the final netlist")
            if design.cells[index] != cell_name:
                raise Failure(f"{path}:{row}: {name} is a {cell_name}, the netlist has {design.cells[index]}")
            seen.add(index)
            kind = POWER_CLASS.get(classes[index], "logic")
            power[(units[index], kind)] += total
    missing = len(design.names) - len(seen)
    if missing:
        raise Failure(f"{path}: {missing} instances of the final netlist have no row")
    return power, physical, file_total


def power_table(power, physical, file_total, report):
    milli = 1000.0
    rows = []
    for unit in ordered({u for u, _ in power}) + [None]:
        values = [sum(v for (u, k), v in power.items() if k == kind and (unit is None or u == unit))
                  for kind in POWER_CLASSES]
        rows.append(["total" if unit is None else unit] + [f"{v * milli:.3f}" for v in values] +
                    [f"{sum(values) * milli:.3f}"])
    table("Power at TT by unit and class (mW)", ["unit"] + POWER_CLASSES + ["total"], rows,
          "Register power is the flops' own power as the per-instance report gives "
          "it, so it includes the internal power of their clock pins. Clock tree power holds the clock "
          "buffers and the clock gates, and the clock gates are counted under their own unit. Tie cells "
          "and the lockup latch count as logic.")
    summed = sum(power.values()) + physical
    print(f"Physical cells (fill, decap, taps): {physical * milli:.3f} mW.")
    print()
    print(f"Sum of the table and the physical cells {summed * milli:.4f} mW, sum of the per-instance file "
          f"{file_total * milli:.4f} mW.")
    print()
    if abs(summed - file_total) > 1e-9 * max(1.0, abs(file_total)) + 1e-12:
        raise Failure(f"power table sums to {summed} W, the file to {file_total} W")
    if report is not None:
        print(f"The sign-off report gives {report['power_mw']:.3f} mW in all and {report['macro_power_mw']:.3f} "
              f"mW in the macros. The difference to the per-instance file, "
              f"{report['power_mw'] - file_total * milli:.3f} mW, is not in that file, so this table "
              "cannot place it.")
        print()


# main

def synthesis(build, library, timings):
    path = build / SYNTH_NETLIST
    netlist = read_verilog(path)
    design = Design(netlist, library)
    classes, units, clock_tree, decided = analyse(design, library)
    levels = analyse(design, library, levels=True)[1]
    timings["synthesis"] = time.time()
    results = build / SYNTH_RESULTS
    if not results.is_file():
        raise Failure(f"no synthesis results {results}")
    figures = {}
    for line in results.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("cells", "registers"):
            figures[fields[0]] = int(fields[1])
    if set(figures) != {"cells", "registers"}:
        raise Failure(f"{results}: no cells or registers line")
    return design, classes, units, levels, clock_tree, decided, figures


def report_decided(stage, decided, clock_tree):
    print(f"Units at {stage}: {number(decided['name'])} cells by name, {number(decided['forward'])} by "
          f"their endpoints, {number(decided['backward'])} by their start points, "
          f"{number(decided['shared'])} shared. {number(len(clock_tree))} repeaters were found on the clock "
          "nets.")
    print()


def main():
    parser = argparse.ArgumentParser(description="cells, area and power of a build by unit and class")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--platform", type=Path,
                        help="folder that holds platform/, the build folder by default")
    parser.add_argument("--signoff", type=Path,
                        help="the sign-off command's folder for the design, BUILD/signoff/parapet_rxa by default")
    parser.add_argument("--synth-only", action="store_true")
    parser.add_argument("--placed-cells", type=int,
                        help="placed standard cells to hold the layout to, instead of the sign-off report's")
    args = parser.parse_args()
    started = time.time()
    timings = {}
    build = args.build

    signoff = args.signoff or build / "signoff/parapet_rxa"
    library = read_liberty(args.platform or build)
    timings["liberty"] = time.time()

    synth = synthesis(build, library, timings)
    design, classes, units, levels, clock_tree, decided, figures = synth
    final = None
    if not args.synth_only:
        final_netlist = read_verilog(build / FINAL_DIR / "6_final.v")
        final_design = Design(final_netlist, library)
        final_result = analyse(final_design, library)
        final_levels = analyse(final_design, library, levels=True)[1]
        components = read_def_components(build / FINAL_DIR / "6_final.def")
        report = None
        report_path = signoff / SIGNOFF_REPORT
        if args.placed_cells is None:
            if not report_path.is_file():
                raise Failure(f"no sign-off report {report_path} for the placed cell count")
            report = json.loads(report_path.read_text()).get("figures", {})
            if "placed_cells" not in report:
                raise Failure(f"{report_path}: no placed_cells figure")
        power = read_power(signoff / POWER_TABLE, final_design, final_result[0], final_result[1])
        final = (final_design, final_result, final_levels, components, report, power)
        timings["final"] = time.time()

    print("Cells, area and power by unit")
    print("=============================")
    print()
    print(f"Build {build.resolve()}. Cell areas are the Liberty areas of the TT libraries in {LIB_DIR}.")
    print()

    section("Synthesis")
    synth_counts, synth_areas = unit_tables("synthesis", design, library, classes, units)
    report_decided("synthesis", decided, clock_tree)
    heap_table("synthesis", design, library, units, levels)

    cells = len(design.names)
    registers = sum(1 for kind in classes if kind == "flops")
    print(f"Consistency: {number(cells)} cells in the netlist, {number(figures['cells'])} in the synthesis "
          f"results; {number(registers)} flops, {number(figures['registers'])} registers in the results.")
    print()
    if cells != figures["cells"] or registers != figures["registers"]:
        raise Failure("the synthesis netlist does not match the synthesis results")
    flavours = collections.Counter(cell.rsplit("_", 1)[1] for cell in design.cells if cell.startswith("INVx1_"))
    print("INVx1 cells at synthesis by threshold voltage: " +
          ", ".join(f"{number(n)} {flavour}" for flavour, n in sorted(flavours.items())) + ".")
    print()

    found = enable_flops(design, classes)
    loaded, named = enable_tables(design, classes, units, found)
    print(f"Cross-check: {number(loaded)} flops are fed back structurally, {number(named)} carry $_DFFE_ in "
          "their names.")
    print()

    if final is not None:
        final_design, (final_classes, final_units, final_tree, final_decided), _, components, report, \
            power = final
        final_levels = final[2]
        section("Final layout")
        final_counts, final_areas = unit_tables("final layout", final_design, library, final_classes, final_units)
        report_decided("the final layout", final_decided, final_tree)
        heap_table("final layout", final_design, library, final_units, final_levels)

        physical = collections.Counter()
        for name, cell_name in components.items():
            if name.startswith(PHYSICAL_NAMES):
                if not PHYSICAL_CELLS.match(cell_name):
                    raise Failure(f"physical instance {name} is a {cell_name}")
                physical[re.sub(r"_ASAP7.*", "", cell_name)] += 1
        placed = {name: cell for name, cell in components.items() if not name.startswith(PHYSICAL_NAMES)}
        netlist_cells = dict(zip(final_design.names, final_design.cells))
        if placed != netlist_cells:
            only_def = len(set(placed) - set(netlist_cells))
            only_v = len(set(netlist_cells) - set(placed))
            raise Failure(f"layout and final netlist differ: {only_def} instances only in the layout, "
                          f"{only_v} only in the netlist, or cells differ")
        print("Physical cells, not counted above: " +
              ", ".join(f"{number(n)} {cell}" for cell, n in sorted(physical.items())) + ".")
        print()

        prefixes = collections.Counter()
        for name in final_design.names:
            match = re.match(r"(clkbuf|clkload|clkmacro|clkroot|hold|rebuffer|load_slew|split|wire|max_cap|max_length|"
                             r"repeater|fanout|input|output|remap|scan_lockup)", name)
            if match:
                prefixes[match.group(1)] += 1
        table("Cells added by the layout flow, by name", ["name prefix", "cells"],
              [[f"{prefix}*", number(n)] for prefix, n in prefixes.most_common()])

        macros = sum(1 for kind in final_classes if kind == "macros")
        standard = len(final_design.names) - macros
        expected = args.placed_cells if args.placed_cells is not None else report["placed_cells"]
        source = "given" if args.placed_cells is not None else "in the sign-off report"
        print(f"Consistency: {number(standard)} placed standard cells and {macros} macros in the final netlist "
              f"and the layout alike, {number(expected)} placed cells {source}.")
        print()
        if standard != expected:
            raise Failure(f"{standard} placed standard cells, {expected} {source}")

        section("Synthesis and final layout by class")
        before = class_rows(synth_counts, synth_areas)
        after = class_rows(final_counts, final_areas)
        rows = [[kind, number(before[kind][0]), f"{before[kind][1]:,.1f}", number(after[kind][0]),
                 f"{after[kind][1]:,.1f}"] for kind in CLASSES]
        for label, kinds in (("standard cells", CLASSES[:-1]), ("all", CLASSES)):
            rows.append([label, number(sum(before[k][0] for k in kinds)), f"{sum(before[k][1] for k in kinds):,.1f}",
                         number(sum(after[k][0] for k in kinds)), f"{sum(after[k][1] for k in kinds):,.1f}"])
        table("Cells and area by class", ["class", "synthesis cells", "synthesis area (um2)", "final cells",
                                           "final area (um2)"], rows,
              "Repair buffers at synthesis are the buffers that synthesis inserted itself. On the layout "
              "they are the setup, slew and capacitance repair buffers and inverters (rebuffer, load_slew) "
              "and the port buffers (input, output). Remapped logic (remap) is counted by its cell type.")

        inverter_table(final_design, final_classes, final_units)

        section("Power")
        power_table(*power, report if args.placed_cells is None else None)

    finished = time.time()
    steps = ", ".join(f"{step} {timings[step] - started:.1f} s" for step in timings)
    print(f"Run time {finished - started:.1f} s ({steps}).", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
