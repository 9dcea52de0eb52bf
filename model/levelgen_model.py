#!/usr/bin/env python3
"""Reference model of levelgen: ingest beats, level pairs, values and walker cycles of a row batch."""

import argparse
import random
import sys

SLOTS = 8
DEPTHS = 4
MAX_LISTS = 1023
MAX_LEAVES = 1024
WORDS_PER_BEAT = 16
BITS_PER_BEAT = 512
MASK32 = 0xFFFF_FFFF

# Segment kinds on s_ingest_tuser
KIND_HEADER = 0
KIND_OFFSETS = 1
KIND_VALIDITY = 5
KIND_LEAF_VALIDITY = 9
KIND_VALUES = 10

# ERROR register bits
ERROR_KIND = 0
ERROR_HEADER = 1
ERROR_LENGTH = 2
ERROR_CAPACITY = 3
ERROR_OFFSETS = 4
ERROR_SCHEMA = 5
ERROR_BIST_DONE = 8
ERROR_BIST_REFUSED = 9

ORDERS = ("serial", "interleaved", "reverse", "shuffled")


class Schema:
    def __init__(self, depth, list_nullable=(), leaf_nullable=False):
        self.depth = depth
        self.list_nullable = tuple(bool(flag) for flag in list_nullable) + (False,) * (DEPTHS - len(list_nullable))
        self.leaf_nullable = bool(leaf_nullable)

    @classmethod
    def from_register(cls, value):
        return cls(value & 7, [(value >> (4 + depth)) & 1 for depth in range(DEPTHS)], (value >> 8) & 1)

    @property
    def register(self):
        value = self.depth & 7
        for depth in range(DEPTHS):
            value |= int(self.list_nullable[depth]) << (4 + depth)
        return value | int(self.leaf_nullable) << 8

    def list_definition(self, depth):
        return sum(1 + int(self.list_nullable[level]) for level in range(depth))

    def null_list_level(self, depth):
        return self.list_definition(depth)

    def empty_list_level(self, depth):
        return self.list_definition(depth) + int(self.list_nullable[depth])

    def null_leaf_level(self):
        return self.list_definition(self.depth)

    def leaf_level(self):
        return self.list_definition(self.depth) + int(self.leaf_nullable)

    def __repr__(self):
        flags = "".join("n" if self.list_nullable[depth] else "-" for depth in range(self.depth))
        return f"D{self.depth}/{flags}/{'n' if self.leaf_nullable else '-'}"


class Null:
    """A null list over a non-empty child range. The children are sent but never walked."""

    def __init__(self, children):
        self.children = list(children)


class OffsetsError(Exception):
    pass


class Columns:
    """The Arrow arrays of one batch, as the ingest segments carry them."""

    def __init__(self, schema, rows, first_offsets, first_repetition, rng):
        self.schema = schema
        self.rows = len(rows)
        self.first_repetition = first_repetition
        self.offsets = []
        self.validity = []
        items = list(rows)
        for depth in range(schema.depth):
            offsets = [first_offsets[depth] & MASK32]
            validity = []
            children = []
            for item in items:
                if item is None:
                    validity.append(0)
                    below = []
                elif isinstance(item, Null):
                    validity.append(0)
                    below = item.children
                else:
                    validity.append(1)
                    below = list(item)
                children.extend(below)
                offsets.append(offsets[-1] + len(below))
            self.offsets.append(offsets)
            self.validity.append(validity)
            items = children
        self.leaf_validity = [0 if leaf is None else 1 for leaf in items]
        self.values = [rng.getrandbits(32) if leaf is None else leaf & MASK32 for leaf in items]
        self.first_offset = [offsets[0] for offsets in self.offsets]
        self.last_offset = [offsets[-1] for offsets in self.offsets]

    def count(self, depth):
        """n_d: lists at depth d, or leaves when d equals D."""
        return self.rows if depth == 0 else self.last_offset[depth - 1] - self.first_offset[depth - 1]


