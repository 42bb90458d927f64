#!/usr/bin/env python3
"""Reference model of the Greywacke-SRT sorter.

Objects are 32-bit integers. A tile list holds eight (index, object) pairs
and a merged list eight (region, index, object) triples, both in slot order.
"""

import argparse
import random
import sys
from collections import deque

LANES = 8
SLOTS = 8
REGIONS = 8
OBJECT_BITS = 32
BEAT_BITS = LANES * OBJECT_BITS
INDEX_BITS = 5
REGION_BITS = 3
ENTRY_BITS = INDEX_BITS + OBJECT_BITS
RESULT_ENTRY_BITS = REGION_BITS + INDEX_BITS + OBJECT_BITS
TILE_OUTPUT_BITS = SLOTS * ENTRY_BITS
RESULT_BITS = SLOTS * RESULT_ENTRY_BITS
TILE_LATENCY = 5
LEGAL_SIZES = (16, 24, 32)
DEFAULT_SIZE = 32

OBJECT_MASK = (1 << OBJECT_BITS) - 1
PT_MASK = 0xFFF


def pt(obj):
    return obj & PT_MASK


def make_object(momentum, eta=0, phi=0, quality=0):
    return ((quality & 0xF) << 28) | ((phi & 0xFF) << 20) | ((eta & 0xFF) << 12) | (momentum & PT_MASK)


# beats

def unpack_beat(data):
    return [(data >> (OBJECT_BITS * lane)) & OBJECT_MASK for lane in range(LANES)]


def pack_beat(objects):
    value = 0
    for lane, obj in enumerate(objects):
        value |= (obj & OBJECT_MASK) << (OBJECT_BITS * lane)
    return value


def event_beats(objects):
    return [pack_beat(objects[start:start + LANES]) for start in range(0, len(objects), LANES)]


# ordering

def beats(pt_a, index_a, pt_b, index_b):
    """True when object a is ahead of object b."""
    return pt_a > pt_b or (pt_a == pt_b and index_a < index_b)


def ranks(objects):
    """Rank of each object: the number of objects that beat it."""
    result = []
    for i, obj in enumerate(objects):
        count = 0
        for j, other in enumerate(objects):
            if j != i and beats(pt(other), j, pt(obj), i):
                count += 1
        result.append(count)
    return result


def sort_tile(objects):
    """Top eight of one event as (index, object), slot 0 highest."""
    if len(objects) not in LEGAL_SIZES:
        raise ValueError("event size %d is not a legal N" % len(objects))
    slots = [None] * SLOTS
    for index, rank in enumerate(ranks(objects)):
        if rank < SLOTS:
            slots[rank] = (index, objects[index])
    return slots


def pack_tile_output(entries):
    value = 0
    for slot, (index, obj) in enumerate(entries):
        value |= (((index & 0x1F) << OBJECT_BITS) | (obj & OBJECT_MASK)) << (ENTRY_BITS * slot)
    return value


def unpack_tile_output(value):
    entries = []
    for slot in range(SLOTS):
        entry = (value >> (ENTRY_BITS * slot)) & ((1 << ENTRY_BITS) - 1)
        entries.append((entry >> OBJECT_BITS, entry & OBJECT_MASK))
    return entries


# filter

def filter_object(obj, index, threshold, mask):
    if (mask >> index) & 1 or pt(obj) < threshold:
        return 0
    return obj


def filter_event(objects, threshold, mask):
    return [filter_object(obj, index, threshold, mask) for index, obj in enumerate(objects)]


# merge

