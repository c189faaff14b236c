#!/usr/bin/env python3
"""Masks that a metal-only change alters: the signal wires and vias of two final DEFs, layer by layer."""
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"(", ")", "*", "RECT", "MASK", "VIRTUAL", "TAPER", "STYLE"}


def via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            cut = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if match and cut:
                layers[match.group(1)] = list(cut.groups())
    return layers


def shapes(def_text, vias):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        sys.exit("eco_masks: no NETS section")
    nets = defaultdict(Counter)
    for entry in section.group(1).split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header:
            continue
        net = header.group(1)
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            part = re.split(r"\+ (USE|SOURCE|WEIGHT|PROPERTY)", part)[0]
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = " ".join(words[1:])
            names = [w for w in words[1:] if w not in KEYWORDS and not re.fullmatch(r"-?\d+", w)]
            if len(re.findall(r"\(", points)) >= 2 or "RECT" in words:
                nets[net][(layer, points)] += 1
            for name in names:
                if name not in vias:
                    sys.exit(f"eco_masks: net {net} uses via {name}, which no LEF or DEF defines")
                for via_layer in vias[name]:
                    nets[net][(via_layer, points)] += 1
    return nets


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eco_masks.py START.def CHANGED.def TECH.lef [LEF ...]")
    start_text = open(sys.argv[1]).read()
    changed_text = open(sys.argv[2]).read()
    vias = via_layers(sys.argv[3:], start_text)
    vias.update(via_layers([], changed_text))
    start = shapes(start_text, vias)
    changed = shapes(changed_text, vias)
    removed = Counter()
    added = Counter()
    touched = defaultdict(set)
    for net in set(start) | set(changed):
        before = start.get(net, Counter())
        after = changed.get(net, Counter())
        for (layer, _), count in (before - after).items():
            removed[layer] += count
            touched[layer].add(net)
        for (layer, _), count in (after - before).items():
            added[layer] += count
            touched[layer].add(net)
    order = sorted(set(removed) | set(added), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    print(f"{'mask':6} {'nets':>5} {'shapes removed':>15} {'shapes added':>13}")
    for layer in order:
        print(f"{layer:6} {len(touched[layer]):5d} {removed[layer]:15d} {added[layer]:13d}")
    print("masks altered: " + (" ".join(order) if order else "none"))
    print("nets with altered wiring: %d" % len(set().union(*touched.values()) if touched else 0))


if __name__ == "__main__":
    main()
