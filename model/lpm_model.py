import copy
import random
from collections import defaultdict, deque, namedtuple

# TARGETS AND SIZES

TARGETS = ("S1A", "S1B", "S2A", "S2B", "S3A", "S3B", "BM", "RES", "ROOT")
S1A, S1B, S2A, S2B, S3A, S3B, BM, RES, ROOT = range(9)

ROWS = 256
RESULT_WORDS = 256
MAX_NODE = 1023
KEY_WIDTH = {1: 32, 2: 27, 3: 20}
TAG_WIDTH = {1: 24, 2: 19, 3: 12}
HALF_WAYS = {4: (2, 2), 3: (2, 1), 2: (1, 1)}

MASK20 = (1 << 20) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
MASK256 = (1 << 256) - 1
ROOT_ENABLE = 1 << 18

WRITE = 1
FILL = 2

Write = namedtuple("Write", "op target row data")
Result = namedtuple("Result", "hit nexthop error_target error_row")


class Refused(Exception):
    pass


# BINARY SEARCH ON LENGTH

LEVELS = (0, 8, 16, 24, 32, 40, 48, 56)
STAGE_OF_LEVEL = {32: 1, 16: 2, 48: 2, 8: 3, 24: 3, 40: 3, 56: 3}
PARENT_LEVEL = {32: 0, 16: 0, 8: 0, 48: 32, 40: 32, 56: 48, 24: 16}
FIRST_PROBE = {0: 32, 32: 48, 48: 56, 16: 24, 8: None, 24: None, 40: None, 56: None}
MISS_PROBE = {32: 16, 16: 8, 48: 40, 8: None, 24: None, 40: None, 56: None}


def search_path(level):
    path = []
    probe = 32
    while probe != level:
        if probe < level:
            path.append(probe)
            probe = FIRST_PROBE[probe]
        else:
            probe = MISS_PROBE[probe]
    return path


MARKER_LEVELS = {level: search_path(level) for level in LEVELS if level}


def probe_levels(level):
    probe = FIRST_PROBE[level]
    while probe is not None:
        yield probe
        probe = MISS_PROBE[probe]


def prefix_mask(length):
    return MASK64 ^ ((1 << (64 - length)) - 1)


def parity(value):
    return value.bit_count() & 1


# HASHES

