#!/usr/bin/env python3
import argparse
import bisect
import collections
import random
import sys
import time

KEY_MASK = (1 << 26) - 1
KEY_HALF = 1 << 25

FAULTS = ("no-candidate-forward", "no-merge", "no-leaf-merge", "no-substitution")


def less(left, right):
    # an empty entry ranks above every key
    if right is None:
        return left is not None
    if left is None:
        return False
    return ((left[0] - right[0]) & KEY_MASK) >= KEY_HALF


def show(entry):
    if entry is None:
        return "-"
    return "%d/%d" % entry


class ModelError(Exception):
    pass


class HeapPipeline:
    # children of node n are 2n and 2n+1, both at macro address n

    def __init__(self, levels=8, capacity=255, fault=None):
        if levels < 4:
            raise ValueError("at least four levels, as the pair read takes its address from a flop level")
        self.levels = levels
        self.macro = levels - 2
        self.leaf = levels - 1
        self.capacity = capacity
        self.fault = fault
        self.room = [3 * 2 ** (levels - 1 - k) - 2 for k in range(levels)]
        if capacity > self.room[0]:
            raise ValueError("capacity above the room of the levels")

        self.value = [[None] * (1 << k) for k in range(self.macro)]
        self.spare = [[None] * (1 << k) for k in range(self.macro + 1)]
        self.free = [[self.room[k]] * (1 << k) for k in range(self.macro + 1)]
        self.macro_words = [[None] * (1 << (self.macro - 1)) for parity in range(2)]
        self.macro_valid = [False] * (1 << self.macro)
        self.leaf_words = [[None] * (1 << self.macro) for parity in range(2)]
        self.leaf_valid = [False] * (1 << self.leaf)

        # operation at each level in this cycle
        self.stage = [None] * (self.macro + 1)

        # macro read data, held writes, value register of the macro level
        self.macro_read = None
        self.macro_held = None
        self.macro_data = None
        self.leaf_read = None
        self.leaf_held = None

        self.occupancy = 0
        self.full = False
        self.empty = True
        self.remove_ready = False

    def clone(self):
        other = HeapPipeline.__new__(HeapPipeline)
        other.__dict__.update(self.__dict__)
        other.value = [list(row) for row in self.value]
        other.spare = [list(row) for row in self.spare]
        other.free = [list(row) for row in self.free]
        other.macro_words = [list(row) for row in self.macro_words]
        other.macro_valid = list(self.macro_valid)
        other.leaf_words = [list(row) for row in self.leaf_words]
        other.leaf_valid = list(self.leaf_valid)
        other.stage = list(self.stage)
        return other

    @property
    def root_entry(self):
        return self.value[0][0]

    @property
    def second_entry(self):
        return self.spare[0][0]

    def busy(self):
        return any(op is not None for op in self.stage)

    def macro_pair(self):
        # read data repaired with the write of the same edge
        address, words = self.macro_read
        pair = list(words)
        if self.macro_held is not None and self.fault != "no-merge":
            parity, held_address, entry = self.macro_held
            if held_address == address:
                pair[parity] = entry
        return address, pair

    def leaf_pair(self):
        address, words = self.leaf_read
        pair = list(words)
        if self.leaf_held is not None and self.fault != "no-leaf-merge":
            parity, held_address, entry = self.leaf_held
            if held_address == address:
                pair[parity] = entry
        return address, pair

    def step(self, insert_valid, insert_entry, remove_valid):
        insert_accept = insert_valid and not self.full
        remove_accept = remove_valid and self.remove_ready and not insert_valid

        ops = list(self.stage)
        if insert_accept:
            ops[0] = ("I", 0, insert_entry)
        elif remove_accept:
            ops[0] = ("R", 0, None)
        else:
            ops[0] = None

        macro = self.macro
        enter = [None] * (macro + 1)
        node_writes = []
        macro_write = None
        leaf_write = None
        leaf_clear = None
        removed = None

        pair = None
        if ops[macro - 1] is not None:
            address, pair = self.macro_pair()
            if address != ops[macro - 1][1]:
                raise ModelError("macro read address %d, level %d node %d" % (address, macro - 1, ops[macro - 1][1]))

        for k in range(macro + 1):
            op = ops[k]
            if op is None:
                continue
            kind, node, entry = op

            # node at the start of the cycle
            if k < macro:
                value = self.value[k][node]
            else:
                value = self.macro_data if self.macro_valid[node] else None
            spare = self.spare[k][node]

            if kind == "I":
                if value is None:
                    new_value, new_spare, push = entry, spare, None
                elif less(entry, value):
                    new_value, new_spare, push = entry, value, spare
                elif less(entry, spare):
                    new_value, new_spare, push = value, entry, spare
                else:
                    new_value, new_spare, push = value, spare, entry
                if push is not None:
                    left = 2 * node
                    if k < macro:
                        child = left if self.free[k + 1][left] != 0 else left + 1
                        if self.free[k + 1][child] == 0:
                            raise ModelError("insert at level %d node %d finds both children full" % (k, node))
                        enter[k + 1] = ("I", child, push)
                    else:
                        child = left if not self.leaf_valid[left] else left + 1
                        if self.leaf_valid[child]:
                            raise ModelError("insert at level %d node %d finds both leaves full" % (k, node))
                        leaf_write = (child & 1, node, push, child)
            else:
                if k == 0:
                    removed = value
                if value is None:
                    raise ModelError("removal at level %d node %d finds no value" % (k, node))
                new_value = spare
                left = 2 * node
                if k < macro:
                    candidates = [self.candidate(k + 1, left + side, ops[k + 1], pair) for side in range(2)]
                else:
                    address, leaves = self.leaf_pair()
                    if address != node:
                        raise ModelError("leaf read address %d, level %d node %d" % (address, k, node))
                    candidates = [leaves[side] if self.leaf_valid[left + side] else None for side in range(2)]
                side = 1 if less(candidates[1], candidates[0]) else 0
                new_spare = candidates[side]
                if new_spare is not None:
                    if k < macro:
                        enter[k + 1] = ("R", left + side, None)
                    else:
                        leaf_clear = left + side

            if k < macro:
                node_writes.append((k, node, new_value, new_spare))
            else:
                macro_write = (node, new_value, new_spare)

        # a read at the edge returns the old word
        next_read = self.macro_read
        next_data = None
        if enter[macro - 1] is not None:
            address = enter[macro - 1][1]
            next_read = (address, (self.macro_words[0][address], self.macro_words[1][address]))
        next_held = None
        if macro_write is not None and macro_write[1] is not None:
            node = macro_write[0]
            next_held = (node & 1, node >> 1, macro_write[1])
        if enter[macro] is not None:
            node = enter[macro][1]
            next_data = pair[node & 1]
            if next_held is not None and self.fault != "no-substitution":
                if macro_write[0] == node:
                    next_data = next_held[2]
        next_leaf_read = self.leaf_read
        if enter[macro] is not None and enter[macro][0] == "R":
            address = enter[macro][1]
            next_leaf_read = (address, (self.leaf_words[0][address], self.leaf_words[1][address]))
        next_leaf_held = None
        if leaf_write is not None:
            next_leaf_held = leaf_write[:3]

        # commit at the edge
        for k, node, new_value, new_spare in node_writes:
            self.value[k][node] = new_value
            self.spare[k][node] = new_spare
        if macro_write is not None:
            node, new_value, new_spare = macro_write
            if new_value is not None:
                self.macro_words[node & 1][node >> 1] = new_value
            self.macro_valid[node] = new_value is not None
            self.spare[macro][node] = new_spare
        if leaf_write is not None:
            parity, address, entry, leaf = leaf_write
            self.leaf_words[parity][address] = entry
            self.leaf_valid[leaf] = True
        if leaf_clear is not None:
            self.leaf_valid[leaf_clear] = False
        if ops[0] is not None:
            self.free[0][0] += 1 if ops[0][0] == "R" else -1
        for k in range(1, macro + 1):
            if enter[k] is not None:
                self.free[k][enter[k][1]] += 1 if enter[k][0] == "R" else -1
        self.stage = enter
        self.macro_read = next_read
        self.macro_held = next_held
        self.macro_data = next_data
        self.leaf_read = next_leaf_read
        self.leaf_held = next_leaf_held

        occupancy = self.occupancy + (1 if insert_accept else 0) - (1 if remove_accept else 0)
        self.occupancy = occupancy
        self.full = occupancy == self.capacity
        self.empty = occupancy == 0
        self.remove_ready = occupancy != 0

        return insert_accept, remove_accept, removed, ops

    def candidate(self, level, child, below, pair):
        # value held after the operation one level below
        if level < self.macro:
            value = self.value[level][child]
        else:
            value = pair[child & 1] if self.macro_valid[child] else None
        if below is None or below[1] != child or self.fault == "no-candidate-forward":
            return value
        if below[0] == "R":
            return self.spare[level][child]
        return below[2] if less(below[2], value) else value

    def contents(self):
        # valid only with no operation in flight
        entries = []
        for k in range(self.macro):
            for node in range(1 << k):
                entries.append((k, node, self.value[k][node], self.spare[k][node]))
        for node in range(1 << self.macro):
            value = self.macro_words[node & 1][node >> 1] if self.macro_valid[node] else None
            entries.append((self.macro, node, value, self.spare[self.macro][node]))
        for leaf in range(1 << self.leaf):
            value = self.leaf_words[leaf & 1][leaf >> 1] if self.leaf_valid[leaf] else None
            entries.append((self.leaf, leaf, value, None))
        return entries


