#!/usr/bin/env python3
"""Merges a block's GDS into a top of two instances and holds it to the block's LEF abstract.

usage: readin_gds.py BLOCK_GDS BLOCK_LEF LYT OUT_GDS

Checks the outline against the LEF size, every pin shape and label against the LEF pins, and that no
cell holds a shape on M8, V7, V8 or M9. The layer numbers come from the layer map of LYT.
Exit status: 0 all passed, 1 a check failed, 2 the check could not run.
"""
import re
import sys

import klayout.db as kdb

FORBIDDEN = ("M8", "V7", "V8", "M9")


def layer_map(lyt_path):
    with open(lyt_path) as stream:
        text = stream.read()
    entries = {}
    for name, suffix, layer, datatype in re.findall(r"'([A-Za-z0-9_]+)(\.[A-Z]+)? : (\d+)/(\d+)'", text):
        entries.setdefault(name + suffix, (int(layer), int(datatype)))
    missing = [name for name in FORBIDDEN if name not in entries]
    if missing:
        raise ValueError(f"{lyt_path} maps no GDS layer for {', '.join(missing)}")
    return entries


def lef_macro(lef_path):
    with open(lef_path) as stream:
        text = stream.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{lef_path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    origin = re.search(r"ORIGIN ([-\d.]+) ([-\d.]+) ;", body)
    if not size:
        raise ValueError(f"macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin] = rects
    return {
        "name": name,
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    gds_path, lef_path, lyt_path, out_path = argv[1:]
    try:
        layers = layer_map(lyt_path)
        macro = lef_macro(lef_path)
        block = kdb.Layout()
        block.read(gds_path)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"readin gds: cannot check: {error}", file=sys.stderr)
        return 2

    failures = 0

    def check(ok, message):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}: {message}")
        failures += 0 if ok else 1

    tops = [cell.name for cell in block.top_cells()]
    check(tops == [macro["name"]], f"GDS top cell {tops} is the LEF macro {macro['name']}")
    if failures:
        return 1

    # merge into a top of two instances, side by side with a gap of 10 um
    layout = kdb.Layout()
    layout.dbu = block.dbu
    top = layout.create_cell(f"{macro['name']}_pair")
    layout.read(gds_path)
    cell = layout.cell(macro["name"])
    width, height = macro["size"]
    for column in range(2):
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(column * (width + 10), 0)))
    layout.write(out_path)
    print(f"readin gds: {macro['name']} merged twice into {top.name} in {out_path}")

    # outline
    left, bottom = (-value for value in macro["origin"])
    outline = kdb.DBox(left, bottom, left + width, bottom + height)
    check(cell.dbbox() == outline, f"GDS outline {cell.dbbox()} is the LEF outline {outline}")
    boundary = layers.get("DIEAREA")
    if boundary:
        index = layout.find_layer(*boundary)
        boxes = [] if index is None else [shape.dbbox() for shape in cell.shapes(index).each()]
        check(boxes == [outline], f"die area in the GDS {boxes} is the LEF outline")

    # pin shapes, layer by layer, and one label on each pin
    by_layer = {}
    for pin, rects in macro["pins"].items():
        for layer, rect in rects:
            box = kdb.Box(*(round(value / layout.dbu) for value in rect))
            by_layer.setdefault(layer, {}).setdefault(pin, []).append(box)
    for layer, pins in sorted(by_layer.items()):
        if f"{layer}.PIN" not in layers or f"{layer}.LABEL" not in layers:
            check(False, f"{lyt_path} maps pin and label layers for {layer}")
            continue
        lef_region = kdb.Region()
        for boxes in pins.values():
            for box in boxes:
                lef_region.insert(box)
        pin_index = layout.find_layer(*layers[f"{layer}.PIN"])
        gds_region = kdb.Region() if pin_index is None else kdb.Region(cell.begin_shapes_rec(pin_index))
        difference = (lef_region.merged() ^ gds_region.merged()).merged()
        check(difference.is_empty(), f"{layer} pin shapes of {len(pins)} pins agree between GDS and LEF"
              + ("" if difference.is_empty() else f", {difference.count()} areas differ, first at {difference[0].bbox().to_dtype(layout.dbu)}"))

        label_index = layout.find_layer(*layers[f"{layer}.LABEL"])
        labels = {}
        if label_index is not None:
            for shape in cell.shapes(label_index).each(kdb.Shapes.STexts):
                labels.setdefault(shape.text.string, []).append(shape.text.trans.disp)
        misplaced = [pin for pin, boxes in pins.items()
                     if len(labels.get(pin, [])) != 1 or not any(box.contains(labels[pin][0]) for box in boxes)]
        unknown = sorted(set(labels) - set(pins))
        check(not misplaced and not unknown,
              f"{layer} labels name the {len(pins)} LEF pins, each inside its own shape"
              + (f", misplaced {misplaced[:5]}" if misplaced else "") + (f", unknown {unknown[:5]}" if unknown else ""))

    # nothing above M7, in any cell
    numbers = {layers[name][0]: name for name in FORBIDDEN}
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers:
            shapes = sum(each.shapes(index).size() for each in layout.each_cell())
            if shapes:
                counts[f"{numbers[info.layer]} ({info.layer}/{info.datatype})"] = shapes
    check(not counts, "no shape on " + ", ".join(FORBIDDEN)
          + ("" if not counts else ": " + ", ".join(f"{shapes} on {key}" for key, shapes in sorted(counts.items()))))

    print(f"readin gds: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
