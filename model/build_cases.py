#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lpm_model import (  # noqa: E402
    BM, MASK64, RES, ROOT, ROOT_ENABLE, S2B, WRITE, Refused, Result, Tables, Write, build, check_writes,
    lookup, normalize, prefix_mask,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
MAX_RECORDS = 4096
MISS = Result(0, 0, None, None)

SEEDS = {"base": 101, "update": 102, "parity": 103, "load80": 104, "root_swap": 105}


# ROUTE SETS

def inside(rng, value, length):
    return value & prefix_mask(length) | rng.getrandbits(64) & ~prefix_mask(length) & MASK64


def sibling(rng, value, length):
    return inside(rng, value ^ 1 << (64 - length), length)


def base_routes(rng):
    routes = {}

    def add(value, length):
        routes[normalize(value, length)] = rng.getrandbits(20)

    for length in range(1, 8):
        add(rng.getrandbits(64), length)
    for length in range(8, 65):
        for _ in range(5 if length % 8 == 0 else 1):
            add(rng.getrandbits(64), length)

    # nested chains along one address, with a sibling at some lengths
    for _ in range(20):
        anchor = rng.getrandbits(64)
        for length in sorted(rng.sample(range(4, 65), 7)):
            add(anchor, length)
            if rng.random() < 0.3:
                add(anchor ^ 1 << (64 - length), length)

    # dense tries
    for level in (0, 16, 32, 48, 56):
        anchor = rng.getrandbits(64) & prefix_mask(level)
        if level == 0:
            anchor = 0x3 << 62
        for _ in range(14):
            length = level + rng.randrange(1, 8 if level < 56 else 9)
            add(anchor | rng.getrandbits(64) >> level, length)
    return routes


def update_changes(rng, routes):
    existing = sorted(routes)
    remove = set(rng.sample(existing, 12))

    # every route under two /32 prefixes goes, taking whole S1 subtrees
    deep = sorted({value & prefix_mask(32) for value, length in existing if length > 40})
    for top in rng.sample(deep, 2):
        remove |= {(value, length) for value, length in existing
                   if length >= 32 and value & prefix_mask(32) == top}
    add = []
    for value, length in rng.sample(sorted(set(existing) - remove), 6):
        add.append((value, length, rng.getrandbits(20)))
    for _ in range(2):
        anchor = rng.getrandbits(64)
        for length in sorted(rng.sample(range(33, 65), 7)):
            add.append((anchor, length, rng.getrandbits(20)))
    for level in (8, 24, 40, 56):
        node = rng.choice([value for value, length in existing if length > level])
        add.append((node, level + rng.randrange(1, 8), rng.getrandbits(20)))
    for length in (3, 12, 20, 27, 44, 61, 64, 16, 48):
        add.append((rng.getrandbits(64), length, rng.getrandbits(20)))
    add.append((0, 0, rng.getrandbits(20)))
    return add, sorted(remove)


def load_routes(rng, capacity, load=0.82):
    count = math.ceil(load * capacity)
    routes = {(0, 0): rng.getrandbits(20)}

    def add(value, length):
        key = normalize(value, length)
        if key in routes:
            return False
        routes[key] = rng.getrandbits(20)
        return True

    s1 = []
    while len(s1) < count:
        value = rng.getrandbits(32) << 32
        if add(value, 32):
            s1.append(value)
    s2_long = []
    while len(s2_long) < count * 5 // 6:
        value = rng.choice(s1) | rng.getrandbits(16) << 16
        if add(value, 48):
            s2_long.append(value)
    s2_short = []
    while len(s2_long) + len(s2_short) < count:
        value = rng.getrandbits(16) << 48
        if add(value, 16):
            s2_short.append(value)
    s3 = 0
    s3_eight = set()
    while s3 < count:
        choice = rng.random()
        if choice < 0.45:
            done = add(rng.choice(s1) | rng.getrandbits(8) << 24, 40)
        elif choice < 0.8:
            done = add(rng.choice(s2_long) | rng.getrandbits(8) << 8, 56)
        elif choice < 0.95 or len(s3_eight) >= 64:
            done = add(rng.choice(s2_short) | rng.getrandbits(8) << 40, 24)
        else:
            value = rng.getrandbits(8) << 56
            done = add(value, 8)
            s3_eight.add(value)
        s3 += done

    # tries on nodes that already have an entry
    for _ in range(24):
        add(rng.choice(s1) | rng.getrandbits(32), rng.randrange(33, 40))
        add(rng.choice(s2_long) | rng.getrandbits(16), rng.randrange(49, 56))
        add(rng.choice(s2_short) | rng.getrandbits(48), rng.randrange(17, 24))
    for length in range(1, 8):
        add(rng.getrandbits(64), length)
    return routes


