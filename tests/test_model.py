#!/usr/bin/env python3
import filecmp
import os
import random
import sys
import tempfile
import traceback

ROOT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT_DIR, "model"))

import build_cases  # noqa: E402
from lpm_model import (  # noqa: E402
    BLOCK_ID, BM, COUNTER_MASK, MASK64, RES, ROOT, ROOT_ENABLE, S1A, S1B, S2A, S2B, S3A, S3B, SLICES, WRITE,
    Counters, Refused, Result, Stage, Tables, Write, best_match_payload, brute_force_lookup, build, check_writes,
    encode_slot, encode_way, hash_a, hash_b, lookup, normalize, parity, prefix_mask, stage_fill, stage_rows,
    trie_payload,
)

CASES_DIR = os.path.join(ROOT_DIR, "tests", "cases")
MISS = Result(0, 0, None, None)


# HELPERS

def random_routes(rng, per_length=1, chains=8, short=True):
    routes = {}
    lengths = range(0 if short else 8, 65)
    for length in lengths:
        for _ in range(per_length):
            routes[normalize(rng.getrandbits(64), length)] = rng.getrandbits(20)
    for _ in range(chains):
        anchor = rng.getrandbits(64)
        for length in rng.sample(range(1, 65), 6):
            routes[normalize(anchor, length)] = rng.getrandbits(20)
    return routes


def route_list(routes):
    return [(value, length, nexthop) for (value, length), nexthop in routes.items()]


def probe_keys(rng, routes, count=300):
    keys = [rng.getrandbits(64) for _ in range(count)]
    for value, length in routes:
        keys.append(value | rng.getrandbits(64) & ~prefix_mask(length) & MASK64)
        if length:
            flipped = value ^ 1 << (64 - length)
            keys.append(flipped | rng.getrandbits(64) & ~prefix_mask(length) & MASK64)
    return keys


def colliding_s1_keys(count):
    # tags whose difference d has Ha(d) = Hb(d) keep both rows, so these keys share two buckets
    differences = []
    difference = 1
    while len(differences) < count:
        if hash_a(difference) == hash_b(difference):
            differences.append(difference)
        difference += 1
    first = 0x12345678
    keys = [first]
    for difference in differences[:count - 1]:
        tag = (first >> 8) ^ difference
        low = (first & 0xFF) ^ hash_a(difference)
        keys.append(tag << 8 | low)
    return keys


# INTERFACE EXAMPLES

def test_interface_examples():
    assert [stage_rows(key) for key in (0x20010DB8, 0x40585A3, 0x80585, 0x0002001)] == [
        (0x94, 0xBB), (0x27, 0x80), (0x88, 0xAF), (0x21, 0x41)]
    tag = 0x20010D
    assert encode_way(0, 5, best_match_payload(1, 0x123), tag) == 0x8058009190008681
    assert encode_way(1, 5, trie_payload(0x3C, 0x3FE), tag) == 0xC05079FF10008680
    assert encode_slot(1, 0x123) == 0x00200247

    # bitmap example with runs at 16, 32, 133, 134 and 192
    tables = Tables(4)
    bitmap = sum(1 << position for position in (16, 32, 133, 134, 192))
    bitmap |= parity(bitmap)
    assert bitmap & (1 << 128) - 1 == 0x100010001
    assert bitmap >> 128 == 0x10000000000000060
    tables.write(BM, 7, bitmap)
    tables.write(RES, 0, encode_slot(1, 0x123) << 32)
    tables.write(ROOT, 0, ROOT_ENABLE | 7 << 10 | 0x3FE)
    assert lookup(tables, 0x85 << 56) == Result(1, 0x123, None, None)


# LOOKUP AGAINST BRUTE FORCE

def test_lookup_matches_brute_force():
    for seed, ways, stride_nodes in ((1, 4, True), (2, 4, False), (3, 3, True), (4, 2, True)):
        rng = random.Random(seed)
        routes = random_routes(rng, per_length=1, chains=6 if ways == 4 else 3)
        builder = build(route_list(routes), ways, stride_nodes)
        for key in probe_keys(rng, routes):
            expected = brute_force_lookup(routes, key)
            result = lookup(builder.tables, key)
            assert result == expected, "seed %d key 0x%016x: %s, expected %s" % (seed, key, result, expected)