class Batch:
    """One row batch: schema, rows as nested lists (None for a null), and where it starts."""

    def __init__(self, schema, rows, first_repetition=0, first_offsets=None, name="", seed=0, garbage=False):
        self.schema = schema
        self.rows = rows
        self.first_repetition = first_repetition
        self.name = name
        self.garbage = garbage
        self.rng = random.Random(seed)
        self.columns = Columns(schema, rows, first_offsets or [0] * DEPTHS, first_repetition, self.rng)
        if garbage:
            scramble_skipped_offsets(self.columns, self.rng)

    def walk(self):
        return walk(self.columns)

    def beats(self, order="serial", rng=None):
        return ingest_beats(self.columns, order, rng or self.rng, self.garbage)


def scramble_skipped_offsets(columns, rng):
    """Overwrite what the block never reads under a null list: inner offsets, validity bits and leaf validity."""
    schema = columns.schema
    offsets = [list(depth_offsets) for depth_offsets in columns.offsets]
    ranges = []
    for depth in range(schema.depth):
        if not schema.list_nullable[depth]:
            continue
        for index, valid in enumerate(columns.validity[depth]):
            if valid or any(low <= index < high for level, low, high in ranges if level == depth):
                continue
            low = offsets[depth][index] - offsets[depth][0]
            high = offsets[depth][index + 1] - offsets[depth][0]
            for below in range(depth + 1, schema.depth + 1):
                ranges.append((below, low, high))
                if below < schema.depth:
                    low, high = offsets[below][low] - offsets[below][0], offsets[below][high] - offsets[below][0]
    for level, low, high in ranges:
        if level < schema.depth:
            for position in range(low + 1, high):
                columns.offsets[level][position] = rng.getrandbits(31)
            for position in range(low, high):
                columns.validity[level][position] = rng.getrandbits(1)
        else:
            for position in range(low, high):
                columns.leaf_validity[position] = rng.getrandbits(1)


class Result:
    def __init__(self):
        self.pairs = []
        self.values = []
        self.cycles = 0
        self.error = None
        self.detail = ""

    @property
    def level_bytes(self):
        return [repetition | definition << 4 for repetition, definition in self.pairs]


