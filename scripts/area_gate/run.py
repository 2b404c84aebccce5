#!/usr/bin/env python3
# Area gate: engine and product arrays at synthesis

import argparse
import concurrent.futures
import csv
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
from qrd_array import Array, booth_rows  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SLOW_LIB = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
ADDER_MAP = os.path.join(FLOW_HOME, "platforms", "sky130hd", "cells_adders_hd.v")
UNITS = "qrd_boundary_cell$$qrd_engine.u_boundary qrd_internal_cell$$qrd_engine.u_internal"

# The engine runs synthesize the released RTL
RELEASE = "cf7775d"

# The update product's final add, held out of the adder map
UPDATE_HOLD = ("*u_update_real_adder.carry *u_update_real_adder.propagate "
               "*u_update_imag_adder.carry *u_update_imag_adder.propagate")

ENGINE_RUNS = [
    ("engine", {}),
    ("engine_units", {"SYNTH_KEEP_MODULES": UNITS}),
    ("engine_adders", {"ADDER_MAP_FILE": ADDER_MAP, "QRD_ADDER_HOLD": UPDATE_HOLD}),
    ("engine_adders_units", {"ADDER_MAP_FILE": ADDER_MAP, "QRD_ADDER_HOLD": UPDATE_HOLD, "SYNTH_KEEP_MODULES": UNITS}),
    ("engine_adders_free", {"ADDER_MAP_FILE": ADDER_MAP}),
    ("engine_full_adders", {"ADDER_MAP_FILE": ADDER_MAP, "QRD_ADDER_HOLD": UPDATE_HOLD, "QRD_ADDER_KINDS": "-fa"}),
]

# Product arrays as the engine builds them: (name, instances per engine,
# array, bits of each operand in use, rounding column, candidate columns)
ARRAYS = [
    ("rotation", 2, Array(16, 16, 34, products=2, negate=1, extra_rows=1, extra_bits=16, extra_shift=13,
                          extra_signed=True, offset=0x0fff), (16, 16), 13, (9, 11)),
    ("t", 1, Array(29, 25, 57, extra_rows=2, extra_bits=34, extra_shift=23, offset=(1 << 23) | (1 << 22)),
     (28, 24), 23, (19,)),
    ("g", 1, Array(25, 20, 44, offset=1 << 22), (24, 19), 23, (19,)),
    ("delta_next", 1, Array(20, 17, 36, offset=1 << 9), (19, 16), 10, (6,)),
    ("newton", 1, Array(21, 17, 38, negate=1, extra_rows=1, extra_bits=10, extra_shift=26, offset=1 << 16),
     (20, 16), 17, (13,)),
]
ARRAY_OUTPUTS = {"rotation": 4, "t": 3, "g": 3, "delta_next": 2, "newton": 3}