def test_every_length_class():
    rng = random.Random(11)
    routes = random_routes(rng, per_length=2, chains=10)
    lengths = {length for _, length in routes}
    assert lengths == set(range(65))
    builder = build(route_list(routes))
    prefixes = sorted(routes) + sorted((value, level) for level, value in builder.nodes)
    for value, length in prefixes:
        key = value | rng.getrandbits(64) & ~prefix_mask(length) & MASK64
        assert lookup(builder.tables, key) == brute_force_lookup(routes, key), hex(key)


def test_lookup_reads_images():
    rng = random.Random(12)
    routes = random_routes(rng, chains=4)
    builder = build(route_list(routes))
    tables = builder.tables.copy()
    changed = 0
    for key in probe_keys(rng, routes, 100):
        trace = []
        result = lookup(builder.tables, key, trace)
        if not result.hit or trace[-1][0] != RES:
            continue
        word = trace[-1][1]
        image = 0
        for slot in range(4):
            value = builder.tables.rows[RES][word] >> 32 * slot & 0xFFFFFFFF
            image |= encode_slot(value >> 21 & 1, (value >> 1 ^ 1) & 0xFFFFF) << 32 * slot
        tables.rows[RES][word] = image
        assert lookup(tables, key) == Result(1, result.nexthop ^ 1, None, None)
        tables.rows[RES][word] = builder.tables.rows[RES][word]
        changed += 1
    assert changed > 20


# STAGE LOAD

def test_stage_load_80_percent():
    for number in (1, 2, 3):
        for seed in range(1, 6):
            placed, capacity = stage_fill(number, 4, seed)
            assert placed >= 0.8 * capacity, "S%d seed %d: %d of %d" % (number, seed, placed, capacity)


def test_load80_table():
    rng = random.Random(build_cases.SEEDS["load80"])
    routes = build_cases.load_routes(rng, 1024)
    builder = build(route_list(routes))
    for number, (used, capacity) in builder.stage_loads().items():
        assert used >= 0.8 * capacity, "S%d holds %d of %d" % (number, used, capacity)
    for key in probe_keys(rng, routes, count=100)[:1500]:
        assert lookup(builder.tables, key) == brute_force_lookup(routes, key)


def test_refused_key_is_not_written():
    keys = colliding_s1_keys(5)
    rows = {stage_rows(key) for key in keys}
    assert len(rows) == 1
    stage = Stage(1, 4)
    writes = []
    for key in keys[:4]:
        stage.insert(key, 0, lambda *record: writes.append(record))
    count = len(writes)
    try:
        stage.insert(keys[4], 0, lambda *record: writes.append(record))
    except Refused:
        pass
    else:
        raise AssertionError("fifth key placed")
    assert len(writes) == count

    builder = build([(key << 32, 32, 1) for key in keys[:4]])
    image = builder.tables.copy()
    try:
        builder.update(add=[(keys[4] << 32, 32, 1)])
    except Refused:
        pass
    else:
        raise AssertionError("fifth route placed")
    assert builder.tables.rows == image.rows and builder.tables.root == image.root
    assert len(builder.routes) == 4


# COPY-ON-WRITE UPDATES

def test_copy_on_write_updates():
    rng = random.Random(21)
    routes = random_routes(rng, per_length=1, chains=8)
    builder = build(route_list(routes))
    for _ in range(8):
        add = route_list(random_routes(rng, per_length=0, chains=2))
        add += [(rng.getrandbits(64), rng.randrange(65), rng.getrandbits(20)) for _ in range(6)]
        remove = rng.sample(sorted(routes), 10)
        keys = probe_keys(rng, {normalize(value, length) for value, length, _ in add} | set(remove), 150)
        keys += probe_keys(rng, rng.sample(sorted(routes), 60), 0)
        tables = builder.tables.copy()
        writes = builder.update(add=add, remove=remove)
        for key in remove:
            del routes[key]
        for value, length, nexthop in add:
            routes[normalize(value, length)] = nexthop
        before, after, violations = check_writes(tables, writes, keys)
        assert not violations, violations[:3]
        for key in keys:
            assert after[key] == brute_force_lookup(routes, key)


