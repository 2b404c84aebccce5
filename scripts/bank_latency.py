#!/usr/bin/env python3
# Bank read latency of grinnell_qrd

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "grinnell_qrd.json"
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
GATE_MODEL = ROOT / "tests" / "unit" / "sky130_fd_sc_hd__sdlclkp_1.sv"
HARNESS = ROOT / "tb" / "latency_tb.sv"

ENGINES = 4
BANKS = 4

REQUEST = re.compile(r"request (\d+) (engine[0-3]|readout) ([0-3]) (north|south|readout) (\d+) ([0-9a-f]{8})$")
STOLEN = re.compile(r"stolen (\d+) engine([0-3]) ([0-3])$")
RESPONSE = re.compile(r"response (\d+) (engine[0-3]|readout) (north|south|readout) ([0-9a-fx]{8})$")


def fail(message):
    print(f"bank_latency: FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"bank_latency: {message}", flush=True)


def port_of(bank):
    return "north" if bank < 2 else "south"


def read_case(name):
    base = ROOT / "tests" / "cases" / name
    snap = base.with_suffix(".snap.hex")
    lengths = base.with_suffix(".len.hex")
    for path in (snap, lengths):
        if not path.is_file():
            fail(f"{path.relative_to(ROOT)} is missing")
    fields = lengths.read_text().split()
    if len(fields) != 3 or not all(re.fullmatch(r"[0-9a-fA-F]{1,8}", field) for field in fields):
        fail(f"{lengths.relative_to(ROOT)} does not hold three hex lengths")
    beats, weights = int(fields[0], 16), int(fields[1], 16)
    return snap, beats, weights


def build(build_dir, jobs, time_limit):
    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator is not installed")
    for path in (DESIGN, SRAM_MODEL, GATE_MODEL, HARNESS):
        if not path.is_file():
            fail(f"{path.relative_to(ROOT)} is missing")
    try:
        files = json.loads(DESIGN.read_text())["files"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read the file list of {DESIGN.relative_to(ROOT)}: {error}")
    for name in files:
        if not (ROOT / name).is_file():
            fail(f"{name}, listed in {DESIGN.relative_to(ROOT)}, is missing")

    # Build the harness around the whole top level
    command = [verilator, "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
               "--top-module", "latency_tb", "--Mdir", str(build_dir / "obj"), "-o", "latency_tb"]
    command += [str(ROOT / name) for name in files]
    command += [str(SRAM_MODEL), str(GATE_MODEL), str(HARNESS)]
    progress(f"build latency_tb with {verilator}, log in {(build_dir / 'build.log').relative_to(ROOT)}")
    start = time.time()
    with open(build_dir / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=time_limit)
        except subprocess.TimeoutExpired:
            fail(f"the build took more than {time_limit} s")
    if result.returncode != 0:
        print("".join((build_dir / "build.log").read_text().splitlines(keepends=True)[-30:]))
        fail(f"verilator exited with status {result.returncode}")
    progress(f"built in {time.time() - start:.0f} s")
    return build_dir / "obj" / "latency_tb"


def simulate(binary, snap, beats, weights, log_path, time_limit):
    command = [str(binary), f"+snap={snap}", f"+beats={beats}", f"+weights={weights}", f"+log={log_path}"]
    progress(f"run {snap.relative_to(ROOT)}: {beats} beats, {weights} weight beats")
    done = False
    start = time.time()
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        for line in process.stdout:
            line = line.rstrip()
            print(f"  {line}", flush=True)
            done = done or line == "LATENCY HARNESS DONE"
            if time.time() - start > time_limit:
                process.kill()
                fail(f"the simulation took more than {time_limit} s")
        status = process.wait(timeout=max(1, time_limit - (time.time() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"the simulation took more than {time_limit} s")
    if status != 0 or not done:
        fail(f"the harness exited with status {status} before it finished")


def parse_log(log_path):
    requests = []
    stolen = defaultdict(list)
    seen = defaultdict(list)
    with open(log_path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            match = REQUEST.match(line)
            if match:
                cycle, requester, bank, port, address, tag = match.groups()
                requests.append((int(cycle), requester, int(bank), port, int(address), tag))
                continue
            match = STOLEN.match(line)
            if match:
                cycle, engine, bank = (int(group) for group in match.groups())
                stolen[bank].append((cycle, engine))
                continue
            match = RESPONSE.match(line)
            if match:
                cycle, requester, port, value = match.groups()
                seen[value].append((int(cycle), requester, port))
                continue
            fail(f"{log_path.name} line {number} is not understood: '{line}'")
    if not requests:
        fail(f"{log_path.name} holds no read request")
    return requests, stolen, seen


def measure(requests, stolen, seen):
    latencies = defaultdict(list)
    readout_leads = defaultdict(list)
    readout_totals = defaultdict(list)
    errors = []
    next_steal = defaultdict(int)

    for cycle, requester, bank, port, address, tag in requests:
        pair = (requester, bank, port)

        # Find the tag in the requester's own response register. The crossbar also loads
        # it into the register of the engine whose slot a readout read took, which is not read.
        arrivals = [arrival[0] for arrival in seen.get(tag, []) if arrival[0] > cycle and arrival[1:] == (requester, port)]
        if not arrivals:
            errors.append(f"{requester} read of bank {bank} word {address} in cycle {cycle} never reached its "
                          f"response register")
            continue
        arrival_cycle = arrivals[0]

        if requester != "readout":
            latencies[pair].append(arrival_cycle - cycle)
            continue

        # A readout read takes the slot whose slot_valid falls on the pins two cycles ahead of it
        queue = stolen.get(bank, [])
        index = next_steal[bank]
        while index < len(queue) and queue[index][0] + 2 < cycle:
            errors.append(f"engine{queue[index][1]} lost its slot of bank {bank} in cycle {queue[index][0] + 2} "
                          f"with no readout read")
            index += 1
        if index == len(queue):
            errors.append(f"readout read of bank {bank} word {address} in cycle {cycle} took no engine slot")
            continue
        slot_cycle = queue[index][0] + 2
        next_steal[bank] = index + 1
        latencies[pair].append(arrival_cycle - slot_cycle)
        readout_leads[bank].append(slot_cycle - cycle)
        readout_totals[bank].append(arrival_cycle - cycle)

    for bank, queue in stolen.items():
        for cycle, engine in queue[next_steal[bank]:]:
            errors.append(f"engine{engine} lost its slot of bank {bank} in cycle {cycle + 2} with no readout read")
    return latencies, readout_leads, readout_totals, errors


def spread(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description="Measure the bank read latency of every requester in the RTL.")
    parser.add_argument("--latency", type=int, default=6, help="expected cycles from request to response register")
    parser.add_argument("--steal-lead", type=int, default=3, help="expected cycles from a readout read to its slot")
    parser.add_argument("--case", default="solve_storm", help="traffic from tests/cases")
    parser.add_argument("--build", default="build/verify/latency", help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs, at most 4")
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds for each of build and run")
    parser.add_argument("--reuse", action="store_true", help="reuse the harness built before")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        fail("--jobs must be 1 to 4")

    build_dir = ROOT / args.build
    build_dir.mkdir(parents=True, exist_ok=True)
    snap, beats, weights = read_case(args.case)

    # Build and run
    binary = build_dir / "obj" / "latency_tb"
    if not (args.reuse and binary.is_file()):
        binary = build(build_dir, args.jobs, args.time_limit)
    log_path = build_dir / f"{args.case}.events"
    simulate(binary, snap, beats, weights, log_path, args.time_limit)

    # Match every read to its data
    requests, stolen, seen = parse_log(log_path)
    progress(f"{len(requests)} reads and {sum(len(queue) for queue in stolen.values())} stolen slots in "
             f"{log_path.relative_to(ROOT)}")
    latencies, readout_leads, readout_totals, errors = measure(requests, stolen, seen)

    # One line per pair
    pairs = [(f"engine{engine}", bank, port_of(bank)) for engine in range(ENGINES) for bank in range(BANKS)]
    pairs += [("readout", bank, "readout") for bank in range(BANKS)]
    print(f"{'requester':<10} {'bank':>4}  {'port':<8} {'reads':>6}  latency")
    for pair in pairs:
        requester, bank, port = pair
        values = latencies.get(pair, [])
        if not values:
            print(f"{requester:<10} {bank:>4}  {port:<8} {0:>6}  never seen")
            errors.append(f"{requester} never read bank {bank}")
            continue
        line = f"{requester:<10} {bank:>4}  {port:<8} {len(values):>6}  {spread(values)}"
        if requester == "readout":
            line += (f"  (slot {spread(readout_leads[bank])} cycles after the request, "
                     f"data {spread(readout_totals[bank])} cycles after it)")
        print(line)
        wrong = [value for value in values if value != args.latency]
        if wrong:
            errors.append(f"{requester} bank {bank}: {len(wrong)} of {len(values)} reads took {spread(wrong)} cycles, "
                          f"not {args.latency}")
        if requester == "readout":
            late = [value for value in readout_leads[bank] if value != args.steal_lead]
            if late:
                errors.append(f"readout bank {bank}: {len(late)} reads took their slot {spread(late)} cycles after "
                              f"the request, not {args.steal_lead}")

    # Verdict
    if errors:
        for error in errors[:20]:
            print(f"  {error}")
        if len(errors) > 20:
            print(f"  and {len(errors) - 20} more")
        fail(f"{len(errors)} findings")
    print(f"bank_latency: PASS, {len(pairs)} pairs, every read {args.latency} cycles from request to response "
          f"register, readout slots {args.steal_lead} cycles after the request")


if __name__ == "__main__":
    main()
