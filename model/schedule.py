#!/usr/bin/env python3
# grinnell-qrd engine and bank schedule

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import qrd_model as qm

BANKS = 4
ENGINES = 4
WORDS = qm.CONTEXT_WORDS
LAST_WORD = WORDS - 1

# Timeline of the specification
READ_LATENCY = 6
WRITE_OFFSET = 20
BOUNDARY_LATENCY = 12
X_LATENCY = 8
R_STAGE = 6
DISPATCH_BEATS = 7
DONE_REACTION = 4

# Assumed pipeline delays, not fixed by the specification
DISPATCH_DELAY = 2
TAKEN_DELAY = 2
MOVE_DELAY = 2
SOLVE_START_DELAY = 2
WEIGHT_LATENCY = 3
SOLVE_GAP = 3


def word(row, column):
    return qm.word_address(row, column)


def readout_order():
    order = [word(i, 8) for i in range(qm.ROWS)]
    for column in range(qm.ROWS - 1, 0, -1):
        order.extend(word(row, column) for row in range(column - 1, -1, -1))
    return order


def readout_pattern(weight_latency):
    """Read cycle of each solve word, relative to the first read."""
    ready = {}
    pattern = []
    cycle = 0
    for address in readout_order():
        row = next(i for i in range(qm.ROWS) if qm.ROW_START[i] <= address < qm.ROW_START[i] + 9 - i)
        column = address - qm.ROW_START[row] + row
        if column < 8:
            cycle = max(cycle, ready[column] - READ_LATENCY)
        pattern.append((cycle, address))
        arrival = cycle + READ_LATENCY
        if column == 8 and row == qm.ROWS - 1:
            ready[7] = arrival + weight_latency
        if column == row + 1:
            ready[row] = arrival + weight_latency
        cycle += 1
    return pattern


class Job:
    def __init__(self, context, kind, k, sequence):
        self.context = context
        self.kind = kind
        self.k = k
        self.sequence = sequence
        self.bank = context % BANKS
        self.reads = []
        self.writes = []
        self.frame_start = 0
        self.eligible = None
        self.available = None
        self.earliest = None
        self.previous = None


def build_frames(beats):
    frames, tail = qm.frames_of(beats)
    if tail:
        raise ValueError(f"stream ends with {tail} beats outside a closed frame")
    return frames