def test_root_swap():
    builder = build(route_list(build_cases.ROOT_SWAP_ROUTES))
    tables = builder.tables.copy()
    live_row = tables.root >> 10 & 0xFF
    live_words = builder.nodes[(0, 0)].words
    writes = builder.update(add=build_cases.ROOT_SWAP_ADD)
    assert [record.target for record in writes].count(ROOT) == 1 and writes[-1].target == ROOT
    for record in writes[:-1]:
        assert (record.target, record.row) != (BM, live_row)
        assert record.target != RES or record.row not in live_words
    keys = [build_cases.ROOT_SWAP_PROBE] + [top << 60 | 1 for top in range(16)]
    before, after, violations = check_writes(tables, writes, keys)
    assert not violations
    assert before[build_cases.ROOT_SWAP_PROBE] == after[build_cases.ROOT_SWAP_PROBE] == Result(1, 0xB, None, None)
    assert after[0x1 << 60 | 1] == Result(1, 0xC, None, None)

    # rewriting the live root trie in place breaks the property
    final = tables.copy()
    for record in writes:
        final.apply(record)
    new_row = final.root >> 10 & 0xFF
    in_place = [Write(WRITE, BM, live_row, final.rows[BM][new_row])]
    in_place += [Write(WRITE, RES, word, final.rows[RES][word]) for word in range(256)
                 if final.rows[RES][word] != tables.rows[RES][word]]
    in_place.append(Write(WRITE, ROOT, 0, tables.root & ~0x3FF | final.root & 0x3FF))
    _, _, violations = check_writes(tables, in_place, keys)
    assert violations


def test_stage_order_matters():
    builder = build([(0x3000 << 48, 16, 0x77)])
    tables = builder.tables.copy()
    address = 0x20010DB885A30000
    writes = builder.update(add=[(address, 20, 0xA), (address, 40, 0xB)])
    key = address | 0x1234
    _, after, violations = check_writes(tables, writes, [key])
    assert not violations and after[key] == Result(1, 0xB, None, None)

    # S3 then S2 then S1 lets the key see the new /20 before its /40 is reachable
    order = {S3A: 1, S3B: 1, S2A: 2, S2B: 2, S1A: 3, S1B: 3, BM: 0, RES: 0, ROOT: 4}
    _, _, violations = check_writes(tables, sorted(writes, key=lambda record: order[record.target]), [key])
    assert violations and violations[0][2] == Result(1, 0xA, None, None)


# PARITY AND LOOKUP ENABLE

def test_parity_errors():
    rng = random.Random(31)
    routes = random_routes(rng, chains=6)
    builder = build(route_list(routes))
    checked = set()
    for key in probe_keys(rng, routes, 100):
        trace = []
        clean = lookup(builder.tables, key, trace)
        for place in trace:
            target, row = place
            width = 256 if target == BM else 128
            bit = rng.randrange(width)
            tables = builder.tables.copy()
            tables.rows[target][row] ^= 1 << bit
            assert lookup(tables, key) == Result(0, 0, target, row), (hex(key), place, bit)
            checked.add(target)

            # a second error later in the order never hides the first one
            later = [other for other in trace if other[0] > target]
            if later:
                other_target, other_row = later[-1]
                tables.rows[other_target][other_row] ^= 1
                assert lookup(tables, key) == Result(0, 0, target, row)
        assert lookup(builder.tables, key) == clean
    assert checked == {S1A, S1B, S2A, S2B, S3A, S3B, BM, RES}


def test_unchecked_half_with_three_ways():
    rng = random.Random(32)
    routes = random_routes(rng, chains=2)
    builder = build(route_list(routes), ways=3)
    key = rng.getrandbits(64)
    trace = []
    clean = lookup(builder.tables, key, trace)
    tables = builder.tables.copy()
    tables.rows[S1B][trace[1][1]] ^= 1 << 100
    assert lookup(tables, key) == clean
    tables.rows[S1B][trace[1][1]] ^= 1 << 10
    assert lookup(tables, key) == Result(0, 0, S1B, trace[1][1])


def test_lookup_enable():
    rng = random.Random(33)
    routes = random_routes(rng, chains=2)
    builder = build(route_list(routes))
    tables = builder.tables.copy()
    for target in range(8):
        tables.rows[target][0] ^= 1
    tables.write(ROOT, 0, tables.root & ~ROOT_ENABLE)
    for key in probe_keys(rng, routes, 50):
        trace = []
        assert lookup(tables, key, trace) == MISS and not trace
    assert lookup(Tables(4), 0x20010DB800000001) == MISS


# HIT AND MISS COUNTERS