def walk(columns):
    """Walk the lists depth first as the block does, from the arrays alone."""
    schema = columns.schema
    result = Result()
    last_depth = schema.depth - 1
    previous_end = [None] * DEPTHS

    def emit(repetition, definition):
        if not result.pairs:
            repetition = columns.first_repetition
        result.pairs.append((repetition, definition))

    def visit(depth, index, repetition):
        offsets = columns.offsets[depth]
        if schema.list_nullable[depth] and not columns.validity[depth][index]:
            emit(repetition, schema.null_list_level(depth))
            result.cycles += 1
            return
        start, end = offsets[index], offsets[index + 1]
        if end < start or start < columns.first_offset[depth] or end > columns.last_offset[depth]:
            raise OffsetsError(f"depth {depth} list {index} range {start}..{end}")
        if previous_end[depth] is not None and start < previous_end[depth]:
            raise OffsetsError(f"depth {depth} list {index} starts at {start}, before {previous_end[depth]}")
        previous_end[depth] = end
        count = end - start
        first_child = start - columns.first_offset[depth]
        if count == 0:
            emit(repetition, schema.empty_list_level(depth))
            result.cycles += 1
            return
        if depth == last_depth:
            result.cycles += -(-count // SLOTS)
            for step in range(count):
                leaf = first_child + step
                leaf_repetition = repetition if step == 0 else schema.depth
                if schema.leaf_nullable and not columns.leaf_validity[leaf]:
                    emit(leaf_repetition, schema.null_leaf_level())
                else:
                    emit(leaf_repetition, schema.leaf_level())
                    result.values.append(columns.values[leaf])
            return
        result.cycles += 1
        for step in range(count):
            visit(depth + 1, first_child + step, repetition if step == 0 else depth + 1)

    try:
        for row in range(columns.rows):
            visit(0, row, 0)
    except OffsetsError as error:
        result.error = ERROR_OFFSETS
        result.detail = str(error)
    return result


def walk_nested(schema, rows, first_repetition=0):
    """The same walk over the nested lists, kept apart from walk() so that each checks the other."""
    result = Result()

    def emit(repetition, definition):
        result.pairs.append((first_repetition if not result.pairs else repetition, definition))

    def visit(item, depth, repetition):
        if item is None or isinstance(item, Null):
            if not schema.list_nullable[depth]:
                raise ValueError(f"null list at depth {depth}, which is not nullable")
            emit(repetition, schema.list_definition(depth))
            result.cycles += 1
        elif not item:
            emit(repetition, schema.list_definition(depth) + int(schema.list_nullable[depth]))
            result.cycles += 1
        elif depth == schema.depth - 1:
            result.cycles += (len(item) + SLOTS - 1) // SLOTS
            for position, leaf in enumerate(item):
                leaf_repetition = repetition if position == 0 else schema.depth
                if leaf is None:
                    if not schema.leaf_nullable:
                        raise ValueError("null leaf in a column whose leaf is not nullable")
                    emit(leaf_repetition, schema.list_definition(schema.depth))
                else:
                    emit(leaf_repetition, schema.list_definition(schema.depth) + int(schema.leaf_nullable))
                    result.values.append(leaf & MASK32)
        else:
            result.cycles += 1
            for position, child in enumerate(item):
                visit(child, depth + 1, repetition if position == 0 else depth + 1)

    for row in rows:
        visit(row, 0, 0)
    return result


# Ingest beats

def pack_words(words, rng, garbage):
    beats = []
    for start in range(0, len(words), WORDS_PER_BEAT):
        chunk = words[start:start + WORDS_PER_BEAT]
        data = 0
        for lane, word in enumerate(chunk):
            data |= (word & MASK32) << (32 * lane)
        for lane in range(len(chunk), WORDS_PER_BEAT):
            if garbage:
                data |= rng.getrandbits(32) << (32 * lane)
        beats.append(data)
    return beats


def pack_bits(bits, rng, garbage):
    beats = []
    for start in range(0, len(bits), BITS_PER_BEAT):
        chunk = bits[start:start + BITS_PER_BEAT]
        data = 0
        for position, bit in enumerate(chunk):
            data |= (bit & 1) << position
        if garbage and len(chunk) < BITS_PER_BEAT:
            data |= rng.getrandbits(BITS_PER_BEAT) & ~((1 << len(chunk)) - 1)
        beats.append(data)
    return beats


def header_word_list(columns, rng, garbage):
    words = [rng.getrandbits(32) if garbage else 0 for _ in range(WORDS_PER_BEAT)]
    words[0] = columns.rows
    words[1] = columns.first_repetition & 0xF
    for depth in range(columns.schema.depth):
        words[2 + 2 * depth] = columns.first_offset[depth]
        words[3 + 2 * depth] = columns.last_offset[depth]
    return words


def segments(columns, rng, garbage=False):
    """Beats of every segment that the schema calls for, by kind, the header first."""
    schema = columns.schema
    result = {KIND_HEADER: pack_words(header_word_list(columns, rng, garbage), rng, False)}
    for depth in range(schema.depth):
        result[KIND_OFFSETS + depth] = pack_words(columns.offsets[depth], rng, garbage)
    for depth in range(schema.depth):
        if schema.list_nullable[depth]:
            result[KIND_VALIDITY + depth] = pack_bits(columns.validity[depth], rng, garbage)
    if schema.leaf_nullable:
        result[KIND_LEAF_VALIDITY] = pack_bits(columns.leaf_validity, rng, garbage)
    result[KIND_VALUES] = pack_words(columns.values, rng, garbage)
    return result


def merge(parts, order, rng):
    """Order the segments' beats after the header, keeping the beats of each segment in order."""
    kinds = sorted(kind for kind in parts if kind != KIND_HEADER and parts[kind])
    if order == "serial":
        return [(kind, beat) for kind in kinds for beat in parts[kind]]
    if order == "reverse":
        return [(kind, beat) for kind in reversed(kinds) for beat in parts[kind]]
    position = {kind: 0 for kind in kinds}
    merged = []
    if order == "shuffled":
        pool = [kind for kind in kinds for _ in parts[kind]]
        rng.shuffle(pool)
        for kind in pool:
            merged.append((kind, parts[kind][position[kind]]))
            position[kind] += 1
        return merged
    others = [kind for kind in kinds if kind != KIND_VALUES]
    if order == "scattered":
        return scattered(parts, others, rng)
    if order == "packed":
        return packed(parts, others)
    if order not in ("interleaved", "value first"):
        raise ValueError(f"unknown segment order {order}")

    # Value beats go in every second slot while other beats remain, so that they come at most two cycles apart. In
    # the value first order a value beat comes straight after the header.
    last_was_value = order == "interleaved"
    while any(position[kind] < len(parts[kind]) for kind in kinds):
        values_left = KIND_VALUES in position and position[KIND_VALUES] < len(parts[KIND_VALUES])
        waiting = [kind for kind in others if position[kind] < len(parts[kind])]
        if values_left and (not waiting or not last_was_value):
            kind = KIND_VALUES
        else:
            kind = min(waiting, key=lambda other: (position[other] / len(parts[other]), other))
        merged.append((kind, parts[kind][position[kind]]))
        position[kind] += 1
        last_was_value = kind == KIND_VALUES
    return merged


def scattered(parts, others, rng):
    """Value beats in order, with the other beats shuffled among their segments and each put in a gap of its own
    between two value beats, so that the batch starts and ends on a value beat. Beats that find no free gap go last."""
    values = parts.get(KIND_VALUES, [])
    pool = [kind for kind in others for _ in parts[kind]]
    rng.shuffle(pool)
    gaps = sorted(rng.sample(range(1, len(values)), min(len(pool), max(len(values) - 1, 0))))
    position = {kind: 0 for kind in others}
    merged = []

    def take(kind):
        beat = parts[kind][position[kind]]
        position[kind] += 1
        merged.append((kind, beat))

    for index, beat in enumerate(values):
        if gaps and gaps[0] == index:
            gaps.pop(0)
            take(pool.pop(0))
        merged.append((KIND_VALUES, beat))
    for kind in pool:
        take(kind)
    return merged


def packed(parts, others):
    """A value beat, then the other beats in segment order, each between two value beats, so that the offset beats of
    one depth come two beats apart, as densely as value beats two apart allow."""
    values = parts.get(KIND_VALUES, [])
    pool = [(kind, beat) for kind in others for beat in parts[kind]]
    merged = []
    for beat in values:
        merged.append((KIND_VALUES, beat))
        if pool:
            merged.append(pool.pop(0))
    return merged + pool


def ingest_beats(columns, order="serial", rng=None, garbage=False):
    """The batch as (tuser, tdata, tlast) beats."""
    rng = rng or random.Random(0)
    parts = segments(columns, rng, garbage)
    beats = [(KIND_HEADER, parts[KIND_HEADER][0])] + merge(parts, order, rng)
    return [(kind, data, index == len(beats) - 1) for index, (kind, data) in enumerate(beats)]


def header_error_bits(schema, words):
    """ERROR bits that a header sets, from SCHEMA as sampled with it and the header's words. A bad depth is found at
    the header's decode and stops the other checks. Counts over capacity and a first_repetition above D are found
    together."""
    if not 1 <= schema.depth <= DEPTHS:
        return 1 << ERROR_SCHEMA
    bits = 0
    counts = [words[0]]
    for depth in range(schema.depth):
        first, last = words[2 + 2 * depth], words[3 + 2 * depth]
        if last < first:
            bits |= 1 << ERROR_CAPACITY
        counts.append(last - first)
    if any(count > MAX_LISTS for count in counts[:-1]) or counts[-1] > MAX_LEAVES:
        bits |= 1 << ERROR_CAPACITY
    if words[1] & 0xF > schema.depth:
        bits |= 1 << ERROR_HEADER
    return bits


def header_words(data):
    return [(data >> (32 * word)) & MASK32 for word in range(WORDS_PER_BEAT)]


def segment_beat_count(kind, count):
    """Beats of a segment with count entries (offsets: n + 1 entries)."""
    if KIND_OFFSETS <= kind < KIND_VALIDITY:
        return -(-(count + 1) // WORDS_PER_BEAT)
    if kind == KIND_VALUES:
        return -(-count // WORDS_PER_BEAT)
    return -(-count // BITS_PER_BEAT)


def value_beat_gap(beats):
    """Longest distance in beats between two value beats, in one batch or in batches sent back to back."""
    places = [index for index, (kind, _, _) in enumerate(beats) if kind == KIND_VALUES]
    return max((later - earlier for earlier, later in zip(places, places[1:])), default=0)


# Malformed batches, one maker for each row of the error table

class Malformed:
    """Beats that break one rule, with the error bit they must set, any bit that the same check sets with it, and the
    reference that any output is a prefix of."""

    def __init__(self, name, beats, error, reference=None, schema=None, split=False, also=None):
        self.name = name
        self.beats = beats
        self.error = error
        self.also = also
        self.reference = reference or Result()
        self.schema = schema
        self.split = split


def with_last(beats):
    return [(kind, data, index == len(beats) - 1) for index, (kind, data, _) in enumerate(beats)]


def malformed_batches(rng):
    two = Schema(2, (True, True), True)
    base = Batch(two, [[[1, 2, None]], None, [[3], []], [[4, 5, 6, 7, 8, 9]]], name="base", seed=rng.getrandbits(32))
    good = base.walk()
    beats = base.beats("serial")
    made = []

    # kind
    for kind in (11, 15):
        broken = beats[:2] + [(kind, rng.getrandbits(512), False)] + beats[2:]
        made.append(Malformed(f"kind {kind}", broken, ERROR_KIND, good))

    # header: first beat not a header, then a header inside a batch
    made.append(Malformed("no header", beats[1:], ERROR_HEADER))
    inner = beats[:3] + [(KIND_HEADER, beats[0][1], False)] + beats[3:]
    made.append(Malformed("header inside", inner, ERROR_HEADER, good, split=True))

    # length: a beat too many, a segment the schema leaves out, an early tlast
    offsets_end = max(index for index, (kind, _, _) in enumerate(beats) if kind == KIND_OFFSETS)
    extra = beats[:offsets_end + 1] + [(KIND_OFFSETS, beats[offsets_end][1], False)] + beats[offsets_end + 1:]
    made.append(Malformed("segment too long", extra, ERROR_LENGTH, good))
    made.append(Malformed("depth 2 offsets at D 2", beats[:2] + [(KIND_OFFSETS + 2, 0, False)] + beats[2:],
                          ERROR_LENGTH, good))
    flat = Schema(2, (False, True), True)
    plain = Batch(flat, [[[1, 2]], [[3], None]], name="plain", seed=rng.getrandbits(32))
    plain_beats = plain.beats("serial")
    made.append(Malformed("validity of a plain depth", plain_beats[:2] + [(KIND_VALIDITY, 0, False)] + plain_beats[2:],
                          ERROR_LENGTH, plain.walk(), schema=flat))
    made.append(Malformed("early tlast", with_last(beats[:-1]), ERROR_LENGTH, good))

    # capacity
    one = Schema(1, (True,), False)
    rows = Batch(one, [[]] * 1024, name="rows", seed=rng.getrandbits(32))
    made.append(Malformed("1024 rows", rows.beats("serial"), ERROR_CAPACITY, schema=one))
    lists = Batch(Schema(2), [[[]] * 512, [[]] * 512], name="lists", seed=rng.getrandbits(32))
    made.append(Malformed("1024 lists at depth 1", lists.beats("serial"), ERROR_CAPACITY, schema=lists.schema))
    leaves = Batch(Schema(1), [list(range(600)), list(range(425))], name="leaves", seed=rng.getrandbits(32))
    made.append(Malformed("1025 leaves", leaves.beats("serial"), ERROR_CAPACITY, schema=leaves.schema))
    backward = Batch(Schema(1), [[7, 8], [9]], name="backward", seed=rng.getrandbits(32))
    header = header_word_list(backward.columns, rng, False)
    header[2], header[3] = 40, 37
    backward_beats = [(KIND_HEADER, pack_words(header, rng, False)[0], False)] + backward.beats("serial")[1:]
    made.append(Malformed("last offset below first", backward_beats, ERROR_CAPACITY, schema=backward.schema))

    # offsets: end below start, range past the last offset, start before the first offset, and a list that starts
    # inside the previous walked list, past a null list whose own offsets are left unchecked
    rows = [[[1, 2], [3]], [[4, 5], [6], [7, 8, 9]], [[10]]]
    overlap = [[[1, 2], Null([3]), [4, 5]], [[6]]]
    for label, shape, depth, position, change in (("end below start", rows, 1, 2, -3),
                                                  ("past last offset", rows, 0, 2, +9),
                                                  ("before first offset", rows, 1, 0, -40),
                                                  ("start inside previous", overlap, 1, 2, -2)):
        batch = Batch(two, shape, first_offsets=[100, 200, 300], name=label, seed=rng.getrandbits(32))
        batch.columns.offsets[depth][position] += change
        reference = batch.walk()
        if reference.error != ERROR_OFFSETS:
            raise AssertionError(f"{label}: the model finds no offsets error")
        made.append(Malformed(f"offsets {label}", batch.beats("serial"), ERROR_OFFSETS, reference))

    # schema: depth 0 and depth 5 in SCHEMA
    for depth in (0, 5):
        made.append(Malformed(f"schema depth {depth}", beats, ERROR_SCHEMA, schema=Schema(depth, (True, True), True)))

    # first_repetition above D, alone, with counts over capacity, and behind a bad depth, which is found first. A
    # batch whose header fails never starts, so its reference is empty.
    four = Schema(4, (True,) * 4, True)
    for index, (label, schema, shape, rows, repetition) in enumerate((
            ("first_repetition 3 at D 2", two, two, base.rows, 3),
            ("first_repetition 15 at D 4", four, four, [[[[[1, 2]]]], [[[[3]]]]], 15),
            ("first_repetition 2, 1024 rows", one, one, [[]] * 1024, 2),
            ("first_repetition 7, depth 5", Schema(5, (True, True), True), two, base.rows, 7))):
        batch = Batch(shape, rows, first_repetition=repetition, name=label, seed=index)
        batch_beats = batch.beats("serial")
        bits = header_error_bits(schema, header_words(batch_beats[0][1]))
        main = ERROR_SCHEMA if bits >> ERROR_SCHEMA & 1 else ERROR_HEADER
        others = [bit for bit in range(ERROR_SCHEMA + 1) if bits >> bit & 1 and bit != main]
        made.append(Malformed(label, batch_beats, main, schema=schema, also=others[0] if others else None))
    return made, base


# Counters

COUNTERS = ("BATCHES_IN", "BATCHES_OUT", "LEVEL_PAIRS", "VALUES_OUT")
READ_LAG = 5
CLEAR_LAG = 2


def counter_step(counter, keep, last):
    """What one accepted beat adds to a counter: the batch counters count tlast beats, LEVEL_PAIRS the pairs that
    tkeep marks and VALUES_OUT the lanes, four tkeep bits each."""
    if counter in ("BATCHES_IN", "BATCHES_OUT"):
        return int(bool(last))
    if counter == "LEVEL_PAIRS":
        return bin(keep).count("1")
    if counter == "VALUES_OUT":
        return bin(keep).count("1") // 4
    raise ValueError(f"unknown counter {counter}")


def counter_read(steps, read_edge, clears=()):
    """What a counter read returns when its address handshake is sampled at read_edge. steps maps the clk edge at
    which a beat was accepted to what it adds, and clears holds the W of each CTRL write of clear_counters. A clear
    acts at W + 2, and a read sees it from W + 4 on. The read returns what was accepted at edges up to read_edge - 5
    and, once it sees a clear, from that clear's W + 3 on, so reads at W + 4 and W + 6 return 0."""
    for write_edge in clears:
        if (read_edge - write_edge) % 2:
            raise ValueError(f"read at {read_edge} and clear at {write_edge} are not both edges of clk_cfg")
    seen = [write_edge for write_edge in clears if read_edge >= write_edge + 2 * CLEAR_LAG]
    first = max(seen) + CLEAR_LAG + 1 if seen else None
    total = sum(step for edge, step in steps.items()
                if edge <= read_edge - READ_LAG and (first is None or edge >= first))
    return total & MASK32


# Self-checks from the worked examples

def selftest():
    failures = []

    def expect(label, got, wanted):
        if got != wanted:
            failures.append(f"{label}: got {got}, expected {wanted}")

    # Worked example, D = 2, lists and leaf nullable
    schema = Schema(2, (True, True), True)
    rows = [[[1, None]], None, [], [[]], [None]]
    batch = Batch(schema, rows)
    result = batch.walk()
    expect("example pairs", result.pairs, [(0, 5), (2, 4), (0, 0), (0, 1), (0, 3), (0, 2)])
    expect("example values", result.values, [1])
    expect("example max definition", schema.leaf_level(), 5)
    expect("example nested walk", walk_nested(schema, rows).pairs, result.pairs)
    expect("example level bytes", result.level_bytes[:2], [0x50, 0x42])

    # Widest schema: maximum definition 9, maximum repetition 4
    widest = Schema(4, (True,) * 4, True)
    deep = Batch(widest, [[[[[1, 2]]]]]).walk()
    expect("D 4 max definition", widest.leaf_level(), 9)
    expect("D 4 pairs", deep.pairs, [(0, 9), (4, 9)])
    expect("D 4 cycles", deep.cycles, 4)

    # Cost model on three rate cases
    long_lists = Batch(Schema(1), [list(range(8))] * 128).walk()
    expect("128 rows of 8 leaves, cycles", long_lists.cycles, 128)
    single = Batch(Schema(1), [[value] for value in range(1023)]).walk()
    expect("1023 single-leaf rows, cycles", single.cycles, 1023)
    skipped = Batch(Schema(2, (True, False), False), [Null([[0]] * 40), [list(range(8))]]).walk()
    expect("null over 40 inner lists, cycles", skipped.cycles, 3)
    expect("null over 40 inner lists, pairs", skipped.pairs, [(0, 0)] + [(0, 3)] + [(2, 3)] * 7)

    # Segment beats: offsets ceil((n + 1) / 16), validity ceil(n / 512), values ceil(L / 16)
    expect("offsets beats of 15 lists", segment_beat_count(KIND_OFFSETS, 15), 1)
    expect("offsets beats of 16 lists", segment_beat_count(KIND_OFFSETS, 16), 2)
    expect("validity beats of 513 lists", segment_beat_count(KIND_VALIDITY, 513), 2)
    expect("value beats of no leaf", segment_beat_count(KIND_VALUES, 0), 0)
    expect("empty batch beats", [kind for kind, _, _ in Batch(Schema(1), []).beats()], [KIND_HEADER, KIND_OFFSETS])
    header = Batch(Schema(2), [[[5]]], first_repetition=2, first_offsets=[7, 30]).beats()[0][1]
    expect("header words", [(header >> (32 * word)) & MASK32 for word in range(6)], [1, 2, 7, 8, 30, 31])

    # first_repetition replaces the first pair's repetition only
    split = Batch(Schema(2), [[[4, 5]], [[6]]], first_repetition=2).walk()
    expect("split row pairs", split.pairs, [(2, 2), (2, 2), (0, 2)])

    # Skipped offsets are never read
    noisy = Batch(Schema(3, (True, True, True), True), [Null([[[1, 2], [3]], [[4]]]), [[[5]]]], garbage=True, seed=3)
    expect("garbage under a null list", noisy.walk().pairs, [(0, 0), (0, 7)])

    # A walked list may not start inside the one before it at its depth, whatever the null list between says
    overlap = Batch(Schema(2, (True, True), True), [[[1, 2], Null([3]), [4, 5]]])
    overlap.columns.offsets[1][2] -= 2
    cut = overlap.walk()
    expect("start inside the previous list", (cut.error, cut.pairs), (ERROR_OFFSETS, [(0, 5), (2, 5), (1, 2)]))

    # Header checks: first_repetition up to D is legal, above it a header error, found with a capacity error and
    # behind a schema error
    two = Schema(2, (True, True), True)
    words = header_words(Batch(two, [[[1]]], first_repetition=2).beats()[0][1])
    expect("first_repetition equal to D", header_error_bits(two, words), 0)
    words[1] = 3
    expect("first_repetition above D", header_error_bits(two, words), 1 << ERROR_HEADER)
    words[0] = 1024
    expect("first_repetition above D with 1024 rows", header_error_bits(two, words),
           1 << ERROR_HEADER | 1 << ERROR_CAPACITY)
    expect("first_repetition above D at depth 0", header_error_bits(Schema(0), words), 1 << ERROR_SCHEMA)

    # Interleaving keeps value beats at most two apart
    wide = Batch(Schema(1, (True,), True), [list(range(64))] * 16)
    expect("interleaved gap", value_beat_gap(wide.beats("interleaved")), 2)

    # Value first and scattered keep value beats two apart across back-to-back batches too
    short = Batch(Schema(1, (True,), True), [list(range(8))] * 16)
    expect("value first order", [kind for kind, _, _ in short.beats("value first")],
           [0, 10, 1, 10, 5, 10, 9, 10, 1, 10, 10, 10, 10])
    expect("value first gap, back to back", value_beat_gap(short.beats("value first") * 3), 2)
    expect("scattered gap, back to back", value_beat_gap(short.beats("scattered", random.Random(1)) * 3), 2)
    expect("interleaved gap, back to back", value_beat_gap(short.beats("interleaved") * 3), 3)

    # Counter clear: LEVEL_PAIRS at 0x0030_0A10 on an idle lane, CTRL = 0x5 taken at W
    w = 1000
    idle = {0: 0x0030_0A10}
    expect("clear example, read at W + 2", counter_read(idle, w + 2, [w]), 0x0030_0A10)
    expect("clear example, reads from W + 4", [counter_read(idle, w + step, [w]) for step in range(4, 40, 2)],
           [0] * 18)
    busy = dict(idle)
    busy.update({edge: 8 for edge in range(w - 20, w + 40)})
    expect("clear example, 8 pairs an edge, reads at W + 8 and W + 10",
           [counter_read(busy, w + 8, [w]), counter_read(busy, w + 10, [w])], [8, 24])
    expect("clear example, 8 pairs an edge, reads at W + 4 and W + 6",
           [counter_read(busy, w + 4, [w]), counter_read(busy, w + 6, [w])], [0, 0])
    expect("clear example, 8 pairs an edge, read at W + 2", counter_read(busy, w + 2, [w]), 0x0030_0A10 + 8 * 18)

    # The boundary: a beat at W + 2 is cleared, one at W + 3 counted, and a read misses the last four edges
    expect("beat at W + 2", counter_read({w + 2: 1}, w + 40, [w]), 0)
    expect("beat at W + 3", counter_read({w + 3: 1}, w + 8, [w]), 1)
    expect("beat at R - 5 and R - 4", counter_read({w - 5: 3, w - 4: 5}, w), 3)
    expect("read without a clear", counter_read({10: 2, 20: 3}, w, [w + 2]), 5)
    expect("second clear", counter_read({w + 3: 1, w + 30: 4, w + 40: 7}, w + 60, [w, w + 36]), 7)
    expect("counter wrap", counter_read({0: MASK32, 1: 2}, 10), 1)
    expect("closing beat", [counter_step(name, 0, True) for name in COUNTERS], [1, 1, 0, 0])
    expect("full value beat", counter_step("VALUES_OUT", (1 << 64) - 1, False), 16)
    try:
        counter_read({}, w + 3, [w])
        failures.append("read at W + 3: no error")
    except ValueError:
        pass

    for failure in failures:
        print(f"FAIL {failure}")
    print("selftest " + ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the worked examples")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
