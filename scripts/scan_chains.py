#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import NetlistError, read_netlist

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
LOCKUP = re.compile(r"^D[LH]Lx\d+_")
BUFFER = re.compile(r"^(BUF|HB\d)x")
# the layout's timing repair may size an inverter up to the kit's clock inverter
INVERTER = re.compile(r"^(INV|CKINVDC)x")
MUX = re.compile(r"^AO22x\d+_")


def input_pins(cell):
    if SCAN_FLOP.match(cell):
        return ("SI",)
    if FLOP.match(cell) or LOCKUP.match(cell):
        return ("D",)
    if BUFFER.match(cell) or INVERTER.match(cell):
        return ("A",)
    return ()


def reach(net, sinks, assigns, instances):
    """Nets that a net reaches through buffers, inverters and assigns, each with its polarity."""
    reached = {}
    frontier = [(net, False)]
    while frontier:
        net, inverted = frontier.pop()
        if net in reached:
            continue
        reached[net] = inverted
        for target in assigns.get(net, []):
            frontier.append((target, inverted))
        for index, pin in sinks.get(net, []):
            cell, name, pins = instances[index]
            if pin == "A" and pins.get("Y") and (BUFFER.match(cell) or INVERTER.match(cell)):
                frontier.append((pins["Y"][0], inverted != bool(INVERTER.match(cell))))
    return reached


def scan_input(pins, enable):
    """The scan data pin of an AO22 that selects by scan_en, and what is wrong with its selects if any."""
    polarity = {pin: enable.get((pins.get(pin) or [None])[0]) for pin in ("A1", "A2", "B1", "B2")}
    if all(value is None for value in polarity.values()):
        return None, None
    # B1 and B2 take the scan data and scan_en, A1 and A2 the functional data and scan_en inverted; the
    # pins of a pair are matched either way round because timing repair may swap them
    for data_pin, select in (("B1", "B2"), ("B2", "B1")):
        if polarity[data_pin] is None and polarity[select] is False \
                and {polarity["A1"], polarity["A2"]} == {None, True}:
            return data_pin, None
    return None, ", ".join(f"{pin} on {'inverted ' if value else ''}scan_en"
                           for pin, value in polarity.items() if value is not None)


def next_elements(net, sinks, assigns, instances, outputs, muxes):
    """Chain elements that a net reaches through buffers, inverters and assigns, with their polarity."""
    found = []
    for net, inverted in reach(net, sinks, assigns, instances).items():
        if net in outputs:
            found.append(("out", net, inverted))
        for index, pin in sinks.get(net, []):
            cell = instances[index][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, inverted))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("lockup", index, inverted))
            elif muxes.get(index) == pin:
                found.append(("mux", index, inverted))
    return found