def mul2(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
    return value


def hash_a(tag):
    return (tag ^ tag >> 8 ^ tag >> 16) & 0xFF


def hash_b(tag):
    c0 = tag & 0xFF
    c1 = tag >> 8 & 0xFF
    c2 = tag >> 16 & 0xFF
    return mul2(c0) ^ mul2(mul2(c1)) ^ mul2(mul2(mul2(c2)))


def stage_rows(key):
    low = key & 0xFF
    tag = key >> 8
    return low ^ hash_a(tag), low ^ hash_b(tag)


def stage_key(level, value, parent):
    if level == 32:
        return value >> 32
    if level == 16:
        return value >> 48
    if level == 8:
        return value >> 56
    if level == 48:
        return 1 << 26 | parent << 16 | value >> 16 & 0xFFFF
    if level == 24:
        return 1 << 18 | parent << 8 | value >> 40 & 0xFF
    if level == 40:
        return 2 << 18 | parent << 8 | value >> 24 & 0xFF
    return 3 << 18 | parent << 8 | value >> 8 & 0xFF


# WORD FORMATS

def encode_way(kind, node, payload, tag):
    way = 1 << 63 | kind << 62 | node << 52 | payload << 31 | tag << 7
    return way | parity(way)


def best_match_payload(hit, nexthop):
    return hit << 20 | nexthop


def trie_payload(row, base):
    return row << 10 | base


def encode_slot(hit, nexthop):
    slot = hit << 21 | nexthop << 1
    return slot | parity(slot)


def encode_root(enable, row, base):
    return enable << 18 | row << 10 | base


def encode_trie(results):
    bitmap = 0
    values = [results[0]]
    for position in range(1, 256):
        if results[position] != results[position - 1]:
            bitmap |= 1 << position
            values.append(results[position])
    return bitmap | parity(bitmap), values


def row_image(ways, half, way_values):
    if ways == 2:
        return way_values[0]
    image = 0
    for index, way in enumerate(way_values):
        image |= way << 64 * index
    return image


def row_parity_error(ways, half, image):
    if ways == 2:
        return parity(image)
    if ways == 3 and half == 1:
        return parity(image & MASK64)
    return parity(image & MASK64) | parity(image >> 64)


def row_ways(ways, half, image):
    if ways == 2 or (ways == 3 and half == 1):
        return [image & MASK64]
    return [image & MASK64, image >> 64 & MASK64]


# SRAM IMAGES

class Tables:
    def __init__(self, ways=4):
        if ways not in HALF_WAYS:
            raise ValueError("WAYS must be 2, 3 or 4")
        self.ways = ways
        self.rows = [[0] * ROWS for _ in range(8)]
        self.root = 0

    def copy(self):
        other = Tables(self.ways)
        other.rows = [list(rows) for rows in self.rows]
        other.root = self.root
        return other

    def write(self, target, row, data):
        if target == ROOT:
            self.root = data & (ROOT_ENABLE * 2 - 1)
        elif target == BM:
            self.rows[BM][row] = data & MASK256
        elif 0 <= target < BM or target == RES:
            self.rows[target][row] = data & MASK128
        else:
            raise ValueError("target %d" % target)

    def apply(self, record):
        if record.op == WRITE:
            self.write(record.target, record.row, record.data)
        elif record.op == FILL:
            if record.target == ROOT:
                self.write(ROOT, 0, record.data)
            else:
                for row in range(ROWS):
                    self.write(record.target, row, record.data)
        else:
            raise ValueError("op %d" % record.op)

    def image_writes(self):
        writes = [Write(FILL, target, 0, 0) for target in range(8)]
        for target in range(8):
            for row in range(ROWS):
                if self.rows[target][row]:
                    writes.append(Write(WRITE, target, row, self.rows[target][row]))
        writes.append(Write(WRITE, ROOT, 0, self.root))
        return writes


def expand_writes(writes):
    for record in writes:
        if record.op == FILL and record.target != ROOT:
            for row in range(ROWS):
                yield Write(WRITE, record.target, row, record.data)
        else:
            yield Write(WRITE, record.target, record.row, record.data)


# LOOKUP

def probe_stage(tables, number, key, trace, errors):
    low = key & 0xFF
    tag = key >> 8
    tag_mask = (1 << TAG_WIDTH[number]) - 1
    rows = (low ^ hash_a(tag), low ^ hash_b(tag))
    hit_way = None
    for half in (0, 1):
        target = 2 * (number - 1) + half
        row = rows[half]
        image = tables.rows[target][row]
        trace.append((target, row))
        if row_parity_error(tables.ways, half, image):
            errors.append((target, row))
            continue
        if hit_way is not None:
            continue
        for way in row_ways(tables.ways, half, image):
            if way >> 63 and (way >> 7) & tag_mask == tag:
                hit_way = way
                break
    return hit_way


def lookup(tables, prefix, trace=None):
    if trace is None:
        trace = []
    if not tables.root & ROOT_ENABLE:
        return Result(0, 0, None, None)
    errors = []

    # hash stages
    way1 = probe_stage(tables, 1, prefix >> 32, trace, errors)
    if way1 is not None:
        node1 = way1 >> 52 & 0x3FF
        key2 = 1 << 26 | node1 << 16 | prefix >> 16 & 0xFFFF
    else:
        key2 = prefix >> 48
    way2 = probe_stage(tables, 2, key2, trace, errors)
    if way2 is not None:
        node2 = way2 >> 52 & 0x3FF
    if way1 is None and way2 is None:
        key3, level3 = prefix >> 56, 8
    elif way1 is None:
        key3, level3 = 1 << 18 | node2 << 8 | prefix >> 40 & 0xFF, 24
    elif way2 is None:
        key3, level3 = 2 << 18 | node1 << 8 | prefix >> 24 & 0xFF, 40
    else:
        key3, level3 = 3 << 18 | node2 << 8 | prefix >> 8 & 0xFF, 56
    way3 = probe_stage(tables, 3, key3, trace, errors)

    # last hit
    if way3 is not None:
        way, level = way3, level3
    elif way2 is not None:
        way, level = way2, 48 if way1 is not None else 16
    elif way1 is not None:
        way, level = way1, 32
    else:
        way, level = None, 0
    if way is not None and not way >> 62 & 1:
        hit = way >> 51 & 1
        nexthop = way >> 31 & MASK20
    else:
        if way is None:
            row = tables.root >> 10 & 0xFF
            base = tables.root & 0x3FF
        else:
            row = way >> 41 & 0xFF
            base = way >> 31 & 0x3FF

        # trie
        bitmap = tables.rows[BM][row]
        trace.append((BM, row))
        if parity(bitmap):
            errors.append((BM, row))
        infix = prefix >> (56 - level) & 0xFF
        index = (base + ((bitmap >> 1) & ((1 << infix) - 1)).bit_count()) & 0x3FF
        word = tables.rows[RES][index >> 2]
        trace.append((RES, index >> 2))
        if any(parity(word >> 32 * k & 0xFFFFFFFF) for k in range(4)):
            errors.append((RES, index >> 2))
        slot = word >> 32 * (index & 3) & 0xFFFFFFFF
        hit = slot >> 21 & 1
        nexthop = slot >> 1 & MASK20

    if errors:
        return Result(0, 0, errors[0][0], errors[0][1])
    return Result(hit, nexthop if hit else 0, None, None)


# ROUTES

def normalize(value, length):
    if not 0 <= length <= 64:
        raise ValueError("length %d" % length)
    return value & prefix_mask(length), length


def brute_force_lookup(routes, address):
    best_length = -1
    best = Result(0, 0, None, None)
    for (value, length), nexthop in routes.items():
        if length > best_length and (address ^ value) & prefix_mask(length) == 0:
            best_length = length
            best = Result(1, nexthop, None, None)
    return best


class RouteIndex:
    def __init__(self, routes):
        self.routes = routes
        self.lengths = sorted({length for _, length in routes}, reverse=True)

    def best(self, address, longest):
        for length in self.lengths:
            if length <= longest and (address & prefix_mask(length), length) in self.routes:
                return 1, self.routes[(address & prefix_mask(length), length)]
        return 0, 0

    def trie(self, level, value):
        default = self.best(value, level)
        lengths = [length for length in self.lengths if level < length <= level + 8]
        results = []
        for infix in range(256):
            address = value | infix << (56 - level)
            result = default
            for length in lengths:
                masked = address & prefix_mask(length)
                if (masked, length) in self.routes:
                    result = (1, self.routes[(masked, length)])
                    break
            results.append(result)
        return tuple(results)


NodeSpec = namedtuple("NodeSpec", "kind hit nexthop results")


def plan_nodes(routes, stride_nodes=True):
    index = RouteIndex(routes)
    trie_nodes = {(0, 0)}
    real = set()
    for value, length in routes:
        if length == 0:
            continue
        if stride_nodes and length % 8 == 0 and length <= 56:
            real.add((length, value))
        else:
            level = 8 * ((length - 1) // 8)
            node = (level, value & prefix_mask(level))
            trie_nodes.add(node)
            real.add(node)
    nodes = {(0, 0)}
    for level, value in real:
        nodes.add((level, value))
        for marker in MARKER_LEVELS.get(level, ()):
            nodes.add((marker, value & prefix_mask(marker)))
    plan = {}
    for node in nodes:
        level, value = node
        if node in trie_nodes:
            plan[node] = NodeSpec(1, 0, 0, index.trie(level, value))
        else:
            hit, nexthop = index.best(value, level)
            plan[node] = NodeSpec(0, hit, nexthop, None)
    return plan


def parent_of(node):
    level, value = node
    parent_level = PARENT_LEVEL[level]
    return parent_level, value & prefix_mask(parent_level)


def children_index(nodes):
    index = defaultdict(list)
    for node in nodes:
        if node[0]:
            index[(parent_of(node), node[0])].append(node)
    for members in index.values():
        members.sort()
    return index


# STAGE PLACEMENT

class Stage:
    def __init__(self, number, ways):
        self.number = number
        self.ways = ways
        self.widths = HALF_WAYS[ways]
        self.capacity = ROWS * sum(self.widths)
        self.slots = [[[None] * width for _ in range(ROWS)] for width in self.widths]
        self.location = {}
        self.content = {}

    def candidates(self, key):
        row_a, row_b = stage_rows(key)
        return (0, row_a), (1, row_b)

    def image(self, half, row):
        values = [0 if key is None else self.content[key] for key in self.slots[half][row]]
        return row_image(self.ways, half, values)

    def _store(self, bucket, index, key, write):
        half, row = bucket
        self.slots[half][row][index] = key
        self.location[key] = (half, row, index)
        if write is not None:
            write(2 * (self.number - 1) + half, row, self.image(half, row))

    def _free_slot(self, bucket):
        half, row = bucket
        for index, key in enumerate(self.slots[half][row]):
            if key is None:
                return index
        return None

    def find_path(self, key):
        starts = self.candidates(key)
        for bucket in starts:
            index = self._free_slot(bucket)
            if index is not None:
                return [(bucket, index)]
        parent = {bucket: None for bucket in starts}
        queue = deque(starts)
        while queue:
            bucket = queue.popleft()
            half, row = bucket
            for index, occupant in enumerate(self.slots[half][row]):
                other = self.candidates(occupant)[1 - half]
                if other in parent:
                    continue
                parent[other] = (bucket, index)
                free = self._free_slot(other)
                if free is not None:
                    path = [(other, free)]
                    step = parent[other]
                    while step is not None:
                        path.append(step)
                        step = parent[step[0]]
                    path.reverse()
                    return path
                queue.append(other)
        raise Refused("stage %d cannot place key 0x%x" % (self.number, key))

    def insert(self, key, way, write=None):
        if key in self.location:
            raise ValueError("stage %d key 0x%x placed twice" % (self.number, key))
        path = self.find_path(key)

        # moves from the free end, each copy written before its old way is reused
        for step in range(len(path) - 1, 0, -1):
            (half, row), index = path[step - 1]
            occupant = self.slots[half][row][index]
            self._store(path[step][0], path[step][1], occupant, write)
        self.content[key] = way
        self._store(path[0][0], path[0][1], key, write)

    def rewrite(self, key, way, write=None):
        self.content[key] = way
        half, row, _ = self.location[key]
        if write is not None:
            write(2 * (self.number - 1) + half, row, self.image(half, row))

    def remove(self, key, write=None):
        half, row, index = self.location.pop(key)
        del self.content[key]
        self.slots[half][row][index] = None
        if write is not None:
            write(2 * (self.number - 1) + half, row, self.image(half, row))

    def load(self):
        return len(self.location)


def stage_fill(number, ways=4, seed=1):
    rng = random.Random(seed)
    stage = Stage(number, ways)
    while True:
        key = rng.getrandbits(KEY_WIDTH[number])
        if key in stage.location:
            continue
        try:
            stage.insert(key, 0)
        except Refused:
            return stage.load(), stage.capacity


# TABLE BUILDER

class Node:
    __slots__ = ("level", "value", "ident", "kind", "hit", "nexthop", "results", "row", "base", "words", "key")

    def __init__(self, level, value, ident):
        self.level = level
        self.value = value
        self.ident = ident
        self.kind = 0
        self.hit = 0
        self.nexthop = 0
        self.results = None
        self.row = None
        self.base = None
        self.words = None
        self.key = None


class TableBuilder:
    def __init__(self, ways=4, stride_nodes=True, result_start=0):
        self.ways = ways
        self.stride_nodes = stride_nodes
        self.result_start = result_start
        self.tables = Tables(ways)
        self.stages = {number: Stage(number, ways) for number in (1, 2, 3)}
        self.routes = {}
        root = Node(0, 0, 0)
        root.kind = 1
        self.nodes = {(0, 0): root}
        self.used_ids = {level: set() for level in LEVELS}
        self.free_rows = set(range(ROWS))
        self.word_used = [False] * RESULT_WORDS
        self.log = []

    def write(self, target, row, data):
        self.tables.write(target, row, data)
        self.log.append(Write(WRITE, target, row, data))

    def update(self, add=(), remove=()):
        routes = dict(self.routes)
        for value, length in remove:
            del routes[normalize(value, length)]
        for value, length, nexthop in add:
            if not 0 <= nexthop <= MASK20:
                raise ValueError("next hop 0x%x" % nexthop)
            routes[normalize(value, length)] = nexthop
        work = copy.deepcopy(self)
        work.log = []
        work.plan = plan_nodes(routes, self.stride_nodes)
        work.old_children = children_index(self.nodes)
        work.new_children = children_index(work.plan)
        work.update_context((0, 0), FIRST_PROBE[0])
        work.routes = routes
        writes = work.log
        del work.plan, work.old_children, work.new_children
        work.log = []
        self.__dict__.update(work.__dict__)
        return writes

    # update order

    def update_context(self, context, level):
        if level is None:
            self.write_payload(context)
            return
        old = self.old_children.get((context, level), [])
        new = self.new_children.get((context, level), [])
        for node in new:
            if node in self.nodes:
                self.update_context(node, FIRST_PROBE[level])
            else:
                self.build(node)
        self.update_context(context, MISS_PROBE[level])
        kept = set(new)
        for node in old:
            if node not in kept:
                self.remove(node)

    def build(self, node):
        level, value = node
        spec = self.plan[node]
        entry = Node(level, value, self.fresh_id(level))
        self.nodes[node] = entry
        for probe in probe_levels(level):
            for child in self.new_children.get((node, probe), []):
                self.build(child)
        self.set_spec(entry, spec)
        entry.key = stage_key(level, value, self.nodes[parent_of(node)].ident)
        self.stages[STAGE_OF_LEVEL[level]].insert(entry.key, self.way(entry), self.write)

    def write_payload(self, node):
        entry = self.nodes[node]
        spec = self.plan[node]
        old_trie = (entry.row, entry.words) if entry.words is not None else None
        if spec.kind == 1 and entry.kind == 1 and entry.results == spec.results:
            old_trie = None
        self.set_spec(entry, spec)
        if node == (0, 0):
            root = encode_root(1, entry.row, entry.base)
            if root != self.tables.root:
                self.write(ROOT, 0, root)
        else:
            stage = self.stages[STAGE_OF_LEVEL[entry.level]]
            way = self.way(entry)
            if stage.content[entry.key] != way:
                stage.rewrite(entry.key, way, self.write)
        if old_trie is not None:
            self.free_trie(*old_trie)

    def remove(self, node):
        entry = self.nodes[node]
        self.stages[STAGE_OF_LEVEL[entry.level]].remove(entry.key, self.write)
        self.discard(node)

    def discard(self, node):
        for probe in probe_levels(node[0]):
            for child in self.old_children.get((node, probe), []):
                child_entry = self.nodes[child]
                self.stages[STAGE_OF_LEVEL[child[0]]].remove(child_entry.key, self.write)
                self.discard(child)
        entry = self.nodes.pop(node)
        if entry.words is not None:
            self.free_trie(entry.row, entry.words)
        self.used_ids[entry.level].discard(entry.ident)

    # entries and tries

    def fresh_id(self, level):
        used = self.used_ids[level]
        for ident in range(1, MAX_NODE + 1):
            if ident not in used:
                used.add(ident)
                return ident
        raise Refused("no node ID left at length %d" % level)

    def way(self, entry):
        if entry.kind:
            payload = trie_payload(entry.row, entry.base)
        else:
            payload = best_match_payload(entry.hit, entry.nexthop)
        return encode_way(entry.kind, entry.ident, payload, entry.key >> 8)

    def set_spec(self, entry, spec):
        if spec.kind == 1 and not (entry.kind == 1 and entry.results == spec.results):
            entry.row, entry.base, entry.words = self.place_trie(spec.results)
        elif spec.kind == 0:
            entry.row = entry.base = entry.words = None
        entry.kind = spec.kind
        entry.hit = spec.hit
        entry.nexthop = spec.nexthop
        entry.results = spec.results

    def place_trie(self, results):
        bitmap, values = encode_trie(results)
        if not self.free_rows:
            raise Refused("no bitmap row left")
        row = min(self.free_rows)
        count = (len(values) + 3) // 4
        first = self.find_words(count)
        self.free_rows.discard(row)
        words = [(first + k) % RESULT_WORDS for k in range(count)]
        for word in words:
            self.word_used[word] = True

        # results end at the last slot of the last word, so the base is often not word aligned
        base = (4 * first + 4 * count - len(values)) % (4 * RESULT_WORDS)
        images = {word: 0 for word in words}
        for offset, (hit, nexthop) in enumerate(values):
            index = (base + offset) % (4 * RESULT_WORDS)
            images[index >> 2] |= encode_slot(hit, nexthop) << 32 * (index & 3)
        for word in words:
            self.write(RES, word, images[word])
        self.write(BM, row, bitmap)
        return row, base, tuple(words)

    def find_words(self, count):
        for step in range(RESULT_WORDS):
            first = (self.result_start + step) % RESULT_WORDS
            if all(not self.word_used[(first + k) % RESULT_WORDS] for k in range(count)):
                return first
        raise Refused("no run of %d free result words" % count)

    def free_trie(self, row, words):
        self.free_rows.add(row)
        for word in words:
            self.word_used[word] = False

    # figures

    def stage_loads(self):
        return {number: (stage.load(), stage.capacity) for number, stage in self.stages.items()}

    def usage(self):
        return {
            "bitmap_rows": ROWS - len(self.free_rows),
            "result_words": sum(self.word_used),
            "nodes": len(self.nodes),
        }


def build(routes, ways=4, stride_nodes=True, result_start=0):
    builder = TableBuilder(ways, stride_nodes, result_start)
    builder.update(add=routes)
    return builder


# COPY-ON-WRITE CHECK

def check_writes(tables, writes, prefixes):
    before = {}
    readers = defaultdict(set)
    traces = {}
    for prefix in prefixes:
        trace = []
        before[prefix] = lookup(tables, prefix, trace)
        traces[prefix] = trace
        for place in trace:
            readers[place].add(prefix)
    final = tables.copy()
    for record in writes:
        final.apply(record)
    after = {prefix: lookup(final, prefix) for prefix in prefixes}

    state = tables.copy()
    violations = []
    for number, record in enumerate(expand_writes(writes)):
        state.write(record.target, record.row, record.data)
        if record.target == ROOT:
            affected = list(prefixes)
        else:
            affected = sorted(readers.get((record.target, record.row), ()))
        for prefix in affected:
            for place in traces[prefix]:
                readers[place].discard(prefix)
            trace = []
            result = lookup(state, prefix, trace)
            traces[prefix] = trace
            for place in trace:
                readers[place].add(prefix)
            if result != before[prefix] and result != after[prefix]:
                violations.append((number, prefix, result))
    for prefix in prefixes:
        result = lookup(state, prefix)
        if result != after[prefix]:
            violations.append((None, prefix, result))
    return before, after, violations


# HIT AND MISS COUNTERS

BLOCK_ID = 0x4C504D02  # release 1.1, with the clearing snapshot
SLICES = 8
COUNTER_MASK = (1 << 48) - 1


class Counters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.hits = [0] * SLICES
        self.misses = [0] * SLICES
        self.snapshot = (0, 0)

    def edge(self, results=None, select=None, clear=False):
        # the snapshot and the restart come before the increment, so a clear keeps this edge's result
        if select is not None:
            self.snapshot = (self.hits[select], self.misses[select])
            if clear:
                self.hits[select] = 0
                self.misses[select] = 0

        for number, hit in (results or {}).items():
            if hit:
                self.hits[number] = (self.hits[number] + 1) & COUNTER_MASK
            else:
                self.misses[number] = (self.misses[number] + 1) & COUNTER_MASK
        return self.snapshot