class Timeline:
    """Cycle-level model of dispatch, engine slots, banks and readout."""

    def __init__(self, frames, contexts_in_flight, write_offset=WRITE_OFFSET,
                 boundary_latency=BOUNDARY_LATENCY, x_latency=X_LATENCY):
        self.frames = frames
        self.slots_per_engine = contexts_in_flight
        self.write_offset = write_offset
        self.boundary_latency = boundary_latency
        self.x_latency = x_latency
        self.pattern = readout_pattern(WEIGHT_LATENCY)
        self.violations = collections.Counter()
        self.examples = {}
        self.checked = collections.Counter()
        self.accesses = collections.defaultdict(list)
        self.read_port = {}
        self.write_port = {}

    def fail(self, rule, text):
        self.violations[rule] += 1
        self.examples.setdefault(rule, text)

    def frame_jobs(self, frame):
        jobs = []
        for packet in frame["packets"]:
            context = packet[1]
            if packet[0] == "configure":
                if packet[3]:
                    jobs.append(Job(context, "init", packet[2], self.sequence[context]))
                    self.sequence[context] += 1
                self.k_table[context] = packet[2]
                jobs.append(Job(context, "configure", packet[2], self.sequence[context]))
            elif packet[0] == "snapshot":
                jobs.append(Job(context, "update", self.k_table[context], self.sequence[context]))
            else:
                jobs.append(Job(context, "solve", self.k_table[context], self.sequence[context]))
            self.sequence[context] += 1
        return jobs

    def run(self, limit=2_000_000):
        contexts = range(qm.CONTEXTS)
        self.sequence = collections.Counter()
        self.k_table = {c: qm.K_RESET for c in contexts}
        queue = {c: collections.deque([Job(c, "init", qm.K_RESET, -1)]) for c in contexts}
        release = {c: 0 for c in contexts}
        ready = {c: False for c in contexts}
        credit = {(e, b): True for e in range(ENGINES) for b in range(BANKS)}
        shadow = {(e, b): None for e in range(ENGINES) for b in range(BANKS)}
        slots = {e: [None] * self.slots_per_engine for e in range(ENGINES)}
        credit_returns = collections.defaultdict(list)
        done_events = collections.defaultdict(list)
        applied = collections.defaultdict(list)
        engine_pointer = [ENGINES - 1] * BANKS
        dispatch_pointer = qm.CONTEXTS - 1
        solve_pointer = qm.CONTEXTS - 1
        bus_free = 0
        readout_free = 0
        readout_reads = {}
        solve_waits = []
        weight_end = 0
        first_snapshot = None
        finished = []
        frame_index = 0
        beat_in_frame = 0
        filled = None
        open_jobs = 0
        outstanding = qm.CONTEXTS

        t = 0
        while True:
            if t >= limit:
                raise RuntimeError(f"schedule did not finish within {limit} cycles")

            # Ingest one beat per cycle while ready
            if filled is None and frame_index < len(self.frames):
                frame = self.frames[frame_index]
                if first_snapshot is None and beat_in_frame == frame["first_snapshot"]:
                    first_snapshot = t
                if beat_in_frame < frame["beats"]:
                    beat_in_frame += 1
                if beat_in_frame >= frame["beats"]:
                    filled = self.frame_jobs(frame)
                    frame_index += 1
                    beat_in_frame = 0

            # Swap once the draining buffer is read out
            if filled is not None and open_jobs == 0:
                for job in filled:
                    job.frame_start = t + 1
                    queue[job.context].append(job)
                open_jobs = len(filled)
                outstanding += sum(1 for job in filled if job.kind != "configure")
                filled = None

            # Completions and returned credits
            for job in done_events.pop(t, []):
                release[job.context] = t + DONE_REACTION
                ready[job.context] = True
                outstanding -= 1
            for key in credit_returns.pop(t, []):
                credit[key] = True

            # Configures apply at once
            for c in contexts:
                while queue[c] and queue[c][0].kind == "configure" and queue[c][0].frame_start <= t:
                    job = queue[c].popleft()
                    applied[c].append(job.sequence)
                    open_jobs -= 1

            # Note when each waiting solve could start
            for c in contexts:
                if queue[c] and queue[c][0].kind == "solve":
                    job = queue[c][0]
                    if job.eligible is None and job.frame_start <= t and release[c] <= t and ready[c]:
                        job.eligible = t

            # Start a solve on the readout
            if readout_free <= t:
                for step in range(1, qm.CONTEXTS + 1):
                    c = (solve_pointer + step) % qm.CONTEXTS
                    if not queue[c] or queue[c][0].kind != "solve" or queue[c][0].eligible is None:
                        continue
                    job = queue[c].popleft()
                    open_jobs -= 1
                    solve_pointer = c
                    applied[c].append(job.sequence)
                    solve_waits.append(t - job.eligible)
                    first = t + SOLVE_START_DELAY
                    for offset, address in self.pattern:
                        readout_reads[first + offset] = (job, address)
                    last = first + self.pattern[-1][0]
                    release[c] = last + 1
                    readout_free = last + 1 + SOLVE_GAP
                    weight_end = max(weight_end, last + READ_LATENCY + WEIGHT_LATENCY + qm.ROWS)
                    outstanding -= 1
                    break

            # Dispatch one update or init over the bus
            if bus_free <= t:
                for step in range(1, qm.CONTEXTS + 1):
                    c = (dispatch_pointer + step) % qm.CONTEXTS
                    if not queue[c] or queue[c][0].kind not in ("init", "update"):
                        continue
                    job = queue[c][0]
                    if job.frame_start > t or release[c] > t or (job.kind == "update" and not ready[c]):
                        continue
                    engines = [(engine_pointer[job.bank] + n) % ENGINES for n in range(1, ENGINES + 1)]
                    engines = [e for e in engines if credit[(e, job.bank)]]
                    if not engines:
                        continue
                    e = engines[0]
                    engine_pointer[job.bank] = e
                    queue[c].popleft()
                    if job.sequence >= 0:
                        open_jobs -= 1
                    dispatch_pointer = c
                    applied[c].append(job.sequence)
                    credit[(e, job.bank)] = False
                    job.engine = e
                    job.available = t + DISPATCH_BEATS - 1 + DISPATCH_DELAY
                    shadow[(e, job.bank)] = job
                    release[c] = float("inf")
                    ready[c] = False
                    bus_free = t + DISPATCH_BEATS
                    break

            # Readout read, which steals the slot of its bank
            stolen = None
            if t in readout_reads:
                job, address = readout_reads.pop(t)
                stolen = job.bank
                self.port_use(self.read_port, job.bank, t, f"readout context {job.context}")
                self.accesses[(job.context, address)].append((job.sequence, 0, t))

            # Engine slots issue in their bank's cycle
            for e in range(ENGINES):
                bank = (t + e) % BANKS
                engine_slots = slots[e]
                if bank != stolen:
                    for job in engine_slots:
                        if job is None or job.bank != bank or len(job.reads) == WORDS or job.earliest > t:
                            continue
                        self.issue(job, e, t)
                        if len(job.reads) == WORDS:
                            done_events[job.reads[-1] + self.write_offset].append(job)
                            finished.append(job)
                        break

                # Move a shadow job into a free slot
                for b in range(BANKS):
                    job = shadow[(e, b)]
                    if job is None or job.available > t:
                        continue
                    if any(s is not None and s.bank == b and len(s.reads) < WORDS for s in engine_slots):
                        continue
                    free = [n for n, s in enumerate(engine_slots) if s is None or len(s.reads) == WORDS]
                    if not free:
                        continue
                    job.previous = engine_slots[free[0]]
                    job.earliest = t + MOVE_DELAY
                    engine_slots[free[0]] = job
                    shadow[(e, b)] = None
                    credit_returns[t + TAKEN_DELAY].append((e, b))

            if outstanding == 0 and frame_index == len(self.frames) and filled is None and open_jobs == 0:
                break
            t += 1

        end = max(t, weight_end)
        for job in finished:
            self.check_job(job)
        for c in contexts:
            self.check_order(c, applied[c])
        self.check_words()
        return {
            "cycles": end,
            "window": end - (first_snapshot if first_snapshot is not None else 0),
            "updates": sum(1 for job in finished if job.kind == "update"),
            "solves": len(solve_waits),
            "solve_wait": max(solve_waits, default=0),
        }

    def issue(self, job, engine, t):
        address = len(job.reads)
        job.reads.append(t)
        if job.kind == "update":
            self.port_use(self.read_port, job.bank, t, f"engine {engine} context {job.context}")
            self.accesses[(job.context, address)].append((job.sequence, 0, t))
        write = t + self.write_offset
        job.writes.append(write)
        self.checked["write slot"] += 1
        if (write + engine) % BANKS != job.bank:
            self.fail("write slot", f"engine {engine} writes bank {job.bank} in cycle {write}, not its slot")
        self.port_use(self.write_port, job.bank, write, f"engine {engine} context {job.context}")
        self.accesses[(job.context, address)].append((job.sequence, 1, write))

    def port_use(self, ports, bank, cycle, who):
        key = (bank, cycle)
        self.checked["bank port"] += 1
        if key in ports:
            self.fail("bank port", f"bank {bank} cycle {cycle}: {ports[key]} and {who}")
        ports[key] = who

    def check_words(self):
        """Every access of a word follows the previous job's in time."""
        for (context, address), accesses in self.accesses.items():
            ordered = sorted(accesses)
            self.checked["word order"] += len(ordered)
            for before, after in zip(ordered, ordered[1:]):
                if after[2] <= before[2] and after[0] != before[0]:
                    self.fail("word order", f"context {context} word {address}: job {after[0]} in cycle {after[2]}, "
                                            f"job {before[0]} in cycle {before[2]}")

    def check_job(self, job):
        reads = job.reads
        arrive = [cycle + READ_LATENCY for cycle in reads]
        write = job.writes
        for address in range(WORDS):
            self.checked["write offset"] += 1
            if write[address] - reads[address] != WRITE_OFFSET:
                self.fail("write offset", f"context {job.context} word {address} written "
                                          f"{write[address] - reads[address]} cycles after its read")
        if job.kind != "update":
            return

        for i in range(qm.ROWS):
            d_arrival = arrive[qm.ROW_START[i]]
            ready = d_arrival + self.boundary_latency

            # delta_i ready when d_i arrives
            if i > 0:
                self.checked["delta ready"] += 1
                previous_ready = arrive[qm.ROW_START[i - 1]] + self.boundary_latency
                if previous_ready > d_arrival:
                    self.fail("delta ready", f"context {job.context} delta_{i} ready {previous_ready - d_arrival} "
                                             f"cycles after d_{i} arrives")

            # s_i ready before each R' stage
            for j in range(i + 1, qm.SAMPLES):
                self.checked["s ready"] += 1
                needed = write[word(i, j)] - R_STAGE
                if ready > needed:
                    self.fail("s ready", f"context {job.context} s_{i} ready {ready - needed} cycles late for R_{i}{j}")

            # x'_j of row i ready before row i + 1 takes it
            if i == qm.ROWS - 1:
                continue
            for j in range(i + 1, qm.SAMPLES):
                self.checked["x ready"] += 1
                x_ready = arrive[word(i, j)] + self.x_latency
                use = arrive[qm.ROW_START[i + 1]] if j == i + 1 else arrive[word(i + 1, j)]
                if x_ready > use:
                    self.fail("x ready", f"context {job.context} x'_{j} of row {i} ready {x_ready - use} cycles late")

        # Slot handover from the previous job of the slot
        previous = job.previous
        if previous is None or previous.kind != "update":
            return
        self.checked["slot handover"] += 1
        old_last = previous.reads[LAST_WORD]
        if arrive[0] <= old_last + READ_LATENCY:
            self.fail("slot handover", f"context {job.context} loads x before the last data of context {previous.context}")
        if arrive[0] + self.boundary_latency < old_last + self.write_offset:
            self.fail("slot handover", f"context {job.context} writes s_0 before the last R' of context {previous.context}")
        last_x = max(previous.reads[word(i, j)] for i in range(qm.ROWS - 1) for j in range(i + 1, qm.SAMPLES))
        if last_x + READ_LATENCY + self.x_latency > arrive[0]:
            self.fail("slot handover", f"context {job.context} loads x before an x' of context {previous.context}")

    def check_order(self, context, applied):
        self.checked["job order"] += len(applied)
        if applied != sorted(applied) or len(set(applied)) != len(applied):
            self.fail("job order", f"context {context} applied out of order: {applied[:8]}")