def behind_mux(mux, sinks, assigns, instances):
    """Flops without a scan input whose data pin the multiplexer drives, with the polarity on the way."""
    output = (instances[mux][2].get("Y") or [None])[0]
    found = []
    for net, inverted in reach(output, sinks, assigns, instances).items():
        for index, pin in sinks.get(net, []):
            cell = instances[index][0]
            if pin == "D" and FLOP.match(cell) and not SCAN_FLOP.match(cell):
                found.append((index, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spread", type=float, default=0.10)
    parser.add_argument("--write", help="file for the bench: chain, flops, inverting, one chain a line")
    args = parser.parse_args()

    try:
        top, module = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        print(f"FIGURE scan_chains unknown FAIL ({error})")
        return 1

    instances = module["instances"]
    sinks = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin in input_pins(cell):
            for bit in pins.get(pin, []):
                sinks[bit].append((index, pin))
    assigns = defaultdict(list)
    for left, right in module["assigns"]:
        assigns[right].append(left)
    outputs = {f"scan_out[{k}]": k for k in range(args.chains)}
    flops = {index for index, (cell, name, pins) in enumerate(instances) if FLOP.match(cell)}
    misses = []

    # scan multiplexers, known by their selects on the scan_en tree
    enable = reach("scan_en", sinks, assigns, instances)
    muxes = {}
    for index, (cell, name, pins) in enumerate(instances):
        if not MUX.match(cell):
            continue
        pin, wrong = scan_input(pins, enable)
        if wrong:
            misses.append(f"scan mux {name} selects wrongly ({wrong})")
        elif pin:
            muxes[index] = pin
            for bit in pins.get(pin, []):
                sinks[bit].append((index, pin))

    ported = module["ports"].get("scan_in") == ("input", (args.chains - 1, 0))
    if not ported:
        misses.append(f"{top} has no input scan_in[{args.chains - 1}:0]")
    lengths = []
    on_chain = {}
    lockups = 0
    lines = []
    muxed_at = []
    for k in range(args.chains if ported else 0):
        net = f"scan_in[{k}]"
        length = 0
        inverted = False
        where = "scan_in"
        lockup_after = []
        while True:
            found = next_elements(net, sinks, assigns, instances, outputs, muxes)
            if len(found) != 1:
                trouble = "ends nowhere" if not found else f"forks to {len(found)} places"
                misses.append(f"chain {k} {trouble} after {length} flops ({where})")
                break
            kind, element, through_inverted = found[0]
            inverted ^= through_inverted
            if kind == "out":
                if outputs[element] == k:
                    lengths.append(length)
                    lines.append(f"{k} {length} {int(inverted)}")
                    latches = "".join(f", lockup latch after flop {n}" for n in lockup_after)
                    print(f"chain {k:2d}: {length} flops, {'inverting' if inverted else 'not inverting'}{latches}")
                else:
                    misses.append(f"chain {k} from scan_in[{k}] ends at {element}")
                break
            if kind == "mux":
                flopped = behind_mux(element, sinks, assigns, instances)
                if len(flopped) != 1:
                    misses.append(f"chain {k}: scan mux {instances[element][1]} drives {len(flopped)} flops")
                    break
                element, through_inverted = flopped[0]
                inverted ^= through_inverted
                muxed_at.append(f"{instances[element][1]} (chain {k}, flop {length + 1})")
            cell, where, pins = instances[element]
            if element in on_chain:
                misses.append(f"chain {k} meets {where} a second time, after chain {on_chain[element]}")
                break
            on_chain[element] = k
            if kind == "lockup":
                lockups += 1
                lockup_after.append(length)
                net = (pins.get("Q") or [None])[0]
            elif pins.get("QN"):
                length += 1
                inverted = not inverted
                net = pins["QN"][0]
            else:
                length += 1
                net = (pins.get("Q") or [None])[0]
            if net is None:
                misses.append(f"chain {k}: {where} has no output net")
                break

    off_chain = sorted(flops - on_chain.keys())
    if off_chain:
        cells = Counter(instances[index][0].split("_")[0] for index in off_chain)
        names = ", ".join(instances[index][1] for index in off_chain[:8])
        misses.append(f"{len(off_chain)} of {len(flops)} flops on no chain "
                      f"({', '.join(f'{count} {cell}' for cell, count in cells.most_common())}): "
                      f"{names}{', ...' if len(off_chain) > 8 else ''}")

    complete = len(lengths) == args.chains
    print(f"FIGURE scan_chains {len(lengths)} {'PASS' if complete else 'FAIL'} (target {args.chains})")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        within = spread <= args.spread
        print(f"FIGURE scan_length_spread_pct {100 * spread:.2f} {'PASS' if within else 'FAIL'} "
              f"(lengths {min(lengths)} to {max(lengths)}, limit {100 * args.spread:.0f})")
    else:
        within = False
        print("FIGURE scan_length_spread_pct unknown FAIL (no complete chain)")
    print(f"FIGURE scan_off_chain_flops {len(off_chain)} {'FAIL' if off_chain else 'PASS'} "
          f"(of {len(flops)} flops, limit 0)")
    scanned = sum(1 for index in on_chain if SCAN_FLOP.match(instances[index][0]))
    muxed = sum(1 for index in on_chain if index in flops) - scanned
    print(f"scan: {scanned} scan flops, {muxed} flops through a scan mux and {lockups} lockup latches on the chains, "
          f"{scanned + muxed} of {len(flops)} flops")
    for where in muxed_at:
        print(f"through a scan mux: {where}")
    for miss in misses:
        print(f"MISS  {miss}")

    if args.write and complete:
        with open(args.write, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 0 if complete and within and not misses else 1


if __name__ == "__main__":
    sys.exit(main())