ROOT_SWAP_ROUTES = {(0, 0): 0xD, (0x2 << 60, 4): 0xB}
ROOT_SWAP_ADD = [(0x1 << 60, 4, 0xC)]
ROOT_SWAP_PROBE = 0x20010DB800000000


# PROBE KEYS

def route_keys(rng, routes):
    keys = []
    for value, length in sorted(routes):
        keys.append(inside(rng, value, length))
        if length:
            keys.append(sibling(rng, value, length))
    return keys


def node_keys(rng, builder, per_trie=6):
    keys = []
    for (level, value), entry in sorted(builder.nodes.items()):
        keys.append(inside(rng, value, level))
        if entry.kind:
            starts = [p for p in range(256) if entry.results[p] != entry.results[p - 1] or p == 0]
            chosen = set(rng.sample(starts, min(per_trie, len(starts))))
            chosen |= {starts[-1], 255}
            for start in sorted(chosen):
                address = value | start << (56 - level)
                keys.append(inside(rng, address, level + 8))
                if start:
                    keys.append(inside(rng, address - (1 << (56 - level)), level + 8))
    return keys


def miss_keys(rng, tables, count):
    keys = []
    for _ in range(50 * count):
        key = rng.getrandbits(64)
        if lookup(tables, key) == MISS:
            keys.append(key)
            if len(keys) == count:
                break
    return keys


def unique(keys, limit, rng):
    seen = set()
    result = []
    for key in keys:
        if key not in seen:
            seen.add(key)
            result.append(key)
    if len(result) > limit:
        result = rng.sample(result, limit)
    rng.shuffle(result)
    return result


# CASES

class Case:
    def __init__(self, name, seed, start, tables, writes, keys):
        before, after, violations = check_writes(tables, writes, keys)
        if violations:
            number, key, result = violations[0]
            raise AssertionError("case %s: key 0x%016x gives %s after write %s" % (name, key, result, number))
        self.name = name
        self.seed = seed
        self.start = start
        self.writes = writes
        self.keys = keys
        self.before = before
        self.after = after
        self.final = tables.copy()
        for record in writes:
            self.final.apply(record)