class Bench:
    def __init__(self, heap, name, trace_depth=24):
        self.heap = heap
        self.name = name
        self.reference = []
        self.live = {}
        self.serial = 0
        self.cycle = 0
        self.inserts = 0
        self.removals = 0
        self.run = 0
        self.longest = 0
        self.removed_key = None
        self.trace = collections.deque(maxlen=trace_depth)

    def clone(self):
        other = Bench.__new__(Bench)
        other.__dict__.update(self.__dict__)
        other.heap = self.heap.clone()
        other.reference = list(self.reference)
        other.live = dict(self.live)
        other.trace = collections.deque(self.trace, maxlen=self.trace.maxlen)
        return other

    def fail(self, message):
        lines = ["%s: %s at cycle %d" % (self.name, message, self.cycle)]
        lines.append("last cycles, oldest first, with the root, spare and occupancy after the edge:")
        lines.append("  %7s  %-14s %s" % ("cycle", "L0", " ".join("%-4s" % ("L%d" % k) for k in range(1, self.heap.macro + 1))))
        lines.extend(self.trace)
        raise ModelError("\n".join(lines))

    def least_window(self):
        if self.reference:
            return self.reference[0][0]
        return None

    def check_outputs(self):
        heap = self.heap
        count = len(self.reference)
        if heap.occupancy != count:
            self.fail("occupancy %d, reference holds %d" % (heap.occupancy, count))
        if heap.full != (count == heap.capacity) or heap.empty != (count == 0) or heap.remove_ready != (count != 0):
            self.fail("full %d empty %d remove_ready %d with %d entries" % (heap.full, heap.empty, heap.remove_ready, count))
        root = heap.root_entry
        second = heap.second_entry
        if count == 0:
            if root is not None:
                self.fail("root %s in an empty heap" % show(root))
            return
        if root is None or root[0] != self.reference[0][0] & KEY_MASK:
            self.fail("root %s, least key %d" % (show(root), self.reference[0][0] & KEY_MASK))
        if count == 1:
            if second is not None:
                self.fail("spare %s with one entry" % show(second))
        elif second is None or second[0] != self.reference[1][0] & KEY_MASK:
            self.fail("spare %s, second key %d" % (show(second), self.reference[1][0] & KEY_MASK))

    def step(self, insert_key=None, remove=False):
        # the heap sees the key modulo 2^26
        self.check_outputs()
        heap = self.heap
        entry = None
        if insert_key is not None:
            if self.reference and abs(insert_key - self.reference[0][0]) >= KEY_HALF:
                raise ValueError("stimulus leaves the window of live keys")
            entry = (insert_key & KEY_MASK, self.serial)
        expect_insert = insert_key is not None and not heap.full
        self.removed_key = None
        expect_remove = remove and heap.remove_ready and insert_key is None
        try:
            inserted, removed_ok, removed, ops = heap.step(insert_key is not None, entry, remove)
        except ModelError as error:
            self.fail(str(error))

        text = "I %s" % show(entry) if inserted else ("R" if removed_ok else ".")
        stages = " ".join("%-4s" % ("%s%d" % (op[0], op[1]) if op is not None else "--") for op in ops[1:])
        self.trace.append("  %7d  %-14s %s  root %s spare %s occ %d" % (
            self.cycle, text, stages, show(heap.root_entry), show(heap.second_entry), heap.occupancy))

        if inserted != expect_insert or removed_ok != expect_remove:
            self.fail("acceptance insert %d removal %d, expected %d %d" % (inserted, removed_ok, expect_insert, expect_remove))
        if inserted:
            bisect.insort(self.reference, (insert_key, self.serial))
            self.live[self.serial] = insert_key
            self.serial += 1
            self.inserts += 1
        if removed_ok:
            if removed is None:
                self.fail("removal returned no entry")
            least = self.reference[0][0]
            if removed[0] != least & KEY_MASK:
                self.fail("removal returned %s, least key %d" % (show(removed), least & KEY_MASK))
            if removed[1] not in self.live:
                self.fail("removal returned %s, which is not in the heap" % show(removed))
            key = self.live.pop(removed[1])
            if key & KEY_MASK != removed[0]:
                self.fail("removal returned %s, inserted with key %d" % (show(removed), key & KEY_MASK))
            index = bisect.bisect_left(self.reference, (key, removed[1]))
            del self.reference[index]
            self.removed_key = key
            self.removals += 1
            self.run += 1
            self.longest = max(self.longest, self.run)
        else:
            self.run = 0
        self.cycle += 1
        return inserted, removed_ok

    def settle(self):
        while self.heap.busy():
            self.step()
        self.check_outputs()
        self.check_structure()

    def check_structure(self):
        # contents, heap order, fill order and counts, with no operation in flight
        heap = self.heap
        stored = []
        nodes = {}
        for level, node, value, spare in heap.contents():
            nodes[(level, node)] = (value, spare)
            for entry in (value, spare):
                if entry is not None:
                    stored.append(entry)
        expected = collections.Counter((key & KEY_MASK, serial) for key, serial in self.reference)
        found = collections.Counter(stored)
        if found != expected:
            missing = sorted((expected - found).elements())
            extra = sorted((found - expected).elements())
            self.fail("stored entries differ from the reference, missing %s, extra or repeated %s" % (
                " ".join(map(show, missing[:4])) or "none", " ".join(map(show, extra[:4])) or "none"))

        subtree = {}
        for level in range(heap.leaf, -1, -1):
            for node in range(1 << level):
                value, spare = nodes[(level, node)]
                count = (value is not None) + (spare is not None)
                if value is None and spare is not None:
                    self.fail("level %d node %d holds a spare without a value" % (level, node))
                if spare is not None and less(spare, value):
                    self.fail("level %d node %d spare below value" % (level, node))
                if level < heap.leaf:
                    for child in (2 * node, 2 * node + 1):
                        child_count = subtree[(level + 1, child)]
                        child_value = nodes[(level + 1, child)][0]
                        count += child_count
                        if child_count and spare is None:
                            self.fail("level %d node %d has an empty spare above a filled child" % (level, node))
                        if child_value is not None and less(child_value, spare):
                            self.fail("level %d node %d child %d below the spare" % (level, node, child))
                    if heap.free[level][node] != heap.room[level] - count:
                        self.fail("level %d node %d free count %d, holds %d of %d" % (
                            level, node, heap.free[level][node], count, heap.room[level]))
                subtree[(level, node)] = count

    def drain(self):
        while self.reference or self.heap.busy():
            self.step(remove=True)
        self.settle()
        if self.heap.occupancy != 0:
            self.fail("heap not empty after the drain")


