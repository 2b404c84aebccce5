#!/usr/bin/env python3
# grinnell-qrd reference model

import argparse
import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from qrd_array import Array, correction_for, error_bound, truncated_value  # noqa: E402

CONTEXTS = 40
ROWS = 8
SAMPLES = 9
CONTEXT_WORDS = 44
ROW_START = (0, 9, 17, 24, 30, 35, 39, 42)
K_RESET = 4

D_INIT = 1 << 18
DELTA_ONE = 1 << 23
D_MAX = (1 << 32) - 1
FRACTION = 13

CODE_SNAPSHOT = 0x01
CODE_CONFIGURE = 0x02
CODE_SOLVE = 0x03
CODE_END_OF_FRAME = 0x04

SEED = tuple(((1 << 19) // (257 + 2 * n) + 1) >> 1 for n in range(128))

# Product arrays as the engine builds them. Four drop the columns below
# keep_from and add a constant for them in place; the rotation pair is exact.
TRUNCATED = {
    "rotation_real": Array(16, 16, 34, products=2, negate=1, extra_rows=1, extra_bits=16, extra_shift=13,
                           extra_signed=True, offset=0x0fff),
    "rotation_imag": Array(16, 16, 34, products=2, negate=3, extra_rows=1, extra_bits=16, extra_shift=13,
                           extra_signed=True, offset=0x0fff),
    "t": Array(29, 25, 57, keep_from=19, correction=5 << 19),
    "g": Array(25, 20, 44, keep_from=19, correction=5 << 19),
    "delta_next": Array(20, 17, 36, keep_from=6, correction=1 << 6),
    "newton": Array(21, 17, 38, negate=1, extra_rows=1, extra_bits=10, extra_shift=26, offset=1 << 16,
                    keep_from=13, correction=4 << 13),
}
EXACT = {name: replace(array, keep_from=0, correction=0) for name, array in TRUNCATED.items()}
arrays = TRUNCATED


def with_columns(name, column):
    """The array name dropping the columns below column, with the mean of those bits as its correction."""
    truncated = replace(EXACT[name], keep_from=column)
    return replace(truncated, correction=correction_for(truncated, OPERAND_BITS[name]) if column else 0)


# Bits of the multiplicand and the multiplier in use, where the engine pads an operand with zeros
OPERAND_BITS = {"rotation_real": (16, 16), "rotation_imag": (16, 16), "t": (28, 24), "g": (24, 19),
                "delta_next": (19, 16), "newton": (20, 16)}


def use_exact_products(exact=True):
    """Switch the model between the engine's arrays and exact products."""
    global arrays
    arrays = EXACT if exact else TRUNCATED


# Integer operators

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def sat_counted(value, width, events, name):
    result = sat(value, width)
    if events is not None and result != value:
        events[name] += 1
    return result


def shr(value, shift):
    if shift > 0:
        return rnd(value, shift)
    return value << -shift


def word_address(row, column):
    return ROW_START[row] + column - row


def pack_complex(real, imag, width=16):
    mask = (1 << width) - 1
    return ((imag & mask) << width) | (real & mask)


def unpack_complex(word, width=16):
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    real = word & mask
    imag = (word >> width) & mask
    return (real - 2 * half if real >= half else real,
            imag - 2 * half if imag >= half else imag)


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Cells

def product(name, multiplicand, multiplier):
    """A product as its array forms it, before the rounding constant."""
    return truncated_value(arrays[name], [multiplicand], [multiplier])


def reciprocal(m):
    seed = SEED[(m >> 24) & 127]
    mq = m >> 16
    return truncated_value(arrays["newton"], [seed * seed], [mq], [seed]) >> 17


def boundary_cell(d, delta, x, k, events=None):
    """Return d', s, delta_next and the internal lz, r and g of one row."""
    xr, xq = x
    power = rnd(xr * xr + xq * xq, 4)
    t = (product("t", power, delta) + (1 << 22)) >> 23
    ld = d - (d >> k)
    dn = min(ld + t, D_MAX)
    if events is not None and ld + t > D_MAX:
        events["d clamp"] += 1
    de = max(dn, 1)
    lz = 32 - de.bit_length()
    m = (de << lz) & D_MAX
    r = reciprocal(m)
    g = (product("g", delta, r) + (1 << 22)) >> 23
    sr = sat_counted(shr(g * xr, 25 - lz), 18, events, "s saturation")
    sq = sat_counted(shr(-g * xq, 25 - lz), 18, events, "s saturation")
    lq = (ld << lz) >> 16
    delta_next = min((product("delta_next", g, lq) + (1 << 9)) >> 10, DELTA_ONE)
    return dn, (sr, sq), delta_next, lz, r, g


def internal_cell(r_in, x_i, x_j, s, events=None):
    """Return x'_j and R' of one factor entry."""
    rr, rq = r_in
    # x_j 2^13 - m + 4095, from the rotation arrays
    if arrays["rotation_real"].keep_from or arrays["rotation_imag"].keep_from:
        rotated_r = truncated_value(arrays["rotation_real"], [rr, rq], [x_i[0], x_i[1]], [x_j[0]])
        rotated_q = truncated_value(arrays["rotation_imag"], [rq, rr], [x_i[0], x_i[1]], [x_j[1]])
    else:
        rotated_r = (x_j[0] << 13) - (x_i[0] * rr - x_i[1] * rq) + arrays["rotation_real"].offset
        rotated_q = (x_j[1] << 13) - (x_i[0] * rq + x_i[1] * rr) + arrays["rotation_imag"].offset
    xr = sat_counted(rotated_r >> 13, 16, events, "x' saturation")
    xq = sat_counted(rotated_q >> 13, 16, events, "x' saturation")
    ur = s[0] * xr - s[1] * xq
    uq = s[0] * xq + s[1] * xr
    r_out = (sat_counted(rr + rnd(ur, 15), 16, events, "R' saturation"),
             sat_counted(rq + rnd(uq, 15), 16, events, "R' saturation"))
    return (xr, xq), r_out


# Context factor

def init_words():
    words = [0] * CONTEXT_WORDS
    for row in range(ROWS):
        words[ROW_START[row]] = D_INIT
    return words


def update_words(words, samples, k, trace=None, events=None):
    """Rotate one snapshot (nine complex samples) into a 44-word context."""
    x = [(4 * real, 4 * imag) for real, imag in samples]
    delta = DELTA_ONE
    for i in range(ROWS):
        address = ROW_START[i]
        d = words[address]
        dn, s, delta_next, lz, r, g = boundary_cell(d, delta, x[i], k, events)
        if trace is not None:
            trace.append(("boundary", (d, delta, x[i], k), (dn, s, delta_next, lz, r, g)))
        words[address] = dn
        for j in range(i + 1, SAMPLES):
            address = word_address(i, j)
            r_in = unpack_complex(words[address])
            x_j, r_out = internal_cell(r_in, x[i], x[j], s, events)
            if trace is not None:
                trace.append(("internal", (r_in, x[i], x[j], s), (x_j, r_out)))
            x[j] = x_j
            words[address] = pack_complex(*r_out)
        delta = delta_next
    return words


def solve_words(words, events=None):
    """Back-substitution, returns eight (I, Q) weights w_0 to w_7."""
    weights = [None] * ROWS
    for i in range(ROWS - 1, -1, -1):
        zr, zq = unpack_complex(words[word_address(i, 8)])
        acc_r = zr << 13
        acc_q = zq << 13
        for j in range(i + 1, ROWS):
            rr, rq = unpack_complex(words[word_address(i, j)])
            wr, wq = weights[j]
            acc_r -= rr * wr - rq * wq
            acc_q -= rr * wq + rq * wr
        weights[i] = (sat_counted(rnd(acc_r, 13), 16, events, "w saturation"),
                      sat_counted(rnd(acc_q, 13), 16, events, "w saturation"))
    return weights


# Packets

def header_beat(code, context=0, k=0, init=0):
    return (code << 56) | ((init & 1) << 16) | ((k & 7) << 8) | (context & 63)


def is_header(data):
    return data >> 56 != 0


def pack_sample(sample):
    real, imag = sample
    return ((imag & 0xFFF) << 12) | (real & 0xFFF)


def snapshot_beats(context, samples):
    """Header and five payload beats as (tlast, tdata) pairs."""
    padded = list(samples) + [(0, 0)]
    beats = [(0, header_beat(CODE_SNAPSHOT, context))]
    for p in range(5):
        data = (pack_sample(padded[2 * p + 1]) << 32) | pack_sample(padded[2 * p])
        beats.append((int(p == 4), data))
    return beats


def configure_beats(context, k, init):
    return [(1, header_beat(CODE_CONFIGURE, context, k, init))]


def solve_beats(context):
    return [(1, header_beat(CODE_SOLVE, context))]


def unpack_payload(data):
    samples = []
    for half in (data & 0xFFFFFF, (data >> 32) & 0xFFFFFF):
        samples.append((sign_extend(half, 12), sign_extend(half >> 12, 12)))
    return samples


def parse_beats(beats, starts=None):
    """Apply the drop rules, return the accepted packets and the drop count.

    Packets are ("snapshot", context, samples), ("configure", context, k,
    init), ("solve", context) and ("end_of_frame",). If starts is a list, the
    beat index of each accepted packet's header is appended to it.
    """
    packets = []
    drops = 0
    snapshot = None
    for index, (tlast, data) in enumerate(beats):
        code = data >> 56
        if code != 0:
            if snapshot is not None:
                drops += 1
                snapshot = None
            context = data & 63
            k = (data >> 8) & 7
            init = (data >> 16) & 1
            accepted = None
            if code == CODE_SNAPSHOT and context < CONTEXTS and not tlast:
                snapshot = {"context": context, "samples": [], "start": index}
            elif code == CODE_CONFIGURE and context < CONTEXTS and tlast and 4 <= k <= 7:
                accepted = ("configure", context, k, init)
            elif code == CODE_SOLVE and context < CONTEXTS and tlast:
                accepted = ("solve", context)
            elif code == CODE_END_OF_FRAME and tlast:
                accepted = ("end_of_frame",)
            else:
                drops += 1
            if accepted is not None:
                packets.append(accepted)
                if starts is not None:
                    starts.append(index)
            continue

        # Discard payload beats outside a snapshot
        if snapshot is None:
            continue
        snapshot["samples"].extend(unpack_payload(data))
        count = len(snapshot["samples"]) // 2
        if count < 5 and not tlast:
            continue
        if count == 5 and tlast:
            packets.append(("snapshot", snapshot["context"], snapshot["samples"][:SAMPLES]))
            if starts is not None:
                starts.append(snapshot["start"])
        else:
            drops += 1
        snapshot = None
    if snapshot is not None:
        drops += 1
    return packets, drops


JOB_RANK = {"init": 0, "configure": 1, "snapshot": 2, "solve": 3}


def packet_jobs(packet):
    if packet[0] == "configure":
        return ["init", "configure"] if packet[3] else ["configure"]
    return [packet[0]]


def frames_of(beats):
    """Split a beat stream into frames by the closing rules.

    Each frame holds its packets, its beat count and the position of its
    first snapshot header. Also returns the beats after the last close.
    """
    starts = []
    packets, _ = parse_beats(beats, starts)
    frames = []
    held = {}
    current = []
    begin = 0
    first_snapshot = None
    for packet, start in zip(packets, starts):
        if packet[0] == "end_of_frame":
            frames.append({"beats": start + 1 - begin, "packets": current, "first_snapshot": first_snapshot})
            begin = start + 1
            current, held, first_snapshot = [], {}, None
            continue
        jobs = packet_jobs(packet)
        slot = held.get(packet[1], [])
        if slot and JOB_RANK[jobs[0]] <= JOB_RANK[slot[-1]]:
            frames.append({"beats": start - begin, "packets": current, "first_snapshot": first_snapshot})
            begin = start
            current, held, first_snapshot = [], {}, None
            slot = []
        held[packet[1]] = slot + jobs
        current.append(packet)
        if packet[0] == "snapshot" and first_snapshot is None:
            first_snapshot = start - begin
    return frames, len(beats) - begin


class Chip:
    """Packet-level model of grinnell_qrd from reset."""

    def __init__(self, events=None):
        self.words = [init_words() for _ in range(CONTEXTS)]
        self.k = [K_RESET] * CONTEXTS
        self.updates = [0] * CONTEXTS
        self.events = events

    def apply(self, packet):
        kind = packet[0]
        if kind == "configure":
            _, context, k, init = packet
            if init:
                self.words[context] = init_words()
                self.updates[context] = 0
            self.k[context] = k
        elif kind == "snapshot":
            _, context, samples = packet
            update_words(self.words[context], samples, self.k[context], events=self.events)
            self.updates[context] += 1
        elif kind == "solve":
            return solve_words(self.words[packet[1]], self.events)
        return None


def weight_beats(context, weights):
    """Eight beats as (tlast, tuser, tdata)."""
    beats = []
    for index, (real, imag) in enumerate(weights):
        beats.append((int(index == 7), (index << 6) | context, pack_complex(real, imag)))
    return beats


def run_beats(beats, events=None):
    """Run a beat stream from reset, return weight beats and update count."""
    packets, _ = parse_beats(beats)
    chip = Chip(events)
    output = []
    updates = 0
    for packet in packets:
        weights = chip.apply(packet)
        if packet[0] == "snapshot":
            updates += 1
        if weights is not None:
            output.extend(weight_beats(packet[1], weights))
    return output, updates


# Channel data

def random_channel(generator, users):
    """Rayleigh channel, every antenna scaled to unit total gain."""
    shape = (users, ROWS)
    channel = generator.normal(size=shape) + 1j * generator.normal(size=shape)
    return channel / np.sqrt(np.sum(np.abs(channel) ** 2, axis=0))


def quantize(value):
    return (int(np.clip(np.round(value.real * 2048), -2048, 2047)),
            int(np.clip(np.round(value.imag * 2048), -2048, 2047)))


def channel_snapshot(generator, channel, amplitude, noise, reference):
    """QPSK users through the channel plus noise, reference is user 0."""
    users = channel.shape[0]
    symbols = generator.choice([-1.0, 1.0], users) + 1j * generator.choice([-1.0, 1.0], users)
    symbols /= np.sqrt(2)
    received = amplitude * (symbols @ channel)
    received += noise * (generator.normal(size=ROWS) + 1j * generator.normal(size=ROWS)) / np.sqrt(2)
    return [quantize(v) for v in received] + [quantize(reference * symbols[0])]


# Float64 reference

class FloatContext:
    """Square-root-free Givens QR-RLS in float64."""

    def __init__(self, k):
        self.lam = 1.0 - 2.0 ** -k
        self.d = np.full(ROWS, D_INIT / 2.0 ** 22)
        self.r = np.zeros((ROWS, SAMPLES), dtype=complex)

    def update(self, x):
        x = np.array(x, dtype=complex)
        delta = 1.0
        for i in range(ROWS):
            ld = self.lam * self.d[i]
            dn = ld + delta * abs(x[i]) ** 2
            s = delta * np.conj(x[i]) / dn
            x[i + 1:] = x[i + 1:] - x[i] * self.r[i, i + 1:]
            self.r[i, i + 1:] = self.r[i, i + 1:] + s * x[i + 1:]
            self.d[i] = dn
            delta = delta * ld / dn

    def weights(self):
        w = np.zeros(ROWS, dtype=complex)
        for i in range(ROWS - 1, -1, -1):
            w[i] = self.r[i, 8] - np.dot(self.r[i, i + 1:ROWS], w[i + 1:])
        return w


def least_squares_weights(snapshots, k):
    """Exponentially weighted, regularized least squares by numpy."""
    lam = 1.0 - 2.0 ** -k
    data = np.array(snapshots, dtype=complex)
    count = len(data)
    scale = np.sqrt(lam ** np.arange(count - 1, -1, -1))
    a = data[:, :ROWS] * scale[:, None]
    b = data[:, ROWS] * scale
    ridge = np.sqrt(lam ** count * D_INIT / 2.0 ** 22)
    a = np.vstack([a, ridge * np.eye(ROWS)])
    b = np.concatenate([b, np.zeros(ROWS)])
    return np.linalg.lstsq(a, b, rcond=None)[0]


def fixed_to_complex(weights):
    return np.array([complex(real, imag) for real, imag in weights]) / 2.0 ** FRACTION


def samples_to_complex(samples):
    return [complex(real, imag) / 2.0 ** 11 for real, imag in samples]


def weight_error(fixed, reference):
    """Largest error in LSBs of the weight format and relative to the norm."""
    error = np.max(np.abs(fixed_to_complex(fixed) - reference))
    return error * 2.0 ** FRACTION, error / np.linalg.norm(reference)


def accuracy(beats, warmup=64):
    """Compare every solve after the warm-up with the float64 reference.

    Returns, per k, the solve count and the largest error in LSBs and
    relative to the weight norm.
    """
    packets, _ = parse_beats(beats)
    chip = Chip()
    floats = [FloatContext(K_RESET) for _ in range(CONTEXTS)]
    worst = {}
    for packet in packets:
        kind = packet[0]
        if kind == "configure" and packet[3]:
            floats[packet[1]] = FloatContext(packet[2])
        elif kind == "configure":
            floats[packet[1]].lam = 1.0 - 2.0 ** -packet[2]
        elif kind == "snapshot":
            floats[packet[1]].update(samples_to_complex(packet[2]))
        weights = chip.apply(packet)
        if weights is None or chip.updates[packet[1]] < warmup:
            continue
        lsb, relative = weight_error(weights, floats[packet[1]].weights())
        count, worst_lsb, worst_relative = worst.get(chip.k[packet[1]], (0, 0.0, 0.0))
        worst[chip.k[packet[1]]] = (count + 1, max(worst_lsb, lsb), max(worst_relative, relative))
    return worst


def solves(beats, exact):
    """Every solve of a snapshot stream: context, k, updates since init, weights."""
    use_exact_products(exact)
    try:
        packets, _ = parse_beats(beats)
        chip = Chip()
        found = []
        for packet in packets:
            weights = chip.apply(packet)
            if weights is not None:
                found.append((packet[1], chip.k[packet[1]], chip.updates[packet[1]], weights))
        return found
    finally:
        use_exact_products(False)


def truncation(beats):
    """Compare the engine's arrays with exact products on every solve.

    Returns, per k, the solve count, the largest weight difference in LSBs
    and the mean difference of the I and Q parts over all weights.
    """
    exact = solves(beats, True)
    truncated = solves(beats, False)
    figures = {}
    for (context, k, updates, weights), (_, _, _, reference) in zip(truncated, exact):
        count, largest, total_r, total_q, parts = figures.get(k, (0, 0, 0, 0, 0))
        for (wr, wq), (er, eq) in zip(weights, reference):
            largest = max(largest, abs(wr - er), abs(wq - eq))
            total_r += wr - er
            total_q += wq - eq
            parts += 1
        figures[k] = (count + 1, largest, total_r, total_q, parts)
    return {k: (count, largest, total_r / parts, total_q / parts)
            for k, (count, largest, total_r, total_q, parts) in figures.items()}


def muted(k, updates, antenna=3, seed=5):
    """Run one context with one antenna at zero.

    Returns the smallest d of the muted row, the smallest delta that the row
    below it receives, and how many of the last 100 updates changed an R
    word of the rows below the muted one.
    """
    generator = np.random.default_rng(seed)
    channel = random_channel(generator, 2)
    words = init_words()
    smallest_d = D_MAX
    smallest_delta = DELTA_ONE
    adapting = 0
    below = [word_address(row, column) for row in range(antenna + 1, ROWS) for column in range(row + 1, SAMPLES)]
    for update in range(updates):
        samples = channel_snapshot(generator, channel, 0.25, 0.02, 0.5)
        samples[antenna] = (0, 0)
        trace = []
        before = [words[address] for address in below]
        update_words(words, samples, k, trace)
        rows = [entry for entry in trace if entry[0] == "boundary"]
        smallest_d = min(smallest_d, min(entry[2][0] for entry in rows))
        smallest_delta = min(smallest_delta, rows[antenna][2][2])
        if update >= updates - 100 and before != [words[address] for address in below]:
            adapting += 1
    return smallest_d, smallest_delta, adapting


# Hex files

def read_snap_hex(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != 17:
                raise ValueError(f"{path}:{number}: expected 17 hex digits, got {text!r}")
            value = int(text, 16)
            beats.append(((value >> 64) & 1, value & ((1 << 64) - 1)))
    return beats


def format_snap_line(tlast, data):
    return f"{(tlast << 64) | data:017x}"


def format_weight_line(tlast, tuser, data):
    return f"{(tlast << 41) | (tuser << 32) | data:011x}"


# Self-test

def require(condition, text):
    if not condition:
        raise SystemExit(f"self-test: FAIL, {text}")


def self_test():
    print("self-test: seed table")
    require(SEED[0] == 1020 and SEED[127] == 513, "seed table range")

    print("self-test: reciprocal over every m >> 16")
    worst = 0.0
    for mq in range(1 << 15, 1 << 16):
        m = mq << 16
        exact = 2.0 ** 49 / m
        worst = max(worst, abs(reciprocal(m) - exact) / exact)
    print(f"  largest relative error {worst:.3e} (2^{np.log2(worst):.2f})")
    require(worst < 2.0 ** -15, "reciprocal error above 2^-15")

    print("self-test: truncated Newton step against the exact one, every m >> 16")
    truncated = [reciprocal(mq << 16) for mq in range(1 << 15, 1 << 16)]
    use_exact_products(True)
    exact = [reciprocal(mq << 16) for mq in range(1 << 15, 1 << 16)]
    use_exact_products(False)
    differing = sum(a != b for a, b in zip(truncated, exact))
    largest = max(abs(a - b) for a, b in zip(truncated, exact))
    print(f"  {differing} of {len(exact)} differ, by at most {largest} LSB")
    require(largest <= 1, "truncated Newton step more than one LSB from the exact one")

    print("self-test: corrections are the means of the dropped bits")
    for name, array in TRUNCATED.items():
        require(array == with_columns(name, array.keep_from), f"{name} correction is not the mean")

    print("self-test: truncated products within their bounds")
    generator = np.random.default_rng(11)
    for name, array in TRUNCATED.items():
        if not array.keep_from:
            continue
        bound = error_bound(array)
        for _ in range(2000):
            a = int(generator.integers(0, 1 << (array.multiplicand_bits - 1)))
            b = int(generator.integers(0, 1 << (array.multiplier_bits - 1)))
            extras = [int(generator.integers(0, 1 << array.extra_bits)) for _ in range(array.extra_rows)]
            error = truncated_value(array, [a], [b], extras) - truncated_value(EXACT[name], [a], [b], extras)
            require(abs(error) <= bound, f"{name} error {error} beyond its bound {bound}")
        print(f"  {name}: bound {bound / (1 << array.keep_from):g} x 2^{array.keep_from}")

    print("self-test: float64 reference against numpy least squares")
    generator = np.random.default_rng(7)
    for k in (4, 7):
        context = FloatContext(k)
        snapshots = []
        for _ in range(200):
            x = (generator.normal(size=SAMPLES) + 1j * generator.normal(size=SAMPLES)) * 0.2
            snapshots.append(x)
            context.update(x)
        expected = least_squares_weights(snapshots, k)
        difference = np.max(np.abs(context.weights() - expected))
        print(f"  k={k}: largest difference {difference:.2e}")
        require(difference < 1e-9, "float64 reference disagrees with least squares")

    print("self-test: fixed point against float64 on one context")
    context = FloatContext(5)
    words = init_words()
    channel = random_channel(generator, 3)
    for _ in range(300):
        samples = channel_snapshot(generator, channel, 0.25, 0.03, 0.25)
        update_words(words, samples, 5)
        context.update(samples_to_complex(samples))
    lsb, relative = weight_error(solve_words(words), context.weights())
    print(f"  largest weight error {lsb:.2f} LSB, {relative:.2e} of the norm")
    require(lsb < 64, "fixed point far from float64")

    print("self-test: drop rules")
    good = snapshot_beats(3, [(1, 2)] * SAMPLES)
    short = good[:4]
    short[-1] = (1, short[-1][1])
    beats = good + short + configure_beats(3, 3, 0) + [(0, header_beat(CODE_SOLVE, 3))] + good
    packets, drops = parse_beats(beats)
    require([p[0] for p in packets] == ["snapshot", "snapshot"] and drops == 3, "drop rules")
    print("self-test: pass")


def main(argv=None):
    parser = argparse.ArgumentParser(description="grinnell-qrd bit-exact reference model.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="check the arithmetic and the float64 reference")
    run = commands.add_parser("run", help="run a snapshot hex file from reset and print the weight beats")
    run.add_argument("snap", help="NAME.snap.hex file")
    measure = commands.add_parser("accuracy", help="weight error against float64 over a snapshot hex file")
    measure.add_argument("snap", help="NAME.snap.hex file")
    measure.add_argument("--warmup", type=int, default=64, help="updates before a solve is compared (default 64)")
    measure.add_argument("--exact", action="store_true", help="use exact products in place of the engine's arrays")
    compare = commands.add_parser("truncation", help="weights of the engine's arrays against exact products")
    compare.add_argument("snap", help="NAME.snap.hex file")
    compare.add_argument("--columns", nargs="*", default=[], metavar="ARRAY=C",
                         help="drop the columns below C in that array instead (0 for exact), "
                              "with the mean of the dropped bits as its correction")
    compare.add_argument("--offset", nargs="*", default=[], metavar="ARRAY=V",
                         help="give that array the rounding constant V instead, to see what a change of tie rule does")
    silent = commands.add_parser("muted", help="one context with one antenna at zero")
    silent.add_argument("--updates", type=int, default=4000, help="updates per k (default 4000)")
    args = parser.parse_args(argv)

    if args.command == "selftest":
        self_test()
    elif args.command == "run":
        output, updates = run_beats(read_snap_hex(args.snap))
        for beat in output:
            print(format_weight_line(*beat))
        print(f"{updates} updates, {len(output)} weight beats", file=sys.stderr)
    elif args.command == "muted":
        print("k  updates  smallest d  smallest delta below  updates adapting (of last 100)")
        failed = False
        for k in (4, 7):
            smallest_d, smallest_delta, adapting = muted(k, args.updates)
            print(f"{k}  {args.updates:7d}  {smallest_d:10d}  {smallest_delta:20d}  {adapting:5d}")
            failed |= smallest_d < 1 or smallest_delta < 1 or adapting == 0
        if failed:
            print("muted: FAIL", file=sys.stderr)
            return 1
        print("muted: PASS")
    elif args.command == "truncation":
        for setting in args.columns:
            name, column = setting.split("=")
            TRUNCATED[name] = with_columns(name, int(column))
        for setting in args.offset:
            name, value = setting.split("=")
            TRUNCATED[name] = replace(TRUNCATED[name], offset=int(value, 0))
        figures = truncation(read_snap_hex(args.snap))
        worst = accuracy(read_snap_hex(args.snap))
        print("arrays: " + ", ".join(f"{name} c = {array.keep_from}" for name, array in TRUNCATED.items()
                                     if array.keep_from))
        print("k  solves  largest difference (LSB)  mean difference I, Q (LSB)")
        for k, (count, largest, mean_r, mean_q) in sorted(figures.items()):
            print(f"{k}  {count:6d}  {largest:24d}  {mean_r:+10.4f} {mean_q:+10.4f}"
                  f"   against float64 {worst[k][1]:.1f} LSB, {100 * worst[k][2]:.3f}% of the norm")
    elif args.command == "accuracy":
        use_exact_products(args.exact)
        worst = accuracy(read_snap_hex(args.snap), args.warmup)
        if not worst:
            print("accuracy: no solve after the warm-up", file=sys.stderr)
            return 1
        print("k  solves  largest error (LSB)  largest error / norm")
        for k, (count, lsb, relative) in sorted(worst.items()):
            print(f"{k}  {count:6d}  {lsb:19.1f}  {relative:20.2e}")
        lsb = max(value[1] for value in worst.values())
        relative = max(value[2] for value in worst.values())
        print(f"all {sum(value[0] for value in worst.values()):5d}  {lsb:19.1f}  {relative:20.2e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