def merge_pair(list_a, list_b):
    """One merge unit: list_a comes from the lower regions and wins ties.

    Entries are compared only by position and pt, as the hardware does, so
    the all-zero entries of an input that is not valid take part as they are.
    Entry a_i lands in slot i plus the number of b_j with a strictly higher
    pt; b_j lands in slot j plus the number of a_i with an equal or higher
    pt. Only the 36 pairs with i + j <= 7 can decide a slot below eight.
    """
    result = [None] * SLOTS
    for i, entry_a in enumerate(list_a):
        slot = i + sum(1 for j, entry_b in enumerate(list_b) if i + j <= 7 and pt(entry_b[-1]) > pt(entry_a[-1]))
        if slot < SLOTS:
            result[slot] = entry_a
    for j, entry_b in enumerate(list_b):
        slot = j + sum(1 for i, entry_a in enumerate(list_a) if i + j <= 7 and pt(entry_a[-1]) >= pt(entry_b[-1]))
        if slot < SLOTS:
            result[slot] = entry_b
    return result


def region_list(region, tile_list):
    return [(region, index, obj) for index, obj in tile_list]


ABSENT_LIST = [(0, 0, 0)] * SLOTS


def merge(lists):
    """Merge tree over eight tile lists in region order: three levels of pairs.

    A list given as None is absent in that cycle and takes part as eight
    all-zero entries, as at the top.
    """
    if len(lists) != REGIONS:
        raise ValueError("merge takes %d lists" % REGIONS)
    level = [ABSENT_LIST if tile_list is None else region_list(region, tile_list)
             for region, tile_list in enumerate(lists)]
    while len(level) > 1:
        level = [merge_pair(level[k], level[k + 1]) for k in range(0, len(level), 2)]
    return level[0]


def global_sort(events):
    """Top eight of all regions' objects by the global index 32 * region + local."""
    candidates = []
    for region, objects in enumerate(events):
        for index, obj in enumerate(objects):
            candidates.append((-pt(obj), 32 * region + index, region, index, obj))
    candidates.sort()
    return [(region, index, obj) for _, _, region, index, obj in candidates[:SLOTS]]


def pack_result(entries):
    value = 0
    for slot, (region, index, obj) in enumerate(entries):
        entry = ((region & 0x7) << (INDEX_BITS + OBJECT_BITS)) | ((index & 0x1F) << OBJECT_BITS) | (obj & OBJECT_MASK)
        value |= entry << (RESULT_ENTRY_BITS * slot)
    return value


# framing

class Framer:
    """Framing rule, applied identically by the tile and the top filter.

    beat() takes one cycle's inputs and returns the event's N objects when
    that beat closes it, else None. After each call, frame_error tells
    whether the beat broke the rule and beat_index gives the position of an
    accepted beat in its event (None when the beat was dropped or idle).
    """

    def __init__(self, size=DEFAULT_SIZE):
        if size not in LEGAL_SIZES:
            raise ValueError("N = %d is not legal" % size)
        self.size = size
        self.beats_per_event = size // LANES
        self.reset()

    def reset(self):
        self.open = False
        self.objects = []
        self.frame_error = False
        self.beat_index = None

    def beat(self, valid, sof, data):
        self.frame_error = False
        self.beat_index = None
        if not valid:
            return None
        if sof:
            self.frame_error = self.open
            self.open = True
            self.objects = []
        elif not self.open:
            self.frame_error = True
            return None
        self.beat_index = len(self.objects) // LANES
        self.objects.extend(unpack_beat(data))
        if len(self.objects) == self.size:
            self.open = False
            return self.objects
        return None


class TileStream:
    """Cycle model of the tile at its ports.

    step() takes the inputs driven in one cycle and returns the outputs seen
    in that same cycle as (out_valid, out_data), or None while the state is
    unknown before the first reset. A low rst_n in cycle t is taken at the
    edge that ends it, so that beat is refused and no event whose output is
    due after cycle t comes out.
    """

    def __init__(self, size=DEFAULT_SIZE, latency=TILE_LATENCY):
        self.framer = Framer(size)
        self.latency = latency
        self.pending = deque()
        self.cycle = 0
        self.known = False

    def step(self, rst_n, valid, sof, data):
        output = None
        if self.known:
            output = (0, 0)
            if self.pending and self.pending[0][0] == self.cycle:
                output = (1, self.pending.popleft()[1])
        if not rst_n:
            self.pending.clear()
            self.framer.reset()
            self.known = True
        else:
            objects = self.framer.beat(valid, sof, data)
            if objects is not None and self.known:
                self.pending.append((self.cycle + self.latency, pack_tile_output(sort_tile(objects))))
        self.cycle += 1
        return output