def fill_keys(pattern, count, rng, base=1 << 20):
    if pattern == "ascending":
        return [base + 3 * index for index in range(count)]
    if pattern == "descending":
        return [base + 3 * (count - index) for index in range(count)]
    if pattern == "equal":
        return [base] * count
    if pattern == "few":
        return [base + rng.randrange(3) for index in range(count)]
    return [base + rng.randrange(1 << 24) for index in range(count)]


class Totals:
    def __init__(self):
        self.runs = 0
        self.cycles = 0
        self.inserts = 0
        self.removals = 0
        self.longest = 0

    def add(self, bench):
        self.runs += 1
        self.cycles += bench.cycle
        self.inserts += bench.inserts
        self.removals += bench.removals
        self.longest = max(self.longest, bench.longest)

    def line(self, label, seconds):
        return "%-28s %7d runs %9d cycles %8d inserts %8d removals  longest removal run %4d  %6.1f s" % (
            label, self.runs, self.cycles, self.inserts, self.removals, self.longest, seconds)


def directed(fault, levels, capacity):
    totals = Totals()
    rng = random.Random(1)

    # every fill, then drain
    for pattern in ("ascending", "descending", "equal", "few", "wide"):
        for fill in range(1, capacity + 1):
            bench = Bench(HeapPipeline(levels, capacity, fault), "fill %d %s, drain" % (fill, pattern))
            for key in fill_keys(pattern, fill, rng):
                bench.step(insert_key=key)
            bench.settle()
            bench.drain()
            totals.add(bench)

    # level boundaries and subtree capacities
    boundaries = set()
    for level in range(levels):
        boundaries.update((2 ** level - 1, 2 ** level, 2 * level + 1, 2 * level + 2))
        boundaries.update(2 * level + HeapPipeline(levels, capacity).room[level] + shift for shift in (-1, 0, 1))
    boundaries = sorted(fill for fill in boundaries if 0 <= fill <= capacity)
    patterns = (
        ("insert then remove", "IR"),
        ("insert, insert, remove, remove", "IIRR"),
        ("remove, remove, insert", "RRI"),
        ("insert, idle, remove", "I.R"),
        ("remove, idle, insert, remove", "R.IR"),
        ("remove run of four", "RRRRI.IIII"),
    )
    for fill in boundaries:
        for label, pattern in patterns:
            for keys in ("low", "high", "few"):
                bench = Bench(HeapPipeline(levels, capacity, fault), "fill %d, %s, %s keys" % (fill, label, keys))
                for key in fill_keys("wide", fill, rng):
                    bench.step(insert_key=key)
                bench.settle()
                for repeat in range(2 * capacity):
                    for letter in pattern:
                        if letter == "I" and not bench.heap.full:
                            if keys == "low":
                                key = (1 << 20) - 1 - rng.randrange(1 << 10)
                            elif keys == "high":
                                key = (1 << 20) + (1 << 24) + rng.randrange(1 << 10)
                            else:
                                key = (1 << 20) + rng.randrange(3) * (1 << 23)
                            bench.step(insert_key=key)
                        elif letter == "R":
                            bench.step(remove=True)
                        else:
                            bench.step()
                bench.settle()
                bench.drain()
                totals.add(bench)

    # insert offered while full
    bench = Bench(HeapPipeline(levels, capacity, fault), "insert offered while full")
    for key in fill_keys("wide", capacity, rng):
        bench.step(insert_key=key)
    for repeat in range(20):
        bench.step(insert_key=1 << 20, remove=True)
        bench.step(remove=True)
    bench.drain()
    totals.add(bench)

    # keys across the wrap
    for start, spread in ((KEY_MASK + 1 - 2000, 4000), (KEY_MASK + 1 - (1 << 24), 1 << 24)):
        bench = Bench(HeapPipeline(levels, capacity, fault), "keys across the wrap from %d" % start)
        for index in range(capacity):
            bench.step(insert_key=start + rng.randrange(spread))
        for index in range(3000):
            if rng.random() < 0.5 and not bench.heap.full:
                bench.step(insert_key=start + (1 << 24) + rng.randrange(4000))
            else:
                bench.step(remove=True)
        bench.drain()
        totals.add(bench)
    return totals


