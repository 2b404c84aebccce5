#!/usr/bin/env python3
# grinnell-qrd reference model

import argparse
import sys

import numpy as np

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

def reciprocal(m):
    seed = SEED[(m >> 24) & 127]
    mq = m >> 16
    error = (1 << 26) - mq * seed
    return rnd(seed * error, 17)


def boundary_cell(d, delta, x, k, events=None):
    """Return d', s, delta_next and the internal lz, r and g of one row."""
    xr, xq = x
    power = rnd(xr * xr + xq * xq, 4)
    t = rnd(delta * power, 23)
    ld = d - (d >> k)
    dn = min(ld + t, D_MAX)
    if events is not None and ld + t > D_MAX:
        events["d clamp"] += 1
    de = max(dn, 1)
    lz = 32 - de.bit_length()
    m = (de << lz) & D_MAX
    r = reciprocal(m)
    g = rnd(delta * r, 23)
    sr = sat_counted(shr(g * xr, 25 - lz), 18, events, "s saturation")
    sq = sat_counted(shr(-g * xq, 25 - lz), 18, events, "s saturation")
    lq = (ld << lz) >> 16
    delta_next = min(rnd(g * lq, 10), DELTA_ONE)
    return dn, (sr, sq), delta_next, lz, r, g


def internal_cell(r_in, x_i, x_j, s, events=None):
    """Return x'_j and R' of one factor entry."""
    rr, rq = r_in
    mr = x_i[0] * rr - x_i[1] * rq
    mq = x_i[0] * rq + x_i[1] * rr
    xr = sat_counted(x_j[0] - rnd(mr, 13), 16, events, "x' saturation")
    xq = sat_counted(x_j[1] - rnd(mq, 13), 16, events, "x' saturation")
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
    args = parser.parse_args(argv)

    if args.command == "selftest":
        self_test()
    elif args.command == "run":
        output, updates = run_beats(read_snap_hex(args.snap))
        for beat in output:
            print(format_weight_line(*beat))
        print(f"{updates} updates, {len(output)} weight beats", file=sys.stderr)
    elif args.command == "accuracy":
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