def released_files():
    """Unpack the released RTL and return its engine file list."""
    target = build("release")
    os.makedirs(target, exist_ok=True)
    archive = subprocess.run(["git", "-C", ROOT, "archive", RELEASE, "rtl", "designs"], capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", target], input=archive.stdout, check=True)
    with open(os.path.join(target, "designs", "qrd_engine.json")) as handle:
        return " ".join(os.path.join(target, name) for name in json.load(handle)["files"])


def build(name):
    return os.path.join(ROOT, "build", "area_gate", name)


def synthesize(name, settings):
    base = build(name)
    os.makedirs(base, exist_ok=True)
    command = [
        "make", "--no-print-directory", "-C", FLOW_HOME,
        "DESIGN_CONFIG=%s" % os.path.join(ROOT, "flow", "qrd_engine", "config.mk"),
        "WORK_HOME=%s" % base, "RESULTS_DIR=%s/results" % base, "LOG_DIR=%s/logs" % base,
        "REPORTS_DIR=%s/reports" % base, "OBJECTS_DIR=%s/objects" % base,
        "LIB_FILES=%s" % SLOW_LIB, "SYNTH_SCRIPT=%s" % os.path.join(ROOT, "flow", "synth.tcl"),
    ] + ["%s=%s" % item for item in settings.items()] + ["do-yosys-canonicalize", "do-yosys"]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    print("area_gate: synthesizing %s" % name, flush=True)
    with open(os.path.join(base, "run.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode:
        sys.exit("area_gate: synthesis of %s failed, log %s" % (name, os.path.join(base, "run.log")))
    slack = timing(name, settings.get("DESIGN_NAME", "qrd_engine"), settings.get("SDC_FILE"))
    return name, statistics(name), slack


def statistics(name):
    """Cells and area of each module in Yosys's report."""
    modules = {}
    current = None
    with open(os.path.join(build(name), "reports", "synth_stat.txt")) as handle:
        for line in handle:
            match = re.match(r"=== (.+) ===", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s+(\d+)\s+\S+\s+cells$", line)
            if match and current:
                modules.setdefault(current, {})["cells"] = int(match.group(1))
                continue
            match = re.match(r"\s+Chip area for module '\\?(\S+)': ([\d.]+)", line)
            if match:
                modules.setdefault(match.group(1), {})["area"] = float(match.group(2))
    if not modules:
        sys.exit("area_gate: no statistics in the report of %s" % name)
    return modules


def timing(name, top, sdc):
    script = os.path.join(ROOT, "scripts", "area_gate", "slack.tcl")
    environment = dict(os.environ, GATE_LIB=SLOW_LIB, GATE_TOP=top, SIGNOFF_MODE="func",
                       GATE_NETLIST=os.path.join(build(name), "results", "1_2_yosys.v"),
                       GATE_SDC=sdc or os.path.join(ROOT, "constraints", "qrd_engine.sdc"))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                            env=environment)
    slack = {}
    for line in result.stdout.splitlines():
        match = re.match(r"slack (\S+) (-?[\d.]+|none)$", line)
        if match:
            slack[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
    if result.returncode or "all" not in slack:
        sys.exit("area_gate: timing of %s failed\n%s%s" % (name, result.stdout[-2000:], result.stderr[-2000:]))
    return slack


def mean_dropped(array, used, samples, generator):
    """Mean and largest value of the bits that the array drops, from random operands."""
    total = 0
    largest = 0
    for _ in range(samples):
        multiplicands = [generator.getrandbits(used[0]) for _ in range(array.products)]
        multipliers = [generator.getrandbits(used[1]) for _ in range(array.products)]
        extras = [generator.getrandbits(array.extra_bits) for _ in range(array.extra_rows)]
        full = booth_rows(Array(**{**array.__dict__, "keep_from": 0}), multiplicands, multipliers, extras)
        dropped = sum(row & ((1 << array.keep_from) - 1) for row in full)
        total += dropped
        largest = max(largest, dropped)
    return total / samples, largest


def column_bound(array, used):
    """Largest value that the dropped columns can hold: every row bit below c set."""
    bound = 0
    for column in range(array.keep_from):
        count = 0
        for product in range(array.products):
            for digit in range(array.digits):
                low = 2 * digit
                if low <= column < low + array.row_bits:
                    count += 1
                if digit and column == low - 2:
                    count += 1
        count += 1
        for index in range(array.extra_rows):
            if column >= array.extra_shift:
                count += 1
        bound += count << column
    return bound


def array_runs(samples, mappings):
    generator = random.Random(7)
    runs = []
    details = []
    for name, instances, array, used, round_at, columns in ARRAYS:
        for column in (0,) + columns:
            candidate = Array(**{**array.__dict__, "keep_from": column})
            correction = 0
            bound = 0.0
            if column:
                mean, _ = mean_dropped(candidate, used, samples, generator)
                correction = int(round(mean / (1 << column))) << column
                candidate = Array(**{**candidate.__dict__, "correction": correction})
                bound = max(correction, column_bound(candidate, used) - correction) / (1 << round_at)
            stem = "%s_c%d" % (name, column) if column else "%s_exact" % name
            parameters = {
                "MULTIPLICAND_BITS": array.multiplicand_bits, "MULTIPLIER_BITS": array.multiplier_bits,
                "MULTIPLICAND_USED": used[0], "MULTIPLIER_USED": used[1], "PRODUCTS": array.products,
                "NEGATE": array.negate, "EXTRA_ROWS": array.extra_rows, "EXTRA_BITS": array.extra_bits,
                "EXTRA_SHIFT": array.extra_shift, "EXTRA_SIGNED": int(array.extra_signed), "WIDTH": array.width,
                "OFFSET": array.offset, "OUTPUTS": ARRAY_OUTPUTS[name], "KEEP_FROM": column,
                "CORRECTION": correction, "ROUND_AT": round_at,
            }
            common = {
                "DESIGN_NAME": "qrd_area_array",
                "VERILOG_FILES": " ".join(os.path.join(ROOT, path) for path in (
                    "rtl/qrd_engine_adder.sv", "rtl/qrd_engine_csa_tree.sv", "rtl/qrd_engine_product.sv",
                    "scripts/area_gate/qrd_area_array.sv")),
                "SDC_FILE": os.path.join(ROOT, "scripts", "area_gate", "array.sdc"),
                "VERILOG_TOP_PARAMS": " ".join("%s %d" % item for item in parameters.items()),
            }
            for mapping, adders in mappings:
                label = stem + mapping
                runs.append((label, dict(common, ADDER_MAP_FILE=adders, QRD_ADDER_KINDS="", QRD_ADDER_HOLD="")))
                details.append((label, name, instances, column, correction, bound))
    return runs, details


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "area_gate", "gate.csv"))
    args = parser.parse_args()

    runs, details = array_runs(args.samples, (("", ""), ("_adders", ADDER_MAP)))
    engine_files = released_files()
    plain = {"ADDER_MAP_FILE": "", "QRD_ADDER_KINDS": "", "QRD_ADDER_HOLD": ""}
    runs = [(name, dict(plain, **settings, VERILOG_FILES=engine_files)) for name, settings in ENGINE_RUNS] + runs
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, modules, slack in pool.map(lambda run: synthesize(*run), runs):
            results[name] = (modules, slack)
            print("area_gate: %s done, worst slack %s" % (name, slack["all"]), flush=True)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "module", "cells", "area_um2", "slack_ns"])
        for name, (modules, slack) in results.items():
            for module, figures in modules.items():
                writer.writerow([name, module, figures.get("cells"), figures.get("area"), ""])
            for group, value in slack.items():
                writer.writerow([name, "slack:" + group, "", "", value])
        for label, name, instances, column, correction, bound in details:
            writer.writerow([label, "array:" + name, instances, column, "%d %.4f" % (correction, bound)])
    print("area_gate: wrote %s" % os.path.relpath(args.out, ROOT))


if __name__ == "__main__":
    main()