def random_run(seed, cycles, fault, levels, capacity, span):
    rng = random.Random(seed)
    bench = Bench(HeapPipeline(levels, capacity, fault), "random seed %d, key span %d" % (seed, span))
    base = (KEY_MASK + 1) - (1 << 19) if seed > 4 else 1 << 20
    target = rng.randrange(capacity + 1)
    for index in range(cycles):
        if rng.random() < 0.01:
            target = rng.choice((0, capacity, rng.randrange(capacity + 1)))
        occupancy = len(bench.reference)
        want_insert = occupancy < target or (occupancy == target and rng.random() < 0.5)
        if rng.random() < 0.1:
            want_insert = not want_insert
        idle = rng.random() < 0.15
        least = bench.least_window()
        if least is not None:
            base = min(base + rng.randrange(64), least + (1 << 24))
        else:
            base += rng.randrange(64)
        key = base + rng.randrange(span)
        if idle:
            bench.step()
        elif want_insert and (not bench.heap.full or rng.random() < 0.05):
            bench.step(insert_key=key, remove=rng.random() < 0.3)
        else:
            bench.step(remove=True)
        if not bench.heap.busy() and rng.random() < 0.05:
            bench.check_structure()
    bench.drain()
    return bench


REINSERT_DELAY = 7


class Generator:
    # removal offered in every cycle, each removed entry leaving or coming back as an insert

    def __init__(self, bench, counts, rng=None):
        self.bench = bench
        self.counts = counts
        self.rng = rng
        self.pending = []
        self.last_insert = None
        self.removals = 0

    def keys(self):
        # live keys lie in a band of 2^24, so modulo order holds
        keys = [item[1] for item in self.pending if item[1] is not None]
        if self.bench.reference:
            keys += (self.bench.reference[0][0], self.bench.reference[-1][0])
        if not keys:
            return None, None
        return min(keys), max(keys)

    def reserved(self):
        return len(self.bench.reference) + len(self.pending)

    def add_fresh(self, key):
        # a closed range is offered from the cycle after it enters its insert register
        if self.reserved() >= self.bench.heap.capacity:
            return False
        floor, top = self.keys()
        if floor is not None:
            key = max(top - (1 << 24), min(key, floor + (1 << 24)))
        self.pending.append((self.bench.cycle + 1, key, None))
        return True

    def step(self, fate):
        bench = self.bench
        now = bench.cycle
        self.pending = [item for item in self.pending if item[1] is not None or item[0] > now]
        ready = [index for index, item in enumerate(self.pending) if item[0] <= now]
        if ready:
            index = ready[0] if self.rng is None else self.rng.choice(ready)
            due, key, removal = self.pending.pop(index)
            inserted, removed = bench.step(insert_key=key, remove=True)
            if not inserted:
                bench.fail("insert of %d refused although a slot was reserved" % key)
            if removal is None:
                self.counts["fresh"] += 1
            else:
                self.counts["reinserts"] += 1
                if now == removal + REINSERT_DELAY:
                    self.counts["on time"] += 1
            if self.last_insert == now - 1:
                self.counts["back to back"] += 1
            self.last_insert = now
        else:
            inserted, removed = bench.step(remove=True)
        if removed:
            self.removals += 1
            old = bench.removed_key
            back = fate(old)
            if back is None:
                # a range that leaves holds its slot until its check ends
                self.pending.append((now + REINSERT_DELAY, None, now))
            else:
                delay, key = back
                floor, top = self.keys()
                if floor is not None:
                    key = min(key, min(floor, old) + (1 << 24))
                if key < old:
                    raise ValueError("reinsert below its old key")
                self.pending.append((now + delay, key, now))

    def finish(self):
        # every pending insert is taken and later removals leave
        while any(item[1] is not None for item in self.pending):
            self.step(lambda old: None)
        self.bench.settle()
        self.bench.drain()


