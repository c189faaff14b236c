#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import NetlistError, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
LOCKUP = re.compile(r"^D[LH]Lx\d+_")
BUFFER = re.compile(r"^(BUF|HB)\w*x\d")
# the layout's timing repair may size an inverter up to the kit's clock inverter
INVERTER = re.compile(r"^(INV|CKINVDC)x")

# input and output pin of each kind of cell a chain passes, and whether it inverts
STAGES = [(SCAN_FLOP, "SI", "QN", True), (LOCKUP, "D", "Q", False),
          (BUFFER, "A", "Y", False), (INVERTER, "A", "Y", True)]


def stage_of(cell):
    for pattern, data_in, data_out, inverts in STAGES:
        if pattern.match(cell):
            return pattern, data_in, data_out, inverts
    return None


def next_elements(net, sinks, assigns, instances, outputs):
    """Chain elements that a net reaches through buffers, inverters and assigns, with their polarity."""
    found = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in seen or len(seen) > 4096:
            continue
        seen.add((net, inverted))
        if net in outputs:
            found.append(("out", net, inverted))
        for target in assigns.get(net, []):
            frontier.append((target, inverted))
        for index, pin in sinks.get(net, []):
            cell, name, pins = instances[index]
            pattern, data_in, data_out, inverts = stage_of(cell)
            if pin != data_in:
                continue
            if pattern in (SCAN_FLOP, LOCKUP):
                found.append(("flop" if pattern is SCAN_FLOP else "lockup", index, inverted))
            elif pins.get(data_out):
                frontier.append((pins[data_out][0], inverted != inverts))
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
        stage = stage_of(cell)
        if stage:
            for bit in pins.get(stage[1], []):
                sinks[bit].append((index, stage[1]))
    assigns = defaultdict(list)
    for left, right in module["assigns"]:
        assigns[right].append(left)
    outputs = {f"scan_out[{k}]": k for k in range(args.chains)}
    scan_flops = {index for index, (cell, name, pins) in enumerate(instances) if SCAN_FLOP.match(cell)}

    misses = []
    if module["ports"].get("scan_in") != ("input", (args.chains - 1, 0)):
        misses.append(f"{top} has no input scan_in[{args.chains - 1}:0]")
    lengths = []
    on_chain = {}
    lockups = 0
    lines = []
    for k in range(args.chains if not misses else 0):
        net = f"scan_in[{k}]"
        length = 0
        inverted = False
        where = "scan_in"
        lockup_after = []
        while True:
            found = next_elements(net, sinks, assigns, instances, outputs)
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
            cell, where, pins = instances[element]
            if element in on_chain:
                misses.append(f"chain {k} meets {where} a second time, after chain {on_chain[element]}")
                break
            on_chain[element] = k
            if kind == "flop":
                length += 1
                inverted = not inverted
                net = (pins.get("QN") or [None])[0]
            else:
                lockups += 1
                lockup_after.append(length)
                net = (pins.get("Q") or [None])[0]
            if net is None:
                misses.append(f"chain {k}: {where} has no output net")
                break

    off_chain = [instances[index][1] for index in sorted(scan_flops - on_chain.keys())]
    if off_chain:
        misses.append(f"{len(off_chain)} of {len(scan_flops)} scan flops on no chain, such as {off_chain[:3]}")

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
    print(f"scan: {len(on_chain) - lockups} of {len(scan_flops)} scan flops and {lockups} lockup latches on the chains")
    for miss in misses:
        print(f"MISS  {miss}")

    if args.write and complete:
        with open(args.write, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 0 if complete and within and not misses else 1


if __name__ == "__main__":
    sys.exit(main())
