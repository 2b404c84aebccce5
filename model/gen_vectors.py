#!/usr/bin/env python3
# grinnell-qrd testbench vectors

import argparse
import collections
import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qrd_model as qm
from qrd_array import booth_rows

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def hex_field(value, width):
    return value & ((1 << width) - 1)


def pack_fields(fields):
    """Concatenate (value, width) pairs, first field in the top bits."""
    word = 0
    total = 0
    for value, width in fields:
        word = (word << width) | hex_field(value, width)
        total += width
    return f"{word:0{total // 4}x}"


def write_lines(name, lines):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
    print(f"wrote {os.path.relpath(path)}: {len(lines)} lines")


# Engine unit ops

BOUNDARY_FIELDS = (32, 24, 16, 16, 4, 32, 18, 18, 24, 8, 20, 20)
INTERNAL_FIELDS = (16, 16, 16, 16, 16, 16, 18, 18, 16, 16, 16, 16)


def in_range(value, width, signed=True):
    if signed:
        return -(1 << (width - 1)) <= value < 1 << (width - 1)
    return 0 <= value < 1 << width


def boundary_line(d, delta, x, k):
    if not (in_range(d, 32, False) and 0 <= delta <= qm.DELTA_ONE and 4 <= k <= 7
            and all(in_range(v, 16) for v in x)):
        raise ValueError(f"boundary op input out of range: {d}, {delta}, {x}, {k}")
    dn, s, delta_next, lz, r, g = qm.boundary_cell(d, delta, x, k)
    values = (d, delta, x[1], x[0], k, dn, s[1], s[0], delta_next, lz, r, g)
    return pack_fields(zip(values, BOUNDARY_FIELDS)), (lz, s)


def internal_line(r_in, x_i, x_j, s):
    if not (all(in_range(v, 16) for v in r_in + x_i + x_j) and all(in_range(v, 18) for v in s)):
        raise ValueError(f"internal op input out of range: {r_in}, {x_i}, {x_j}, {s}")
    x_out, r_out = qm.internal_cell(r_in, x_i, x_j, s)
    values = (r_in[1], r_in[0], x_i[1], x_i[0], x_j[1], x_j[0], s[1], s[0],
              x_out[1], x_out[0], r_out[1], r_out[0])
    return pack_fields(zip(values, INTERNAL_FIELDS)), (x_out, r_out)


