#!/usr/bin/env python3
"""Two LEF abstracts of one block compared part by part: outline, every pin and the obstructions.

usage: lef_compare.py FIRST.lef SECOND.lef

Exit status: 0 outline and pins equal (the obstructions may differ), 1 the outline or a pin differs,
2 the comparison could not run.
"""
import re
import sys
from collections import Counter
from decimal import Decimal

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SUPPLY = ("POWER", "GROUND")


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text) if not token.startswith("#")]


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens(path)
        self.index = 0

    def next(self):
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path} ends inside a block")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self, keyword):
        words = [keyword]
        while True:
            word = self.next()
            if word == ";":
                return tuple(words)
            words.append(word)

    def geometry(self, owner):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement(keyword)
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                mask = words[2] if len(words) > 2 and words[1] == "MASK" else None
                if len(words) != (7 if mask else 5):
                    raise LefError(f"{self.path}: {owner} has a RECT that is not four numbers")
                corners = [Decimal(value) for value in words[-4:]]
                x0, x1 = sorted(corners[0::2])
                y0, y1 = sorted(corners[1::2])
                shapes.append((layer, mask, (x0, y0, x1, y1)))
            elif keyword in ("POLYGON", "PATH", "VIA"):
                raise LefError(f"{self.path}: {owner} has a {keyword}, which this comparison does not read")


def read_macro(path):
    reader = Reader(path)
    macros = []
    while reader.index < len(reader.tokens):
        word = reader.next()
        if word != "MACRO":
            continue
        name = reader.next()
        macro = {"name": name, "outline": {}, "pins": {}, "obs": []}
        while True:
            keyword = reader.next()
            if keyword == "END":
                if reader.next() != name:
                    raise LefError(f"{path}: macro {name} is not closed")
                break
            if keyword == "PIN":
                pin = reader.next()
                macro["pins"][pin] = read_pin(reader, pin)
            elif keyword == "OBS":
                macro["obs"] += reader.geometry("OBS")
            else:
                words = reader.statement(keyword)
                if keyword in OUTLINE:
                    macro["outline"].setdefault(keyword, []).append(" ".join(words[1:]))
        macros.append(macro)
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def read_pin(reader, name):
    pin = {"attributes": {}, "ports": 0, "shapes": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                raise LefError(f"{reader.path}: pin {name} is not closed")
            return pin
        if keyword == "PORT":
            pin["ports"] += 1
            pin["shapes"] += reader.geometry(f"pin {name}")
        else:
            words = reader.statement(keyword)
            pin["attributes"][keyword] = ", ".join(filter(None, (pin["attributes"].get(keyword), " ".join(words[1:]))))


def number(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    layer, mask, box = shape
    return f"{layer}{f' mask {mask}' if mask else ''} ({', '.join(number(value) for value in box)})"


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def common_length(first, second):
    length = Decimal(0)
    i = j = 0
    while i < len(first) and j < len(second):
        low = max(first[i][0], second[j][0])
        high = min(first[i][1], second[j][1])
        if high > low:
            length += high - low
        if first[i][1] < second[j][1]:
            i += 1
        else:
            j += 1
    return length


def area_covered_by_one(first, second):
    """Area covered by the rectangles of exactly one of the two lists, in um2."""
    edges = sorted({x for x0, _, x1, _ in first + second for x in (x0, x1)})
    area = Decimal(0)
    for left, right in zip(edges, edges[1:]):
        columns = []
        for boxes in (first, second):
            columns.append(merged([(y0, y1) for x0, y0, x1, y1 in boxes if x0 <= left and x1 >= right]))
        lengths = [sum((high - low for low, high in column), Decimal(0)) for column in columns]
        area += (right - left) * (lengths[0] + lengths[1] - 2 * common_length(*columns))
    return area


def compare_pin(name, first, second):
    notes = []
    for key in sorted(set(first["attributes"]) | set(second["attributes"])):
        old, new = first["attributes"].get(key, "none"), second["attributes"].get(key, "none")
        if old != new:
            notes.append(f"{key} {old} against {new}")
    if first["ports"] != second["ports"]:
        notes.append(f"{first['ports']} ports against {second['ports']}")
    old, new = Counter(first["shapes"]), Counter(second["shapes"])
    only_first = sorted((old - new).elements())
    only_second = sorted((new - old).elements())
    if only_first or only_second:
        notes.append(f"{len(only_first)} shapes only in the first, {len(only_second)} only in the second")
        notes += [f"first {shape_text(shape)}" for shape in only_first[:3]]
        notes += [f"second {shape_text(shape)}" for shape in only_second[:3]]
    return notes


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        first, second = read_macro(argv[1]), read_macro(argv[2])
    except (OSError, LefError, ArithmeticError) as error:
        print(f"lef compare: cannot compare: {error}", file=sys.stderr)
        return 2

    outline_differing = 0
    pins_differing = 0

    def report(equal, message):
        print(f"{'equal' if equal else 'differs'}: {message}")

    # outline
    name_equal = first["name"] == second["name"]
    report(name_equal, f"MACRO {first['name']}" + ("" if name_equal else f" against {second['name']}"))
    outline_differing += not name_equal
    for keyword in OUTLINE:
        old = ", ".join(first["outline"].get(keyword, ["none"]))
        new = ", ".join(second["outline"].get(keyword, ["none"]))
        report(old == new, f"{keyword} {old}" + ("" if old == new else f" against {new}"))
        outline_differing += old != new

    # pins
    names = sorted(set(first["pins"]) | set(second["pins"]))
    signals_equal = Counter()
    for name in names:
        old, new = first["pins"].get(name), second["pins"].get(name)
        supply = any(pin and pin["attributes"].get("USE") in SUPPLY for pin in (old, new))
        if old is None or new is None:
            report(False, f"pin {name} only in the {'second' if old is None else 'first'}")
            pins_differing += 1
            continue
        notes = compare_pin(name, old, new)
        if notes:
            report(False, f"pin {name}: " + "; ".join(notes))
            pins_differing += 1
        elif supply:
            layers = Counter(layer for layer, _, _ in old["shapes"])
            report(True, f"pin {name} ({old['attributes'].get('USE')}), "
                   + ", ".join(f"{count} rectangles on {layer}" for layer, count in sorted(layers.items())))
        else:
            signals_equal[old["shapes"][0][0] if old["shapes"] else "no layer"] += 1
    if signals_equal:
        report(True, f"{sum(signals_equal.values())} signal pins in direction, use and shapes ("
               + ", ".join(f"{count} on {layer}" for layer, count in sorted(signals_equal.items())) + ")")

    # obstructions, layer by layer
    obs_differing = []
    for layer in sorted({shape[0] for shape in first["obs"] + second["obs"]}):
        old = [box for shape_layer, _, box in first["obs"] if shape_layer == layer]
        new = [box for shape_layer, _, box in second["obs"] if shape_layer == layer]
        area = area_covered_by_one(old, new)
        counts = f"{len(old)} and {len(new)} rectangles"
        if area == 0:
            report(True, f"OBS {layer}, {counts}, the same area")
        else:
            report(False, f"OBS {layer}, {counts}, {number(area)} um2 covered in one only")
            obs_differing.append(layer)

    obs_text = f"obstructions differ on {', '.join(obs_differing)}" if obs_differing else "obstructions equal"
    if outline_differing or pins_differing:
        print(f"lef compare: {outline_differing} of {len(OUTLINE) + 1} outline items and {pins_differing} of "
              f"{len(names)} pins differ, {obs_text}")
        return 1
    print(f"lef compare: outline and {len(names)} pins equal, {obs_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