def generator_line(label, counts):
    return "%-28s %9d reinserts, %d seven cycles after the removal, %d fresh inserts, %d inserts right behind an insert" % (
        label, counts["reinserts"], counts["on time"], counts["fresh"], counts["back to back"])


def generator_directed(fault, levels, capacity, counts):
    totals = Totals()
    rng = random.Random(3)
    modes = ("same key", "key one above", "key above the root", "key above every entry", "every other leaves")
    fills = (1, 2, 3, 4, 5, 6, 7, 8, 9, 14, 15, 16, 31, 62, 63, 64, 126, 127, 128, 200, 248, 255)
    for fill in fills:
        for mode in modes:
            for keys in ("wide", "few"):
                bench = Bench(HeapPipeline(levels, capacity, fault), "generator, fill %d, %s, %s keys" % (fill, mode, keys))
                for key in fill_keys(keys, fill, rng):
                    bench.step(insert_key=key)
                bench.settle()
                generator = Generator(bench, counts)

                def fate(old):
                    if mode == "same key":
                        return REINSERT_DELAY, old
                    if mode == "key one above":
                        return REINSERT_DELAY, old + 1
                    if mode == "key above the root":
                        root = bench.reference[0][0] if bench.reference else old
                        return REINSERT_DELAY, max(old, root + rng.randrange(2))
                    if mode == "key above every entry":
                        top = generator.keys()[1]
                        return REINSERT_DELAY, max(old, top if top is not None else old) + 1
                    if generator.removals % 2:
                        return None
                    return REINSERT_DELAY, old + rng.randrange(1 << 10)

                for index in range(3000):
                    if mode == "every other leaves":
                        while generator.reserved() < fill:
                            generator.add_fresh((1 << 20) + rng.randrange(1 << 24))
                    generator.step(fate)
                generator.finish()
                totals.add(bench)
    return totals