def engine_ops():
    generator = np.random.default_rng(1001)
    boundary = []
    internal = []
    lz_seen = set()
    s_limits = set()
    x_limits = set()
    r_limits = set()

    def add_boundary(d, delta, x, k):
        line, (lz, s) = boundary_line(d, delta, x, k)
        boundary.append(line)
        lz_seen.add(lz)
        for value in s:
            if value in (-(1 << 17), (1 << 17) - 1):
                s_limits.add(value)

    def add_internal(r_in, x_i, x_j, s):
        line, (x_out, r_out) = internal_line(r_in, x_i, x_j, s)
        internal.append(line)
        x_limits.update(v for v in x_out if v in (-32768, 32767))
        r_limits.update(v for v in r_out if v in (-32768, 32767))

    def random_x(full):
        return tuple(int(v) for v in generator.integers(-full, full, 2))

    # Trace ops of real updates
    print("engine ops: tracing updates")
    channel = qm.random_channel(generator, 3)
    words = qm.init_words()
    trace = []
    for _ in range(40):
        samples = qm.channel_snapshot(generator, channel, 0.5, 0.05, 0.5)
        qm.update_words(words, samples, 5, trace)
    for kind, inputs, _ in trace[-1100:]:
        if kind == "boundary":
            add_boundary(*inputs)
        else:
            add_internal(*inputs)

    # Boundary ops of a muted antenna, once its d has settled
    print("engine ops: muted antenna")
    for k in (4, 7):
        words = qm.init_words()
        trace = []
        for update in range(400):
            samples = qm.channel_snapshot(generator, channel, 0.5, 0.05, 0.5)
            samples[3] = (0, 0)
            qm.update_words(words, samples, k, trace if update >= 390 else None)
        for kind, inputs, _ in trace:
            if kind == "boundary":
                add_boundary(*inputs)

    # Boundary corners
    print("engine ops: boundary corners")
    full_scale = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768), (0, 0), (1, -1)]
    d_corners = [0, 1, 2, 15, 16, 127, 128, qm.D_INIT, 1 << 31, qm.D_MAX - 1, qm.D_MAX]
    delta_corners = [0, 1, 2, 1 << 22, qm.DELTA_ONE - 1, qm.DELTA_ONE]
    for d in d_corners:
        for delta in delta_corners:
            for x in full_scale:
                for k in (4, 7):
                    add_boundary(d, delta, x, k)

    # Every leading-zero count of d'
    for lz in range(32):
        for _ in range(8):
            low = 1 << (31 - lz)
            d = int(generator.integers(low, 2 * low)) if lz < 31 else 1
            add_boundary(d, int(generator.integers(1, qm.DELTA_ONE + 1)), (0, 0), int(generator.integers(4, 8)))
            add_boundary(d, qm.DELTA_ONE, random_x(1 << (15 - min(lz, 15) // 2)), 4)

    # Saturate s with a small d and x near sqrt(d)
    for _ in range(64):
        d = int(generator.integers(0, 1 << 16))
        x = random_x(1 << int(generator.integers(2, 16)))
        add_boundary(d, int(generator.integers(1 << 20, qm.DELTA_ONE + 1)), x, int(generator.integers(4, 8)))

    # Exact halves at the roundings of s and delta_next, both signs
    print("engine ops: boundary halves")
    halves = collections.Counter()
    for _ in range(200000):
        if min(halves[name] for name in ("s plus", "s minus", "delta")) >= 24:
            break
        d = int(generator.integers(1, 1 << int(generator.integers(8, 33))))
        delta = int(generator.integers(1, qm.DELTA_ONE + 1))
        x = random_x(1 << int(generator.integers(2, 16)))
        k = int(generator.integers(4, 8))
        dn, s, delta_next, lz, r, g = qm.boundary_cell(d, delta, x, k)
        shift = 25 - lz
        found = []
        if shift > 0:
            for value in (g * x[0], -g * x[1]):
                if value % (1 << shift) == 1 << (shift - 1) and abs(value >> shift) < 1 << 16:
                    found.append("s plus" if value > 0 else "s minus")
        ld = d - (d >> k)
        if qm.product("delta_next", g, (ld << lz) >> 16) % 1024 == 512:
            found.append("delta")
        if found and all(halves[name] < 24 for name in found):
            halves.update(found)
            add_boundary(d, delta, x, k)

    # Exact halves at the roundings of p and t
    for pair in ((2, 2), (-2, 2), (6, -2), (2, 6)):
        add_boundary(qm.D_INIT, 1 << 22, pair, 4)

    # Random boundary ops
    print("engine ops: random boundary ops")
    for _ in range(1500):
        lz = int(generator.integers(0, 32))
        d = int(generator.integers(0, 1 << (32 - lz)))
        delta = int(generator.integers(0, qm.DELTA_ONE + 1))
        full = 1 << int(generator.integers(4, 16))
        add_boundary(d, delta, random_x(full), int(generator.integers(4, 8)))

    # Internal corners
    print("engine ops: internal corners")
    values16 = [-32768, -32767, -1, 0, 1, 32767]
    values18 = [-(1 << 17), -(1 << 17) + 1, -1, 0, 1, (1 << 17) - 1]
    for value in values16:
        for other in values16:
            for s_value in values18:
                add_internal((value, other), (value, qm.sat(-other, 16)), (other, value), (s_value, qm.sat(-s_value, 18)))
                add_internal((other, other), (value, value), (qm.sat(-value, 16), other), (s_value, s_value))

    # R = 0, as in every word after an init
    for _ in range(64):
        add_internal((0, 0), random_x(32768), random_x(32768),
                     tuple(int(v) for v in generator.integers(-(1 << 17), 1 << 17, 2)))

    # Exact halves in x' and R', both signs
    for r_value in (4096, -4096, 12288, -12288):
        for s_value in (16384, -16384, 49152, -49152):
            for x_j in ((1, 0), (-1, 0), (0, 1), (0, -1), (3, -5)):
                add_internal((r_value, 0), (1, 0), x_j, (s_value, 0))
                add_internal((0, r_value), (0, 1), x_j, (0, s_value))
                add_internal((0, 0), (0, 0), x_j, (s_value, s_value))

    # Random internal ops
    print("engine ops: random internal ops")
    for _ in range(3000):
        width = int(generator.integers(4, 17))
        r_in = tuple(int(v) for v in generator.integers(-(1 << (width - 1)), 1 << (width - 1), 2))
        s = tuple(int(v) for v in generator.integers(-(1 << int(generator.integers(3, 18))), 1 << 17, 2))
        add_internal(r_in, random_x(1 << int(generator.integers(4, 16))), random_x(32768), s)

    missing = set(range(32)) - lz_seen
    if (missing or len(s_limits) != 2 or len(x_limits) != 2 or len(r_limits) != 2
            or min(halves[name] for name in ("s plus", "s minus", "delta")) < 24):
        raise SystemExit(f"engine ops: corners not reached (lz {sorted(missing)}, s {s_limits}, "
                         f"x' {x_limits}, R' {r_limits}, halves {dict(halves)})")
    write_lines("boundary_ops.hex", boundary)
    write_lines("internal_ops.hex", internal)


# Gain adder of the boundary cell

GAIN_WIDTH = 44
GAIN_ROUNDING = 23
GAIN_CARRY_BIT = 21
# The gain array as the RTL builds it, rounding constant included
GAIN_ARRAY = replace(qm.TRUNCATED["g"], offset=1 << (GAIN_ROUNDING - 1))

exact_boundary_cell = qm.boundary_cell


def carry_save(rows, outputs, width):
    """3:2 layers in the order of qrd_engine_product and qrd_engine_csa_tree."""
    mask = (1 << width) - 1
    while len(rows) > outputs:
        groups = len(rows) // 3
        reduced = []
        for group in range(groups):
            a, b, c = rows[3 * group:3 * group + 3]
            reduced += [a ^ b ^ c, (((a & b) | (a & c) | (b & c)) << 1) & mask]
        rows = reduced + rows[3 * groups:]
    return rows


def gain_adder_inputs(delta, r):
    """The two rows that the boundary cell's gain adder sums into delta r + 2^22."""
    rows = booth_rows(GAIN_ARRAY, [delta], [r])
    rows = carry_save(carry_save(rows, 3, GAIN_WIDTH), 2, GAIN_WIDTH)
    if sum(rows) % (1 << GAIN_WIDTH) != (qm.product("g", delta, r) + (1 << (GAIN_ROUNDING - 1))) % (1 << GAIN_WIDTH):
        raise SystemExit(f"gain adder rows do not sum to delta r for delta {delta}, r {r}")
    return rows


def gain_carry_decides(delta, r, bit=GAIN_CARRY_BIT):
    """True if a carry generated at this bit of the gain adder runs on into g."""
    a, b = gain_adder_inputs(delta, r)
    span = ((1 << GAIN_ROUNDING) - 1) & ~((2 << bit) - 1)
    return bool((a >> bit) & (b >> bit) & 1) and (a ^ b) & span == span


def boundary_without_carry(d, delta, x, k, events=None):
    """boundary_cell with the carry of the decided bit lost, which takes one off g."""
    dn, s, delta_next, lz, r, g = exact_boundary_cell(d, delta, x, k)
    if gain_carry_decides(delta, r):
        g -= 1
        s = (qm.sat(qm.shr(g * x[0], 25 - lz), 18), qm.sat(qm.shr(-g * x[1], 25 - lz), 18))
        ld = d - (d >> k)
        delta_next = min((qm.product("delta_next", g, (ld << lz) >> 16) + (1 << 9)) >> 10, qm.DELTA_ONE)
    return dn, s, delta_next, lz, r, g


def run_without_carry(beats):
    """Weight beats of a stream when every decided carry of the gain adder is lost."""
    qm.boundary_cell = boundary_without_carry
    try:
        return qm.run_beats(beats)[0]
    finally:
        qm.boundary_cell = exact_boundary_cell


# Packet streams

class Stream:
    """Beat list of one scenario with the checks that show each case."""

    def __init__(self):
        self.beats = []
        self.alternatives = []
        self.zero_solves = []

    def add(self, beats):
        start = len(self.beats)
        self.beats.extend(beats)
        return start, len(self.beats)

    def snapshot(self, context, samples, junk=None):
        beats = qm.snapshot_beats(context, samples)
        if junk is not None:
            beats = add_junk(beats, junk)
        return self.add(beats)

    def configure(self, context, k, init=0):
        return self.add(qm.configure_beats(context, k, init))

    def solve(self, context, junk=None):
        beats = qm.solve_beats(context)
        if junk is not None:
            beats = add_junk(beats, junk)
        return self.add(beats)

    def end_of_frame(self, context=0):
        return self.add([(1, qm.header_beat(qm.CODE_END_OF_FRAME, context))])

    def expect_change(self, span, replacement, name):
        """The outcome must change if the beats in span were replaced."""
        self.alternatives.append((span, replacement, name))

    def expect_zero(self, context):
        """The next solve of this context must give zero weights."""
        self.zero_solves.append((len(self.beats), context))


def add_junk(beats, generator):
    """Fill header bits 55:6, payload bits 31:24 and sample 9."""
    tlast, header = beats[0]
    header |= int(generator.integers(0, 1 << 50)) << 6
    result = [(tlast, header)]
    for index, (last, data) in enumerate(beats[1:]):
        data |= int(generator.integers(0, 256)) << 24
        if index == 4:
            data |= int(generator.integers(0, 1 << 24)) << 32
        result.append((last, data))
    return result


class Source:
    """Snapshots of one context: users through a fixed channel."""

    def __init__(self, seed, context):
        self.generator = np.random.default_rng([seed, context])
        users = int(self.generator.integers(2, 5))
        self.channel = qm.random_channel(self.generator, users)
        self.amplitude = float(self.generator.uniform(0.15, 0.35))
        self.noise = 0.12 * self.amplitude
        self.reference = float(self.generator.uniform(0.15, 0.35))

    def next(self):
        return qm.channel_snapshot(self.generator, self.channel, self.amplitude, self.noise, self.reference)


# Scenarios

def workload(frames=128, solve_every=64):
    stream = Stream()
    generator = np.random.default_rng(2001)
    sources = [Source(2001, c) for c in range(qm.CONTEXTS)]
    updates = [0] * qm.CONTEXTS
    for frame in range(frames):
        for context in generator.permutation(qm.CONTEXTS):
            context = int(context)
            if frame == 0:
                stream.configure(context, 4 + context % 4, 1)
            stream.snapshot(context, sources[context].next())
            updates[context] += 1
            if updates[context] % solve_every == 0:
                stream.solve(context)
        stream.end_of_frame()
    return stream


def reset_traffic():
    stream = Stream()
    generator = np.random.default_rng(2002)
    contexts = [3, 7, 12, 18, 25, 31, 36, 39]
    sources = {c: Source(2002, c) for c in contexts}
    for frame in range(20):
        for position in generator.permutation(len(contexts)):
            context = contexts[int(position)]
            if frame == 0 and context % 2:
                stream.configure(context, 4 + context % 4)
            stream.snapshot(context, sources[context].next())
            if frame % 5 == int(position) % 5:
                stream.solve(context)
        stream.end_of_frame()
    return stream


def malformed():
    stream = Stream()
    junk = np.random.default_rng(2003)
    sources = {c: Source(2003, c) for c in range(qm.CONTEXTS)}
    watched = [0, 5, 8, 13, 23, 31, 10, 11, 12, 14]

    def good_frame():
        for context in watched:
            stream.snapshot(context, sources[context].next(), junk)
        stream.end_of_frame(int(junk.integers(0, 64)))

    def solve_all():
        for context in watched:
            stream.solve(context, junk)
        stream.end_of_frame()

    for context in (10, 11, 12, 14):
        stream.configure(context, 7, 1)
    for _ in range(4):
        good_frame()
    solve_all()

    # Unknown codes, with and without a payload
    payload = qm.snapshot_beats(10, sources[10].next())
    for code in (0x05, 0x81, 0x09, 0xFF, 0x10):
        header = (payload[0][1] & ((1 << 56) - 1)) | code << 56
        span = stream.add([(0, header)] + payload[1:])
        stream.expect_change(span, payload, f"payload after code {code:#04x}")
    span = stream.add([(1, (0x42 << 56) | (1 << 16) | (5 << 8) | 11)])
    stream.expect_change(span, qm.configure_beats(11, 5, 1), "code 0x42")
    span = stream.add([(1, (0x0B << 56) | 12)])
    stream.expect_change(span, qm.solve_beats(12), "code 0x0b")
    good_frame()
    solve_all()

    # Contexts 40 to 63
    for context, aliases in ((40, (0, 8)), (63, (23, 31)), (45, (5, 13))):
        span = stream.snapshot(context, sources[10].next())
        for alias in aliases:
            stream.expect_change(span, qm.snapshot_beats(alias, sources[10].next()), f"snapshot of context {context}")
    span = stream.configure(63, 4, 1)
    stream.expect_change(span, qm.configure_beats(31, 4, 1), "configure of context 63")
    stream.expect_change(span, qm.configure_beats(23, 4, 1), "configure of context 63")
    span = stream.solve(45)
    stream.expect_change(span, qm.solve_beats(13), "solve of context 45")
    span = stream.solve(50)
    stream.expect_change(span, qm.solve_beats(10), "solve of context 50")
    good_frame()
    solve_all()

    # k from 0 to 3
    for k in range(4):
        span = stream.configure(10 + k % 2, k, k % 2)
        stream.expect_change(span, qm.configure_beats(10 + k % 2, k + 4, k % 2), f"configure with k = {k}")
    good_frame()
    solve_all()

    # Single-beat packets without tlast
    span = stream.add([(0, qm.header_beat(qm.CODE_CONFIGURE, 12, 5, 1))])
    stream.expect_change(span, qm.configure_beats(12, 5, 1), "configure without tlast")
    span = stream.add([(0, qm.header_beat(qm.CODE_SOLVE, 13))])
    stream.expect_change(span, qm.solve_beats(13), "solve without tlast")
    span = stream.add([(0, qm.header_beat(qm.CODE_CONFIGURE, 14, 4, 0))] + qm.snapshot_beats(14, sources[14].next())[1:])
    stream.expect_change(span, qm.configure_beats(14, 4, 0), "configure without tlast before payload")
    stream.add([(0, qm.header_beat(qm.CODE_END_OF_FRAME))])
    good_frame()
    solve_all()

    # Snapshots cut short, one for every payload beat
    for last in range(-1, 4):
        full = qm.snapshot_beats(10 + last % 3, sources[10].next())
        cut = [(0, beat) for _, beat in full[:last + 2]]
        cut[-1] = (1, cut[-1][1])
        span = stream.add(cut)
        stream.expect_change(span, full, f"snapshot with tlast on beat {last + 1}")
        if last == -1:
            span = stream.add(full[1:])
            stream.expect_change(span, full, "payload after a snapshot header with tlast")
    good_frame()
    solve_all()

    # Snapshots too long
    full = qm.snapshot_beats(11, sources[11].next())
    span = stream.add([(0, data) for _, data in full] + [(1, full[1][1])])
    stream.expect_change(span, full, "snapshot with six payload beats")
    full = qm.snapshot_beats(12, sources[12].next())
    span = stream.add([(0, data) for _, data in full])
    stream.expect_change(span, full, "snapshot without tlast")
    stream.solve(12)
    good_frame()
    solve_all()

    # Header inside a payload, the new packet counts
    for cut in range(1, 5):
        full = qm.snapshot_beats(13, sources[13].next())
        span = stream.add([(0, data) for _, data in full[:cut + 1]])
        stream.expect_change(span, full, f"header after payload beat {cut - 1}")
        span = stream.snapshot(14, sources[14].next())
        stream.expect_change(span, [], f"snapshot after a cut one at beat {cut - 1}")
    stream.configure(10, 6, 0)
    full = qm.snapshot_beats(0, sources[0].next())
    span = stream.add(full[:3])
    stream.expect_change(span, full, "header after payload beat 1")
    stream.solve(8)
    good_frame()
    solve_all()

    # Payload beats without a header
    full = qm.snapshot_beats(5, sources[5].next())
    stream.add(full)
    span = stream.add(qm.snapshot_beats(5, sources[5].next())[1:])
    stream.expect_change(span, qm.snapshot_beats(5, sources[5].next()), "payload beats after a complete snapshot")
    stream.solve(13)
    span = stream.add(qm.snapshot_beats(8, sources[8].next())[1:])
    stream.expect_change(span, qm.snapshot_beats(8, sources[8].next()), "payload beats after a solve")
    stream.add([(0, 0), (0, 1 << 55), (1, 0)])
    good_frame()
    solve_all()
    return stream


def ordering():
    stream = Stream()
    sources = {c: Source(2004, c) for c in range(qm.CONTEXTS)}

    # Configure again in the next frame while the first configure waits behind the reset init
    first = stream.configure(38, 6)
    stream.snapshot(38, sources[38].next())
    stream.end_of_frame()
    stream.expect_change(first, qm.configure_beats(38, 5, 0), "k of a configure waiting behind the reset init")
    stream.configure(38, 5)
    stream.snapshot(38, sources[38].next())
    stream.solve(38)
    stream.end_of_frame()

    # Solves before any snapshot see the init state
    for context in (5, 17, 39):
        stream.expect_zero(context)
        stream.solve(context)
    stream.end_of_frame()
    stream.end_of_frame()

    for _ in range(3):
        for context in range(2, 9):
            stream.snapshot(context, sources[context].next())
        stream.end_of_frame()

    # Configure again while the first configure waits behind an init that waits for an update
    for context in range(2, 10):
        stream.snapshot(context, sources[context].next())
    stream.end_of_frame()
    first = stream.configure(9, 7, 1)
    stream.snapshot(9, sources[9].next())
    stream.end_of_frame()
    stream.expect_change(first, qm.configure_beats(9, 5, 1), "k of a configure waiting behind a busy context")
    stream.configure(9, 5)
    stream.snapshot(9, sources[9].next())
    stream.solve(9)
    stream.end_of_frame()

    # Solve right after configure with init
    stream.expect_zero(2)
    stream.configure(2, 6, 1)
    stream.solve(2)

    # Configure after a snapshot closes the frame
    first = stream.snapshot(3, sources[3].next())
    second = stream.configure(3, 7)
    stream.expect_change((first[0], second[1]), stream.beats[second[0]:second[1]] + stream.beats[first[0]:first[1]],
                         "configure moved ahead of the snapshot")
    stream.snapshot(3, sources[3].next())
    stream.solve(3)

    # Init between two snapshots
    first = stream.snapshot(4, sources[4].next())
    second = stream.configure(4, 5, 1)
    stream.expect_change((first[0], second[1]), stream.beats[second[0]:second[1]] + stream.beats[first[0]:first[1]],
                         "init moved ahead of the snapshot")
    stream.snapshot(4, sources[4].next())
    stream.solve(4)

    # Solve followed by the next snapshot
    stream.snapshot(6, sources[6].next())
    first = stream.solve(6)
    second = stream.snapshot(6, sources[6].next())
    stream.expect_change((first[0], second[1]), stream.beats[second[0]:second[1]] + stream.beats[first[0]:first[1]],
                         "snapshot moved ahead of the solve")
    stream.solve(6)

    # Repeated types
    stream.snapshot(7, sources[7].next())
    stream.snapshot(7, sources[7].next())
    stream.solve(7)
    stream.solve(7)
    first = stream.configure(7, 5)
    second = stream.configure(7, 6)
    stream.expect_change((first[0], second[1]), stream.beats[second[0]:second[1]] + stream.beats[first[0]:first[1]],
                         "repeated configures swapped")
    stream.snapshot(7, sources[7].next())
    stream.solve(7)

    # Init after a solve in one frame
    stream.snapshot(8, sources[8].next())
    stream.solve(8)
    stream.configure(8, 4, 1)
    stream.expect_zero(8)
    stream.solve(8)

    # Empty frames
    for _ in range(3):
        stream.end_of_frame()

    # Other contexts keep their own order across the closes
    for context in range(2, 9):
        stream.snapshot(context, sources[context].next())
        stream.solve(context)
    stream.end_of_frame()
    stream.end_of_frame(63)

    # Repeat every solve after a solve of another context, which must still close the frame
    for context in range(qm.CONTEXTS):
        stream.snapshot(context, sources[context].next())
    stream.end_of_frame()
    for context in range(qm.CONTEXTS):
        stream.solve(context)
        stream.solve((context + 1) % qm.CONTEXTS)
        stream.solve(context)
    stream.end_of_frame()
    return stream


def short_frames():
    stream = Stream()
    generator = np.random.default_rng(2005)
    pool = [int(c) for c in generator.choice(qm.CONTEXTS, 14, replace=False)]
    sources = {c: Source(2005, c) for c in pool}
    for frame in range(60):
        count = int(generator.integers(1, 9))
        for context in generator.choice(pool, count, replace=False):
            context = int(context)
            stream.snapshot(context, sources[context].next())
            if generator.random() < 0.2:
                stream.solve(context)
        if frame % 7 == 3:
            # Close on a repeated snapshot instead of an end of frame
            context = int(generator.choice(pool))
            stream.snapshot(context, sources[context].next())
            stream.snapshot(context, sources[context].next())
        stream.end_of_frame()
    for context in pool:
        stream.solve(context)
    stream.end_of_frame()
    return stream


def solve_storm():
    stream = Stream()
    generator = np.random.default_rng(2006)
    sources = [Source(2006, c) for c in range(qm.CONTEXTS)]
    for frame in range(7):
        for context in generator.permutation(qm.CONTEXTS):
            context = int(context)
            if frame < 6:
                stream.snapshot(context, sources[context].next())
            if frame >= 2:
                stream.solve(context)
        stream.end_of_frame()
    return stream


def corners():
    stream = Stream()
    generator = np.random.default_rng(2007)
    contexts = {0: 4, 1: 7, 2: 4, 3: 7, 36: 4, 37: 7, 38: 4, 39: 7}
    full = [2047, -2048]

    def full_scale(count=qm.SAMPLES):
        return [(int(generator.choice(full)), int(generator.choice(full))) for _ in range(count)]

    def tiny(count):
        return [(int(v), int(w)) for v, w in generator.integers(-8, 9, (count, 2))]

    def pattern(context, frame):
        if context == 0:
            return full_scale()
        if context == 1:
            return [(2047, 2047)] * qm.SAMPLES
        if context == 2:
            # Samples near sqrt(d) after d has decayed saturate s
            if frame < 40:
                return [(0, 0)] * qm.SAMPLES
            signs = generator.choice([-1, 1], (qm.ROWS, 2))
            return [(int(a) * 128, int(b) * 128) for a, b in signs] + full_scale(1)
        if context == 3:
            return [(0, 0)] * qm.SAMPLES if frame < 24 else full_scale()
        if context == 36:
            # A small antenna 0 drives R_0j to its limit
            return tiny(1) + full_scale(qm.ROWS)
        if context == 37:
            return [(-2048, 2047) if n % 2 else (2047, -2048) for n in range(qm.SAMPLES)]
        if context == 38:
            return full_scale(qm.ROWS) + [(0, 0)] if frame % 2 else tiny(qm.ROWS) + full_scale(1)
        choice = int(generator.integers(0, 4))
        if choice == 0:
            return [(0, 0)] * qm.SAMPLES
        if choice == 1:
            return full_scale()
        if choice == 2:
            return tiny(2) + full_scale(qm.SAMPLES - 2)
        return [(int(v), int(w)) for v, w in generator.integers(-2048, 2048, (qm.SAMPLES, 2))]

    # Drive R_0j to -4 with a small antenna 0, then push every x'_j of row 0 past a limit
    # with a full-scale snapshot. Twelve such contexts keep all four engines busy.
    kicked = {c: 4 + c % 4 for c in range(4, 16)}
    kick_noise = np.random.default_rng(2010)

    def steady():
        signs = kick_noise.choice([-1, 1], 2)
        pivot = [(int(signs[0]) * 400, int(signs[1]) * 400)]
        noise = kick_noise.integers(-60, 61, (qm.SAMPLES - 1, 2))
        return pivot + [(-int(signs[0]) * 1900 + int(a), -int(signs[1]) * 1900 + int(b)) for a, b in noise]

    def kick(count):
        value = 2047 if count % 2 == 0 else -2048
        return [(value, value)] * qm.SAMPLES

    # Antenna 3 at zero: d_3 settles at 15 for k = 4 within about 150 updates,
    # and the rows below keep adapting
    muted = {20: 4, 21: 7}
    muted_sources = {context: Source(2012, context) for context in muted}

    def silent(context):
        samples = muted_sources[context].next()
        samples[3] = (0, 0)
        return samples

    for context, k in contexts.items():
        stream.configure(context, k, 1)
    for context, k in muted.items():
        stream.configure(context, k, 1)
    for frame in range(48):
        for position, context in enumerate(contexts):
            stream.snapshot(context, pattern(context, frame))
            if frame % 8 == position % 8:
                stream.solve(context)
        for context in muted:
            stream.snapshot(context, silent(context))
        for context, k in kicked.items():
            step = frame - context % 3
            if step < 0 or frame >= 24:
                continue
            if step % 3 == 0:
                stream.configure(context, k, 1)
            if step % 3 < 2:
                stream.snapshot(context, steady())
            else:
                stream.snapshot(context, kick(step // 3))
                stream.solve(context)
        stream.end_of_frame()
    for frame in range(112):
        for context in muted:
            stream.snapshot(context, silent(context))
            if frame % 16 == 15:
                stream.solve(context)
        stream.end_of_frame()
    for context in contexts:
        stream.solve(context)
    stream.end_of_frame()
    return stream


def backpressure():
    stream = Stream()
    generator = np.random.default_rng(2008)
    sources = [Source(2008, c) for c in range(16)]
    for frame in range(24):
        for context in generator.permutation(16):
            context = int(context)
            stream.snapshot(context, sources[context].next())
            if frame % 3 == context % 3:
                stream.solve(context)
        stream.end_of_frame()
    return stream


def round_robin():
    stream = Stream()
    sources = [Source(2009, c) for c in range(qm.CONTEXTS)]

    # Place every two contexts of a block of eight next to each other in one set
    spacings = []
    for step in range(1, 8):
        for start in range(step):
            members = list(range(start, 8, step))
            if len(members) > 1:
                spacings.append(members)

    def sets():
        for members in spacings:
            for block in range(qm.CONTEXTS // 8):
                chosen = [8 * block + m for m in members]
                # Start the sets of block 0 with context 0, so that the others follow an earlier grant
                if block == 0 and chosen[0] != 0:
                    chosen = [0] + chosen
                yield chosen

    # Send the snapshot sets, each followed by empty frames that let its updates finish
    for chosen in sets():
        for context in chosen:
            stream.snapshot(context, sources[context].next())
        stream.end_of_frame()
        for _ in range(14):
            stream.end_of_frame()

    # Send the solve sets
    for chosen in sets():
        for context in chosen:
            stream.solve(context)
        stream.end_of_frame()
    return stream


def solve_order():
    stream = Stream()
    generator = np.random.default_rng(2012)
    sources = [Source(2012, c) for c in range(qm.CONTEXTS)]
    for context in generator.permutation(qm.CONTEXTS):
        stream.snapshot(int(context), sources[int(context)].next())
    stream.end_of_frame()
    for context in generator.permutation(qm.CONTEXTS):
        stream.solve(int(context))
    stream.end_of_frame()

    # Five solves of neighbouring contexts leave the last start between the lowest and the
    # highest context of the next set, so round-robin and lowest-first orders differ there
    for _ in range(12):
        low = int(generator.integers(0, 12))
        high = int(generator.integers(28, qm.CONTEXTS))
        start = int(generator.integers(low + 1, high - 5))
        between = list(range(start, start + 5))
        middle = int(generator.choice([c for c in range(low + 1, high) if c not in between]))
        for context in generator.permutation(between):
            stream.solve(int(context))
        stream.end_of_frame()
        for context in generator.permutation([low, middle, high]):
            stream.solve(int(context))
        stream.end_of_frame()
    return stream


def gain_carry():
    stream = Stream()
    generator = np.random.default_rng(2011)
    hits = []

    # Row 1 of a context in the init state takes delta_1 from x_0 and r from x_1 alone
    print("gain_carry: searching x_0 and x_1")
    while len(hits) < 4:
        x_0 = tuple(int(v) for v in generator.integers(-2048, 2048, 2))
        delta_1 = qm.boundary_cell(qm.D_INIT, qm.DELTA_ONE, (4 * x_0[0], 4 * x_0[1]), qm.K_RESET)[2]
        for sample in generator.integers(-2048, 2048, (2000, 2)):
            x_1 = tuple(int(v) for v in sample)
            r = qm.boundary_cell(qm.D_INIT, delta_1, (4 * x_1[0], 4 * x_1[1]), qm.K_RESET)[4]

            # The carry can reach g only if delta r lies just above a half of its rounding
            low = qm.product("g", delta_1, r) % (1 << GAIN_ROUNDING) - (1 << (GAIN_ROUNDING - 1))
            if 0 <= low < 1 << (GAIN_CARRY_BIT + 1) and gain_carry_decides(delta_1, r):
                rest = [(int(a), int(b)) for a, b in generator.integers(-2048, 2048, (qm.SAMPLES - 2, 2))]
                hits.append([x_0, x_1] + rest)
                break

    # Give each context the first of them that its own four later updates carry into the weights
    sources = [Source(2011, c) for c in range(qm.CONTEXTS)]
    updates = []
    for context in range(qm.CONTEXTS):
        later = [sources[context].next() for _ in range(4)]
        for offset in range(len(hits)):
            single = Stream()
            for samples in [hits[(context + offset) % len(hits)]] + later:
                single.snapshot(context, samples)
            single.solve(context)
            if qm.run_beats(single.beats)[0] != run_without_carry(single.beats):
                updates.append(single.beats[:-1])
                break
        else:
            raise SystemExit(f"gain_carry: no snapshot found whose lost carry shows in context {context}")

    # Every context starts from the init state, so every engine meets the carry
    for frame in range(5):
        for context in generator.permutation(qm.CONTEXTS):
            stream.add(updates[int(context)][6 * frame:6 * frame + 6])
        stream.end_of_frame()
    for context in generator.permutation(qm.CONTEXTS):
        stream.solve(int(context))
    stream.end_of_frame()
    return stream


SCENARIOS = {
    "workload": workload,
    "reset": reset_traffic,
    "malformed": malformed,
    "ordering": ordering,
    "short_frames": short_frames,
    "solve_storm": solve_storm,
    "corners": corners,
    "backpressure": backpressure,
    "round_robin": round_robin,
    "solve_order": solve_order,
    "gain_carry": gain_carry,
}

CORNER_EVENTS = ("s saturation", "x' saturation", "R' saturation", "w saturation")
WRAPPED_LIMITS = (("x' saturation", 1), ("x' saturation", -1), ("R' saturation", 1), ("R' saturation", -1))


def run_internal_limits(beats, wrap=None):
    """Run the beats and count the internal-cell values beyond each limit.

    With wrap set to one (event, sign) pair, that limit wraps instead of clamping.
    """
    clamp = qm.sat_counted
    beyond = collections.Counter()

    def counting(value, width, events, name):
        top = 1 << (width - 1)
        sign = 1 if value >= top else -1 if value < -top else 0
        if sign:
            beyond[(name, sign)] += 1
            if (name, sign) == wrap:
                return (value + top) % (2 * top) - top
        return clamp(value, width, events, name)

    qm.sat_counted = counting
    try:
        output, _ = qm.run_beats(beats)
    finally:
        qm.sat_counted = clamp
    return output, beyond


def check_limits(name, stream, output):
    """Fail unless each limit is reached and wrapping there would change the weights."""
    _, beyond = run_internal_limits(stream.beats)
    for event, sign in WRAPPED_LIMITS:
        limit = f"{event.split()[0]} {'+4' if sign > 0 else '-4'}"
        if not beyond[(event, sign)]:
            raise SystemExit(f"{name}: {limit} is never reached")
        wrapped, _ = run_internal_limits(stream.beats, (event, sign))
        if wrapped == output:
            raise SystemExit(f"{name}: wrapping at {limit} leaves the weights unchanged")
        print(f"  {limit}: reached {beyond[(event, sign)]} times, and wrapping there changes the weights")


def check_stream(name, stream, output):
    """Fail unless every case of the scenario shows in its weights."""
    for (start, end), replacement, case in stream.alternatives:
        beats = stream.beats[:start] + replacement + stream.beats[end:]
        if qm.run_beats(beats)[0] == output:
            raise SystemExit(f"{name}: the case '{case}' leaves the weights unchanged")
    for position, context in stream.zero_solves:
        packets, _ = qm.parse_beats(stream.beats[:position])
        index = sum(1 for p in packets if p[0] == "solve" and p[1] == context)
        beats = [b for b in output if b[1] & 63 == context][8 * index:8 * index + 8]
        if len(beats) != 8 or any(b[2] for b in beats):
            raise SystemExit(f"{name}: solve of context {context} after init is not all zero")
    if stream.alternatives or stream.zero_solves:
        print(f"  {len(stream.alternatives)} dropped or reordered cases change the weights, "
              f"{len(stream.zero_solves)} solves after init are zero")


def check_gain_carry(name, stream, output):
    """Fail unless the carry pattern is reached and losing its carry changes the weights."""
    decided = 0

    def counting(d, delta, x, k, events=None):
        nonlocal decided
        result = exact_boundary_cell(d, delta, x, k, events)
        decided += gain_carry_decides(delta, result[4])
        return result

    qm.boundary_cell = counting
    try:
        qm.run_beats(stream.beats)
    finally:
        qm.boundary_cell = exact_boundary_cell
    if not decided:
        raise SystemExit(f"{name}: no boundary op decides bit {GAIN_CARRY_BIT} of the gain adder")
    lost = run_without_carry(stream.beats)
    same = sorted({beat[1] & 63 for beat in output} - {a[1] & 63 for a, b in zip(output, lost) if a != b})
    if same:
        raise SystemExit(f"{name}: losing the carry at bit {GAIN_CARRY_BIT} of the gain adder leaves the weights of "
                         f"contexts {same} unchanged")
    print(f"  {decided} boundary ops decide bit {GAIN_CARRY_BIT} of the gain adder, and losing that carry changes "
          f"the weights of every context")


def write_scenario(name, stream):
    events = collections.Counter()
    output, updates = qm.run_beats(stream.beats, events)
    _, drops = qm.parse_beats(stream.beats)
    frames, _ = qm.frames_of(stream.beats)
    if not qm.is_header(stream.beats[0][1]):
        raise SystemExit(f"{name}: the first beat is not a header")
    print(f"{name}: {len(stream.beats)} beats, {len(frames)} frames, {updates} updates, "
          f"{len(output) // 8} solves, {drops} dropped packets")
    if events:
        print("  " + ", ".join(f"{key} {events[key]}" for key in sorted(events)))
    check_stream(name, stream, output)
    if name == "corners":
        missing = [event for event in CORNER_EVENTS if not events[event]]
        if missing:
            raise SystemExit(f"corners: not reached: {', '.join(missing)}")
        check_limits(name, stream, output)
    if name == "gain_carry":
        check_gain_carry(name, stream, output)
    write_lines(f"{name}.snap.hex", [qm.format_snap_line(*beat) for beat in stream.beats])
    write_lines(f"{name}.wgt.hex", [qm.format_weight_line(*beat) for beat in output])
    write_lines(f"{name}.len.hex", [f"{value:08x}" for value in (len(stream.beats), len(output), updates)])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the grinnell-qrd test vectors to tests/cases/.")
    parser.add_argument("--only", choices=["engine", "scenarios"],
                        help="write only the engine op files or only the top-level scenarios")
    args = parser.parse_args(argv)
    os.makedirs(CASES, exist_ok=True)
    if args.only != "scenarios":
        engine_ops()
    if args.only != "engine":
        for name, build in SCENARIOS.items():
            write_scenario(name, build())
    return 0


if __name__ == "__main__":
    sys.exit(main())