def counter_stream(rng, edges=4000, resets=(1500, 2900)):
    # None stands for an edge at which rst_n acts
    stream = []
    for edge in range(edges):
        if edge in resets:
            stream.append(None)
            continue
        results = {number: rng.random() < 0.5 for number in range(SLICES) if rng.random() < 0.7}
        select = rng.randrange(SLICES) if rng.random() < 0.2 else None
        stream.append((results, select, select is not None and rng.random() < 0.5))
    return stream


def counted_since_restart(stream, edge, number):
    counts = [0, 0]
    for index in range(edge - 1, -1, -1):
        if stream[index] is None:
            break
        results, select, clear = stream[index]
        if number in results:
            counts[0 if results[number] else 1] += 1
        if clear and select == number:
            break
    return tuple(counts)


def run_counters(stream, check):
    counters = Counters()
    for edge, event in enumerate(stream):
        if event is None:
            counters.reset()
            continue
        results, select, clear = event
        before = (list(counters.hits), list(counters.misses))
        snapshot = counters.edge(results, select, clear)
        check(edge, results, select, clear, snapshot, before, counters)


def increment(results, number):
    if number not in results:
        return 0, 0
    return (1, 0) if results[number] else (0, 1)


def test_counter_snapshots():
    stream = counter_stream(random.Random(41))
    checked = {False: 0, True: 0}

    def check(edge, results, select, clear, snapshot, before, counters):
        if select is not None:
            assert snapshot == counted_since_restart(stream, edge, select), (edge, select, clear, snapshot)
            checked[clear] += 1

    run_counters(stream, check)
    assert checked[False] > 300 and checked[True] > 300, checked


def test_counter_clear_keeps_increment():
    assert BLOCK_ID == 0x4C504D02

    # hit and miss at the clearing edge
    counters = Counters()
    for hit in (True, True, True, False):
        counters.edge({2: hit})
    assert counters.edge({2: True, 3: False}, 2, True) == (3, 1)
    assert (counters.hits[2], counters.misses[2]) == (1, 0)
    assert counters.edge({2: False}, 2, True) == (1, 0)
    assert counters.edge(None, 2, True) == (0, 1)
    assert counters.edge(None, 2) == (0, 0)
    assert (counters.hits[3], counters.misses[3]) == (0, 1)

    # every clear of a random stream
    stream = counter_stream(random.Random(42))
    cleared = {"with result": 0, "without": 0}

    def check(edge, results, select, clear, snapshot, before, counters):
        if clear:
            assert (counters.hits[select], counters.misses[select]) == increment(results, select), edge
            cleared["with result" if select in results else "without"] += 1

    run_counters(stream, check)
    assert min(cleared.values()) > 50, cleared


def test_counter_other_slices_untouched():
    stream = counter_stream(random.Random(43))
    checked = [0]

    def check(edge, results, select, clear, snapshot, before, counters):
        for number in range(SLICES):
            if number == select and clear:
                continue
            hits, misses = increment(results, number)
            assert counters.hits[number] == before[0][number] + hits, (edge, number)
            assert counters.misses[number] == before[1][number] + misses, (edge, number)
            if clear:
                checked[0] += 1

    run_counters(stream, check)
    assert checked[0] > 2000


def test_counter_wrap():
    # 2**48 results cannot be simulated, so the counters are preset through their lists
    counters = Counters()
    counters.hits[5] = COUNTER_MASK - 1
    counters.misses[5] = COUNTER_MASK
    counters.hits[4] = 7
    assert counters.edge({5: True, 4: True}, 5) == (COUNTER_MASK - 1, COUNTER_MASK)
    assert counters.edge({5: False}, 5) == (COUNTER_MASK, COUNTER_MASK)
    assert counters.edge({5: True}, 5) == (COUNTER_MASK, 0)
    assert counters.edge({5: True}, 5) == (0, 0)
    assert counters.edge(None, 5) == (1, 0)
    assert (counters.hits[4], counters.misses[4]) == (8, 0)

    # clearing snapshot at the top
    counters.hits[1] = COUNTER_MASK
    assert counters.edge({1: True}, 1, True) == (COUNTER_MASK, 0)
    assert counters.edge(None, 1) == (1, 0)
    assert COUNTER_MASK >> 32 == 0xFFFF


