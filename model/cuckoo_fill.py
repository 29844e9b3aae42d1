#!/usr/bin/env python3
"""Cuckoo fill with the engine's path search"""

import argparse
import random
import sys
from collections import deque

BUCKETS = 256
KEY_BYTES = 19
TABLE_ENTRIES = 2 * BUCKETS * 2
TARGET_ENTRIES = 870
MAX_MOVES = 16
WALKS = 128
LFSR_SEED = 0xACE1


def field_double(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def field_multiply(value, factor):
    product = 0
    while factor:
        if factor & 1:
            product ^= value
        value = field_double(value)
        factor >>= 1
    return product


FACTORS = []
power = 1
for _ in range(KEY_BYTES):
    power = field_double(power)
    FACTORS.append(power)


def buckets_of(key):
    bucket0 = 0
    bucket1 = 0
    for j in range(KEY_BYTES):
        chunk = (key >> (8 * j)) & 0xFF
        bucket0 ^= chunk
        bucket1 ^= field_multiply(chunk, FACTORS[j])
    return (bucket0, bucket1)


class Lfsr:
    """16-bit Fibonacci register, taps 16, 14, 13 and 11, stepped once a choice"""

    def __init__(self):
        self.state = LFSR_SEED

    def step(self):
        bit = (self.state >> 15) & 1
        feedback = (self.state >> 15) ^ (self.state >> 13) ^ (self.state >> 12) ^ (self.state >> 10)
        self.state = ((self.state << 1) | (feedback & 1)) & 0xFFFF
        return bit


class Table:
    def __init__(self):
        self.rows = [[[None, None] for _ in range(BUCKETS)] for _ in range(2)]
        self.homes = {}
        self.reads = 0

    def read(self, way, bucket):
        self.reads += 1
        return self.rows[way][bucket]

    def home(self, key, way):
        return self.homes[key][way]

    def execute(self, key, path):
        for index in range(len(path) - 1, 0, -1):
            way, bucket, slot = path[index]
            source_way, source_bucket, source_slot = path[index - 1]
            self.rows[way][bucket][slot] = self.rows[source_way][source_bucket][source_slot]
        way, bucket, slot = path[0]
        self.rows[way][bucket][slot] = key


def engine_search(table, key, lfsr):
    """Random walks from either bucket, as the RTL runs them"""
    for _ in range(WALKS):
        way = lfsr.step()
        bucket = table.home(key, way)
        path = []
        while True:
            row = table.read(way, bucket)
            if None in row:
                return path + [(way, bucket, row.index(None))]
            if len(path) == MAX_MOVES:
                break
            bit = lfsr.step()
            taken = [(way, bucket, slot) in path for slot in (0, 1)]
            if taken[0] and taken[1]:
                break
            if taken[0]:
                slot = 1
            elif taken[1]:
                slot = 0
            else:
                slot = bit
            path.append((way, bucket, slot))
            way = 1 - way
            bucket = table.home(row[slot], way)
    return None


def exhaustive_search(table, key, lfsr):
    """Breadth-first over buckets, so it fails only when no placement exists"""
    queue = deque()
    seen = set()
    for way in (0, 1):
        queue.append((way, table.home(key, way), []))
        seen.add((way, table.home(key, way)))
    while queue:
        way, bucket, path = queue.popleft()
        row = table.rows[way][bucket]
        if None in row:
            return path + [(way, bucket, row.index(None))]
        for slot in (0, 1):
            other = 1 - way
            target = table.home(row[slot], other)
            if (other, target) not in seen:
                seen.add((other, target))
                queue.append((other, target, path + [(way, bucket, slot)]))
    return None


def insert(table, key, search, lfsr):
    table.homes[key] = buckets_of(key)

    # probe both buckets, way 1 then way 0
    for way in (1, 0):
        table.read(way, table.home(key, way))

    # take a free slot, way 0 first, reading a way-1 row again
    for way in (0, 1):
        row = table.rows[way][table.home(key, way)]
        if None in row:
            table.execute(key, [(way, table.home(key, way), row.index(None))])
            table.reads += way
            return 0

    path = search(table, key, lfsr)
    if path is None:
        return None
    # each move reads its target row and its source row
    table.reads += 2 * (len(path) - 1)
    table.execute(key, path)
    return len(path) - 1


def fill(seed, search):
    keys = random.Random(seed)
    lfsr = Lfsr()
    table = Table()
    entries = 0
    read_counts = []
    while True:
        key = keys.getrandbits(8 * KEY_BYTES)
        before = table.reads
        moves = insert(table, key, search, lfsr)
        if moves is None:
            return entries, read_counts
        entries += 1
        if entries <= TARGET_ENTRIES:
            read_counts.append(table.reads - before)


def check_hash():
    examples = [
        ((0x456789 << 128) | 0xABCDEFFEDCBA987654321055AA33CC77, (0x55, 0x1C)),
        (0xDEADBEEF1234, (0x04, 0x57)),
    ]
    for key, expected in examples:
        if buckets_of(key) != expected:
            raise SystemExit(f"hash of {key:#x} is {buckets_of(key)}, expected {expected}")


def replay(path):
    """Insert the testbench's keys in its order and compare each answer"""
    lfsr = Lfsr()
    table = Table()
    inserts = 0
    differences = 0
    with open(path) as log:
        for line in log:
            words = line.split()
            if words[:2] != ["replay", "key"]:
                continue
            key = int(words[2], 16)
            code = int(words[4])
            moves = int(words[6])
            answer = insert(table, key, engine_search, lfsr)
            expected = (1, 0) if answer is None else (0, answer)
            inserts += 1
            if (code, moves) != expected:
                differences += 1
                print(f"insert {inserts}: testbench code {code} moves {moves}, model {expected}")
    print(f"replay: {inserts} inserts, {differences} different")
    if inserts == 0 or differences:
        print("FAIL: the model and the testbench differ")
        return 1
    print("PASS: the model makes the testbench's moves")
    return 0


def main():
    check_hash()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--replay", metavar="LOG", help="testbench log run with +replay")
    arguments = parser.parse_args()
    if arguments.replay:
        return replay(arguments.replay)

    print(f"fill: 2 ways x {BUCKETS} buckets x 2 slots, {MAX_MOVES} moves, {WALKS} walks")
    print("seed  engine  exhaustive  reads mean  reads max")
    engine_loads = []
    short = []
    lost = []
    all_reads = []
    for seed in range(arguments.seeds):
        engine_entries, read_counts = fill(seed, engine_search)
        exhaustive_entries, _ = fill(seed, exhaustive_search)
        engine_loads.append(engine_entries)
        all_reads.extend(read_counts)
        mean_reads = sum(read_counts) / len(read_counts)
        print(f"{seed:4d}  {engine_entries:6d}  {exhaustive_entries:10d}  {mean_reads:10.2f}  {max(read_counts):9d}")
        if engine_entries < TARGET_ENTRIES:
            short.append(seed)
            if exhaustive_entries >= TARGET_ENTRIES:
                lost.append(seed)

    lowest = min(engine_loads)
    mean = sum(engine_loads) / len(engine_loads)
    print(f"first failure: lowest {lowest} ({100 * lowest / TABLE_ENTRIES:.1f}%), "
          f"mean {mean:.1f} ({100 * mean / TABLE_ENTRIES:.1f}%)")
    print(f"reads an insert up to {TARGET_ENTRIES} entries: mean {sum(all_reads) / len(all_reads):.2f}, "
          f"max {max(all_reads)}")
    print(f"seeds failing below {TARGET_ENTRIES}: {len(short)} of {arguments.seeds} {short}")
    print(f"of these, placeable by an exhaustive search: {len(lost)} {lost}")
    if short:
        print(f"FAIL: an insert failed below {TARGET_ENTRIES} entries")
        return 1
    print(f"PASS: no insert failed below {TARGET_ENTRIES} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