def generator_random(seed, cycles, fault, levels, capacity, span, counts):
    rng = random.Random(seed)
    bench = Bench(HeapPipeline(levels, capacity, fault), "generator seed %d, key span %d" % (seed, span))
    generator = Generator(bench, counts, rng)
    base = (KEY_MASK + 1) - (1 << 19) if seed % 2 == 0 else 1 << 20
    target = rng.randrange(capacity + 1)
    leave_share = (0.1, 0.5, 0.9)[seed % 3]

    def fate(old):
        if rng.random() < leave_share:
            return None
        delay = REINSERT_DELAY if rng.random() < 0.8 else REINSERT_DELAY + 1 + rng.randrange(9)
        choice = rng.random()
        if choice < 0.3:
            return delay, old
        if choice < 0.6:
            return delay, old + rng.randrange(span)
        if choice < 0.8 and bench.reference:
            return delay, max(old, bench.reference[0][0] + rng.randrange(2))
        return delay, old + rng.randrange(1 << 24)

    for index in range(cycles):
        if rng.random() < 0.01:
            target = rng.choice((0, capacity, rng.randrange(capacity + 1)))
        floor, top = generator.keys()
        if floor is not None:
            base = min(base + rng.randrange(64), floor + (1 << 24))
        else:
            base += rng.randrange(64)
        if rng.random() < (0.5 if generator.reserved() < target else 0.02):
            generator.add_fresh(base + rng.randrange(span) - rng.randrange(span) // 4)
        generator.step(fate)
    generator.finish()
    return bench


def exhaustive(fault, levels, capacity, length, starts):
    # every sequence over idle, removal and inserts of keys 0 to 2
    totals = Totals()
    choices = (None, "R", 0, 1, 2)
    leaves = 0
    for fill, removals in starts:
        start = Bench(HeapPipeline(levels, capacity, fault), "exhaustive from %d inserts and %d removals" % (fill, removals))
        for index in range(fill):
            start.step(insert_key=(index * 2 + index // 3) % 3)
        for index in range(removals):
            start.step(remove=True)
        start.settle()
        first = (start.cycle, start.inserts, start.removals)
        start.run = 0
        start.longest = 0
        stack = [(start, 0)]
        while stack:
            bench, depth = stack.pop()
            if depth == length:
                while bench.heap.busy():
                    bench.step()
                bench.check_outputs()
                bench.check_structure()
                leaves += 1
                totals.cycles += bench.cycle - first[0]
                totals.inserts += bench.inserts - first[1]
                totals.removals += bench.removals - first[2]
                totals.longest = max(totals.longest, bench.longest)
                continue
            for choice in choices:
                if choice == "R" and not bench.heap.remove_ready:
                    continue
                if choice is not None and choice != "R" and bench.heap.full:
                    continue
                child = bench.clone()
                if choice is None:
                    child.step()
                elif choice == "R":
                    child.step(remove=True)
                else:
                    child.step(insert_key=choice)
                stack.append((child, depth + 1))
        totals.runs += 1
    return totals, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--generator-seeds", type=int, default=12)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--length", type=int, default=7)
    parser.add_argument("--part", choices=("all", "directed", "random", "generator", "exhaustive"), default="all")
    args = parser.parse_args()

    levels = 8
    capacity = 255
    print("heap pipeline model: %d levels, capacity %d, fault %s" % (levels, capacity, args.fault or "none"))
    sys.stdout.flush()
    try:
        if args.part in ("all", "directed"):
            began = time.time()
            totals = directed(args.fault, levels, capacity)
            print(totals.line("directed", time.time() - began))
            sys.stdout.flush()

        if args.part in ("all", "random"):
            began = time.time()
            totals = Totals()
            spans = (1 << 24, 4, 1, 1 << 10)
            for seed in range(1, args.seeds + 1):
                bench = random_run(seed, args.cycles, args.fault, levels, capacity, spans[seed % len(spans)])
                totals.add(bench)
            print(totals.line("random", time.time() - began))
            sys.stdout.flush()

        if args.part in ("all", "generator"):
            began = time.time()
            counts = collections.Counter()
            totals = generator_directed(args.fault, levels, capacity, counts)
            print(totals.line("generator, directed", time.time() - began))
            print(generator_line("generator, directed", counts))
            sys.stdout.flush()
            began = time.time()
            counts = collections.Counter()
            totals = Totals()
            spans = (1 << 24, 4, 1, 1 << 10)
            for seed in range(1, args.generator_seeds + 1):
                bench = generator_random(seed, args.cycles, args.fault, levels, capacity, spans[seed % len(spans)], counts)
                totals.add(bench)
            print(totals.line("generator, random", time.time() - began))
            print(generator_line("generator, random", counts))
            sys.stdout.flush()

        if args.part in ("all", "exhaustive"):
            began = time.time()
            starts = ((0, 0), (2, 0), (4, 0), (6, 0), (8, 0), (10, 0), (13, 0), (15, 0), (15, 6), (12, 9))
            totals, leaves = exhaustive(args.fault, 4, 15, args.length, starts)
            print(totals.line("exhaustive, 4 levels", time.time() - began))
            print("exhaustive: %d sequences of %d cycles from %d start states" % (leaves, args.length, len(starts)))
    except ModelError as error:
        print("FAIL " + str(error))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