def test_counter_sum_property():
    stream = counter_stream(random.Random(44))
    registered = [[0, 0] for _ in range(SLICES)]
    cleared = [[0, 0] for _ in range(SLICES)]
    checked = [0]
    counters = Counters()
    for event in stream:
        if event is None:
            counters.reset()
            registered = [[0, 0] for _ in range(SLICES)]
            cleared = [[0, 0] for _ in range(SLICES)]
            continue
        results, select, clear = event
        snapshot = counters.edge(results, select, clear)
        if select is not None:
            for kind in (0, 1):
                assert cleared[select][kind] + snapshot[kind] == registered[select][kind], (select, kind)
                if clear:
                    cleared[select][kind] += snapshot[kind]
            checked[0] += 1
        for number, hit in results.items():
            registered[number][0 if hit else 1] += 1
    assert checked[0] > 600


def test_counter_reset():
    counters = Counters()
    run = counter_stream(random.Random(45), edges=200, resets=())
    for results, select, clear in run:
        counters.edge(results, select, clear)
    counters.edge(None, 0)
    assert counters.snapshot != (0, 0)
    counters.reset()
    assert counters.snapshot == (0, 0)
    assert counters.hits == [0] * SLICES and counters.misses == [0] * SLICES

    # first edge after the reset counts
    assert counters.edge({0: True, 7: False}, 0) == (0, 0)
    assert counters.edge(None, 0) == (1, 0)
    assert counters.edge(None, 7) == (0, 1)


# CASE FILES

def read_records(path, digits):
    records = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/build_cases.py, seed ")
    for line in lines:
        if line.startswith("//"):
            continue
        assert len(line) == digits, (path, line)
        records.append(int(line, 16))
    assert records[-1] >> (4 * digits - 4) == 0
    assert all(record >> (4 * digits - 4) for record in records[:-1])
    return records[:-1]


def decode_result(field):
    target = field >> 32
    if target == 0xF:
        return Result(field >> 20 & 0xF, field & 0xFFFFF, None, None)
    return Result(field >> 20 & 0xF, field & 0xFFFFF, target, field >> 24 & 0xFF)


def test_case_files_replay():
    starts = {"reset": None}
    order = ["base", "parity", "disable", "repair", "update", "root_swap_base", "root_swap", "load80"]
    previous = {"base": "reset", "parity": "base", "disable": "parity", "repair": "disable", "update": "repair",
                "root_swap_base": "reset", "root_swap": "root_swap_base", "load80": "reset"}
    for name in order:
        writes = read_records(os.path.join(CASES_DIR, name + ".writes.hex"), 68)
        lookups = read_records(os.path.join(CASES_DIR, name + ".lookups.hex"), 36)
        assert os.path.getsize(os.path.join(CASES_DIR, name + ".writes.hex")) < 500000
        assert os.path.getsize(os.path.join(CASES_DIR, name + ".lookups.hex")) < 500000
        start = starts[previous[name]]
        tables = start.copy() if start is not None else Tables(4)
        if start is None:
            for target in range(8):
                for row in range(256):
                    tables.rows[target][row] = random.Random(name).getrandbits(256 if target == BM else 128)
        for record in lookups:
            key = record >> 72 & MASK64
            if start is None:
                assert decode_result(record >> 36 & (1 << 36) - 1) == MISS
            else:
                assert lookup(tables, key) == decode_result(record >> 36 & (1 << 36) - 1), (name, hex(key))
        for record in writes:
            op, target, row, data = record >> 268, record >> 264 & 0xF, record >> 256 & 0xFF, record & (1 << 256) - 1
            tables.apply(Write(op, target, row, data))
        for record in lookups:
            key = record >> 72 & MASK64
            assert lookup(tables, key) == decode_result(record & (1 << 36) - 1), (name, hex(key))
        starts[name] = tables


def test_cases_regenerate():
    with tempfile.TemporaryDirectory() as directory:
        cases = build_cases.build_all(4)
        for case in cases:
            build_cases.write_case(case, directory, 4)
        # subfolders hold the cases of other checks (the floorplan check's DEFs)
        committed = sorted(name for name in os.listdir(CASES_DIR) if os.path.isfile(os.path.join(CASES_DIR, name)))
        assert committed == sorted(os.listdir(directory)), "file lists differ"
        match, mismatch, errors = filecmp.cmpfiles(directory, CASES_DIR, committed, shallow=False)
        assert not mismatch and not errors, "differ: %s" % (mismatch + errors)


# RUNNER

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