# self-check

def random_event(rng, size, kind):
    objects = []
    if kind == "uniform":
        values = [rng.randrange(0, 4096) for _ in range(size)]
    elif kind == "near":
        base = rng.randrange(0, 4093)
        values = [base + rng.randrange(0, 4) for _ in range(size)]
    elif kind == "few":
        choices = [rng.randrange(0, 4096) for _ in range(rng.randrange(1, 4))]
        values = [rng.choice(choices) for _ in range(size)]
    elif kind == "sparse":
        values = [rng.randrange(1, 4096) if rng.random() < 0.15 else 0 for _ in range(size)]
    else:
        raise ValueError(kind)
    for value in values:
        objects.append(make_object(value, rng.randrange(256), rng.randrange(256), rng.randrange(16)))
    return objects


def check_sort_tile(objects):
    expected = sorted(range(len(objects)), key=lambda index: (-pt(objects[index]), index))[:SLOTS]
    got = sort_tile(objects)
    return got == [(index, objects[index]) for index in expected]


def check_merge(events):
    lists = [sort_tile(objects) for objects in events]
    if merge(lists) != global_sort(events):
        return False
    region_lists = [region_list(region, tile_list) for region, tile_list in enumerate(lists)]
    for k in range(0, REGIONS, 2):
        simple = sorted(region_lists[k] + region_lists[k + 1], key=lambda entry: (-pt(entry[2]), entry[0], entry[1]))[:SLOTS]
        if merge_pair(region_lists[k], region_lists[k + 1]) != simple:
            return False
    return True


def check_framing(rng, size):
    """Random beat streams against an independent event parser."""
    framer = Framer(size)
    beats_per_event = size // LANES
    stream = []
    for _ in range(400):
        valid = rng.random() < 0.8
        sof = rng.random() < 0.3
        stream.append((valid, sof, rng.getrandbits(BEAT_BITS)))
    got = [framer.beat(*beat) for beat in stream]
    got = [objects for objects in got if objects is not None]
    expected = []
    current = None
    for valid, sof, data in stream:
        if not valid:
            continue
        if sof:
            current = [data]
        elif current is not None:
            current.append(data)
        if current is not None and len(current) == beats_per_event:
            expected.append([obj for data in current for obj in unpack_beat(data)])
            current = None
    return got == expected


def self_check(cases, seed):
    rng = random.Random(seed)
    failures = 0
    kinds = ("uniform", "near", "few", "sparse")
    for case in range(cases):
        size = LEGAL_SIZES[case % len(LEGAL_SIZES)]
        kind = kinds[case % len(kinds)]
        events = [random_event(rng, size, kinds[(case + region) % len(kinds)] if case % 3 else kind)
                  for region in range(REGIONS)]
        if case % 7 == 0:
            value = rng.randrange(0, 4096)
            for objects in events:
                for index in rng.sample(range(size), 4):
                    objects[index] = make_object(value, rng.randrange(256), rng.randrange(256), rng.randrange(16))
        if not all(check_sort_tile(objects) for objects in events):
            failures += 1
            print("sort_tile differs from a plain sort, case %d (%s, N = %d)" % (case, kind, size))
            continue
        if not check_merge(events):
            failures += 1
            print("merge differs from the global sort, case %d (%s, N = %d)" % (case, kind, size))
    for size in LEGAL_SIZES:
        if not check_framing(rng, size):
            failures += 1
            print("framing differs from the event parser at N = %d" % size)
    return failures


def main(argv):
    parser = argparse.ArgumentParser(description="run the reference model's self-check")
    parser.add_argument("--cases", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    failures = self_check(args.cases, args.seed)
    if failures:
        print("MODEL FAIL: %d of %d cases" % (failures, args.cases))
        return 1
    print("MODEL PASS: %d cases" % args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