def package_contexts_in_flight():
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "qrd_pkg.sv")
    with open(path) as handle:
        match = re.search(r"CONTEXTS_IN_FLIGHT\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise SystemExit(f"{path}: no CONTEXTS_IN_FLIGHT")
    return int(match.group(1))


def scenario_frames(name):
    if name == "workload_no_solves":
        return build_frames(gen_vectors.workload(solve_every=1 << 30).beats)
    return build_frames(gen_vectors.SCENARIOS[name]().beats)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle-level schedule of the grinnell-qrd engines, banks and readout.")
    parser.add_argument("--contexts-in-flight", type=int, nargs="+", default=[3, 4, 5, 6], metavar="N",
                        help="engine slot counts to run (default 3 4 5 6)")
    parser.add_argument("--scenario", nargs="+", default=["workload", "workload_no_solves", "solve_storm"],
                        help="scenarios of model/gen_vectors.py, or workload_no_solves")
    parser.add_argument("--write-offset", type=int, default=WRITE_OFFSET, help="read-to-write offset (default 20)")
    parser.add_argument("--boundary-latency", type=int, default=BOUNDARY_LATENCY,
                        help="cycles from d_i to s_i and delta_i+1 (default 12)")
    parser.add_argument("--x-latency", type=int, default=X_LATENCY,
                        help="cycles from R_ij to x'_j in the x vector (default 8)")
    args = parser.parse_args(argv)

    package = package_contexts_in_flight()
    frames = {}
    rows = []
    failed = False
    for name in args.scenario:
        print(f"building {name}")
        frames[name] = scenario_frames(name)
    for count in args.contexts_in_flight:
        for name in args.scenario:
            print(f"running {name} with {count} contexts in flight")
            timeline = Timeline(frames[name], count, args.write_offset, args.boundary_latency, args.x_latency)
            result = timeline.run()
            checks = sum(timeline.checked.values())
            violations = sum(timeline.violations.values())
            rate = result["window"] * ENGINES / result["updates"]
            marker = " (qrd_pkg)" if count == package else ""
            rows.append((f"{count}{marker}", name, result["updates"], result["solves"], result["window"],
                         f"{rate:.2f}", result["solve_wait"], checks, violations))
            for rule, text in sorted(timeline.examples.items()):
                print(f"  VIOLATION {rule} ({timeline.violations[rule]}x): {text}")
            failed |= violations > 0

    header = ("Slots", "Scenario", "Updates", "Solves", "Cycles", "N", "Solve wait", "Checks", "Violations")
    widths = [max(len(str(row[n])) for row in rows + [header]) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)
    if failed:
        print("schedule: FAIL, timeline rules broken")
        return 1
    print("schedule: pass, no timeline rule broken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