def build_all(ways=4, load=0.82):
    cases = []

    # base table from reset
    seed = SEEDS["base"]
    rng = random.Random(seed)
    routes = base_routes(rng)
    builder = build([(value, length, nexthop) for (value, length), nexthop in routes.items()],
                    ways, result_start=252)
    reset = Tables(ways)
    base_writes = builder.tables.image_writes()
    keys = route_keys(rng, routes) + node_keys(rng, builder)
    keys += miss_keys(rng, builder.tables, 300) + [rng.getrandbits(64) for _ in range(300)]
    base_keys = unique(keys, MAX_RECORDS - 1, rng)
    base = Case("base", seed, "reset", reset, base_writes, base_keys)
    cases.append(base)
    base_tables = base.final

    # parity errors on the base table
    seed = SEEDS["parity"]
    rng = random.Random(seed)
    traces = {}
    for key in base_keys:
        trace = []
        lookup(base_tables, key, trace)
        traces[key] = trace
    trie_keys = [key for key in base_keys if any(target == RES for target, _ in traces[key])]
    corrupt = {}
    for target in range(RES + 1):
        rows = sorted({row for key in base_keys for place, row in traces[key] if place == target})
        for row in rng.sample(rows, 2):
            corrupt[(target, row)] = rng.randrange(256 if target == BM else 128)
    first, second = rng.sample(trie_keys, 2)
    for key, target in ((first, S2B), (second, BM)):
        for place, row in traces[key]:
            if place == target or place == RES:
                corrupt[(place, row)] = rng.randrange(256 if place == BM else 128)
    parity_writes = []
    for (target, row), bit in sorted(corrupt.items()):
        parity_writes.append(Write(WRITE, target, row, base_tables.rows[target][row] ^ 1 << bit))
    affected = [key for key in base_keys if any(place in corrupt for place in traces[key])]
    others = [key for key in base_keys if key not in set(affected)]
    parity_keys = unique(affected + rng.sample(others, 200), MAX_RECORDS - 1, rng)
    parity = Case("parity", seed, "base", base_tables, parity_writes, parity_keys)
    cases.append(parity)

    # lookup disabled over the corrupted table, then repaired
    root = base_tables.root
    disable_writes = [Write(WRITE, ROOT, 0, root & ~ROOT_ENABLE)]
    cases.append(Case("disable", seed, "parity", parity.final, disable_writes, parity_keys))
    repair_writes = [Write(WRITE, target, row, base_tables.rows[target][row])
                     for (target, row) in sorted(corrupt, reverse=True)]
    repair_writes.append(Write(WRITE, ROOT, 0, root))
    repair = Case("repair", seed, "disable", cases[-1].final, repair_writes, parity_keys)
    cases.append(repair)

    # copy-on-write update of the base table
    seed = SEEDS["update"]
    rng = random.Random(seed)
    add, remove = update_changes(rng, routes)
    update_writes = builder.update(add=add, remove=remove)
    keys = route_keys(rng, {normalize(value, length) for value, length, _ in add} | set(remove))
    keys += node_keys(rng, builder, per_trie=2)
    keys += rng.sample(base_keys, 600) + [rng.getrandbits(64) for _ in range(200)]
    update_keys = unique(keys, MAX_RECORDS - 1, rng)
    cases.append(Case("update", seed, "repair", repair.final, update_writes, update_keys))

    # root trie swap
    seed = SEEDS["root_swap"]
    rng = random.Random(seed)
    swap = build([(value, length, nexthop) for (value, length), nexthop in ROOT_SWAP_ROUTES.items()], ways)
    keys = [ROOT_SWAP_PROBE]
    for top in range(16):
        keys.append(top << 60)
        keys.append(top << 60 | MASK64 >> 4)
        keys += [top << 60 | rng.getrandbits(60) for _ in range(6)]
    keys += [rng.getrandbits(64) for _ in range(64)]
    swap_keys = unique(keys, MAX_RECORDS - 1, rng)
    swap_base = Case("root_swap_base", seed, "reset", reset, swap.tables.image_writes(), swap_keys)
    cases.append(swap_base)
    swap_writes = swap.update(add=ROOT_SWAP_ADD)
    cases.append(Case("root_swap", seed, "root_swap_base", swap_base.final, swap_writes, swap_keys))

    # every stage at least 80% full
    seed = SEEDS["load80"]
    rng = random.Random(seed)
    capacity = builder.stages[1].capacity
    routes = load_routes(rng, capacity, load)
    loaded = build([(value, length, nexthop) for (value, length), nexthop in routes.items()], ways)
    keys = node_keys(rng, loaded, per_trie=3) + [rng.getrandbits(64) for _ in range(200)]
    load_keys = unique(keys, MAX_RECORDS - 1, rng)
    load = Case("load80", seed, "reset", reset, loaded.tables.image_writes(), load_keys)
    load.stage_loads = loaded.stage_loads()
    cases.append(load)
    return cases


# FILES

def result_field(result):
    target = 0xF if result.error_target is None else result.error_target
    row = 0 if result.error_row is None else result.error_row
    return "%X%02X%X%05X" % (target, row, result.hit, result.nexthop)


def header(case, ways, count):
    return [
        "// generated by model/build_cases.py, seed %d, WAYS %d" % (case.seed, ways),
        "// case %s, starts from %s, %d records and the end record" % (case.name, case.start, count),
    ]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, directory, ways):
    if len(case.writes) >= MAX_RECORDS or len(case.keys) >= MAX_RECORDS:
        raise ValueError("case %s is longer than %d records" % (case.name, MAX_RECORDS))
    lines = header(case, ways, len(case.writes))
    for record in case.writes:
        lines.append("%X%X%02X%064X" % (record.op, record.target, record.row, record.data))
    lines.append("0" * 68)
    write_lines(os.path.join(directory, case.name + ".writes.hex"), lines)

    lines = header(case, ways, len(case.keys))
    for key in case.keys:
        lines.append("10%016X%s%s" % (key, result_field(case.before[key]), result_field(case.after[key])))
    lines.append("0" * 36)
    write_lines(os.path.join(directory, case.name + ".lookups.hex"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ways", type=int, default=4, choices=(2, 3, 4))
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--load", type=float, default=0.82)
    arguments = parser.parse_args()
    try:
        cases = build_all(arguments.ways, arguments.load)
    except Refused as error:
        sys.exit("refused: %s" % error)
    os.makedirs(arguments.out, exist_ok=True)
    for case in cases:
        write_case(case, arguments.out, arguments.ways)
        print("%-15s %5d writes %5d lookups" % (case.name, len(case.writes), len(case.keys)))
        if hasattr(case, "stage_loads"):
            for number, (used, capacity) in sorted(case.stage_loads.items()):
                print("%-15s S%d %d of %d entries (%.1f%%)" % ("", number, used, capacity, 100.0 * used / capacity))


if __name__ == "__main__":
    main()
