#!/usr/bin/env python3
# Hand-off view check

import argparse
import concurrent.futures
import csv
import json
import mmap
import os
import re
import struct
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ("qrd_engine", "grinnell_qrd")
MODES = ("func", "shift")
CORNERS = (("ss_100C_1v60", "slow"), ("tt_025C_1v80", "typ"), ("ff_n40C_1v95", "fast"))
PERIODS = {"func": 12.12, "shift": 40.0}
# Release 1.0's sign-off slack, against which its own views are timed; the
# views of a build are timed against that build's sign-off reports
RELEASE_1_SIGNOFF = os.path.join(ROOT, "runs", "release_1_timing.csv")

# Bounds against sign-off, the latency report and the netlist
SIGNOFF_SHARE = 0.02
LATENCY_SHARE = 0.01
LATENCY_FLOOR = 0.010
PORT_BOUND = 0.020

FIGURE = re.compile(r"^views: (\S+) (func|shift) (\S+)( model)? (setup|hold) (-?\d+\.\d+)$")
PORT = re.compile(r"^views: port (\S+) (func|shift) (\S+)( model)? (\S+) setup (-?\d+\.\d+|none) hold (-?\d+\.\d+|none)$")
SPREAD = re.compile(r"^views: spread (\S+) (func|shift) (\S+) (\S+) (-?\d+\.\d+)$")
REFERENCE = re.compile(r"^views: reference (\S+) (func|shift) (\S+) (\S+) min (-?\d+\.\d+) max (-?\d+\.\d+)$")
NOTE = re.compile(r"^views: (\S+) (func|shift|netlist) (\S+ )?(model )?"
                  r"(linked|lef pins|spef|period|liberty|supplies|done)\b")
TREE = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)\}\s*\}", re.S)
TABLE = re.compile(r'(cell_rise|cell_fall)\(scalar\)\s*\{\s*values\("([-\d.eE+]+)"\)')
LATENCY = re.compile(r"^latency: (func|shift)\s+(slow|typ|fast)\s+(rise|fall)\s+internal 1\s+min\s+(-?\d+\.\d+)\s+"
                     r"max\s+(-?\d+\.\d+) ns")
INPUT_DELAY = re.compile(r"^(set_(?:input|output)_delay) (-?[\d.]+) (.*)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*|\\\S+)\s*;")

# A model has one delay arc to each output, from its slowest path, so its
# hold slack there is late by up to the spread to the output's fastest path
SPREAD_CAUSE = "one delay arc to the output, from its slowest path"


class Failure(Exception):
    pass


# Name the views of a level, as release 1.0 or as this release writes them
class Views:
    def __init__(self, folder, names):
        self.folder = folder
        self.names = names

    def path(self, level, name):
        return os.path.join(self.folder, level, name)

    def model(self, level, mode, view):
        if self.names == "1.0":
            return self.path(level, "%s_%s.lib" % (level, view))
        return self.path(level, "%s_%s_%s.lib" % (level, mode, view))

    def spef(self, level, view):
        if self.names == "1.0":
            return self.path(level, level + ".spef")
        return self.path(level, "%s_%s.spef" % (level, view))

    def files(self, level):
        paths = [self.path(level, level + suffix) for suffix in (".gds", ".lef", ".v", ".pg.v", ".func.sdc",
                                                                  ".shift.sdc")]
        paths += sorted({self.spef(level, view) for _, view in CORNERS})
        paths += sorted({self.model(level, mode, view) for mode in MODES for _, view in CORNERS})
        return paths


# Check the GDS stream: a header first, the level's own structure, and the end of the library last
def check_gds(path, level):
    name = level.encode()
    if len(name) % 2:
        name += b"\0"
    structure = struct.pack(">HBB", 4 + len(name), 0x06, 0x06) + name
    with open(path, "rb") as handle:
        if os.path.getsize(path) < 8:
            raise Failure("%s is too short for a GDS stream" % path)
        with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
            if data[2:4] != b"\x00\x02":
                raise Failure("%s does not start with a GDS header record" % path)
            # Streams may be padded with zeros, which also hide the last byte of ENDLIB
            if not data[-4096:].rstrip(b"\0").endswith(b"\x00\x04\x04"):
                raise Failure("%s does not end with ENDLIB, so it is truncated" % path)
            if data.find(structure) < 0:
                raise Failure("%s has no structure named %s" % (path, level))
    print("check_views: %s gds holds structure %s, %.1f MB" % (level, level, os.path.getsize(path) / 1e6), flush=True)


# Read the clock tree paths of a model: {(min|max, rise|fall): ns}
def tree_paths(path):
    library = os.path.splitext(os.path.basename(path))[0]
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*library\s*\(\s*%s\s*\)" % re.escape(library), text, re.M):
        raise Failure("%s does not define library %s" % (path, library))
    paths = {}
    for kind, body in TREE.findall(text):
        for table, value in TABLE.findall(body):
            paths[(kind, table[5:])] = float(value)
    if {kind for kind, _ in paths} != {"min", "max"}:
        raise Failure("%s has no clock tree path on clk" % path)
    return paths


# Compare every model's clock tree paths with the latency report
def check_trees(views, level, latency_folder):
    report = os.path.join(latency_folder, level + ".latency")
    if not os.path.isfile(report):
        raise Failure("no latency report %s; run make clock-latency" % report)
    measured = {}
    with open(report) as handle:
        for line in handle:
            found = LATENCY.match(line)
            if found:
                mode, view, edge, low, high = found.groups()
                measured[(mode, view, "min", edge)] = float(low)
                measured[(mode, view, "max", edge)] = float(high)
    misses = []
    for mode in MODES:
        for corner, view in CORNERS:
            paths = tree_paths(views.model(level, mode, view))
            for (kind, edge), value in sorted(paths.items()):
                if (mode, view, kind, edge) not in measured:
                    raise Failure("%s lacks the %s %s %s %s latency" % (report, mode, view, kind, edge))
                wanted = measured[(mode, view, kind, edge)]
                bound = max(LATENCY_SHARE * abs(wanted), LATENCY_FLOOR)
                verdict = "ok" if abs(value - wanted) <= bound else "MISS"
                print("check_views: %s %s %s clock tree path %s %s %.3f ns, measured %.3f ns, %s"
                      % (level, mode, corner, kind, edge, value, wanted, verdict), flush=True)
                if verdict != "ok":
                    misses.append("%s %s %s %s %s" % (level, mode, corner, kind, edge))
    if misses:
        raise Failure("clock tree paths off the measured latency by more than %.0f%% or %.0f ps: %s"
                      % (LATENCY_SHARE * 100, LATENCY_FLOOR * 1000, ", ".join(misses)))


# Write a harness that holds the model in place of the netlist, with its ports
def write_harness(netlist, level, path):
    declarations = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if re.match(r"^\s*module\s+%s\b" % level, line):
                inside = True
            elif inside and re.match(r"^\s*(endmodule|wire\b|sky130_|\S+\s+\S+\s*\()", line) and declarations:
                break
            if inside:
                found = PORT_DECLARATION.match(line)
                if found:
                    declarations.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
    if not declarations:
        raise Failure("no port declarations in %s" % netlist)
    names = [name for _, _, name in declarations]
    lines = ["module %s_harness (%s);" % (level, ", ".join(names))]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in declarations]
    lines.append("  %s u_model (%s);" % (level, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Write the mode's constraints for the harness: the budgets count from the
# clock's arrival at their reference pin, which the netlist's session
# reported, and lines on the netlist's own pins, cells and nets are dropped.
# The timer takes the late arrival at a reference pin for setup and the
# early one for hold, for input and output budgets alike, and no clock
# reconvergence credit.
def write_harness_sdc(sdc, references, path):
    kept = []
    dropped = 0
    with open(sdc) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    for line in text.splitlines():
        found = INPUT_DELAY.match(line)
        if found:
            command, value, before, pin, after = found.groups()
            if pin not in references:
                raise Failure("no clock arrival reported at reference pin %s" % pin)
            early, late = references[pin]
            words = line.split()
            sides = [side for side in ("-max", "-min") if side in words] or ["-max", "-min"]
            for side in sides:
                arrival = late if side == "-max" else early
                shifted = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
                rest = after if side in words else "%s %s" % (side, after)
                kept.append("%s %.4f %s%s" % (command, shifted, before, rest))
        elif re.search(r"\[get_(pins|cells|nets)\b", line):
            dropped += 1
        else:
            kept.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return dropped


def run_session(args, level, mode, corner, kind, settings):
    log = os.path.join(args.out, "%s-%s-%s%s.log" % (level, mode, corner, "-model" if kind == "model" else ""))
    environment = dict(os.environ, QRD_LEVEL=level, QRD_VIEW_MODE=mode, QRD_VIEW_CORNER=corner, QRD_VIEW_KIND=kind,
                       QRD_VIEWS=args.views, QRD_SRAM_VIEWS=args.sram_views, **settings)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(ROOT, "scripts", "check_views.tcl")]
    print("check_views: %s %s %s %s started, log %s" % (level, mode, corner, kind, log), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except FileNotFoundError:
        raise Failure("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure("%s %s %s %s timed out after %d s, log %s" % (level, mode, corner, kind, args.timeout, log))
    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("[ERROR")] + [line for line in lines if line.startswith("Error")]
    if result.returncode or errors:
        raise Failure("%s %s %s %s: %s (exit %d), log %s" % (level, mode, corner, kind, errors[0] if errors else
                                                            "openroad failed", result.returncode, log))
    found = {"figures": {}, "ports": {}, "references": {}, "spreads": {}, "done": False}
    for line in lines:
        if not line.startswith("views: "):
            continue
        figure = FIGURE.match(line)
        port = PORT.match(line)
        reference = REFERENCE.match(line)
        spread = SPREAD.match(line)
        if figure:
            found["figures"][figure.group(5)] = float(figure.group(6))
        elif port:
            found["ports"][port.group(5)] = tuple(None if value == "none" else float(value)
                                                  for value in port.group(6, 7))
        elif reference:
            found["references"][reference.group(4)] = (float(reference.group(5)), float(reference.group(6)))
        elif spread:
            found["spreads"][spread.group(4)] = float(spread.group(5))
        elif NOTE.match(line):
            found["done"] = found["done"] or line.endswith(" done")
            if kind != "model":
                print("check_views: %s" % line[len("views: "):], flush=True)
        else:
            raise Failure("unparsed line in %s: %s" % (log, line))
    if not found["done"]:
        raise Failure("%s %s %s %s stopped before its end, log %s" % (level, mode, corner, kind, log))
    if mode != "netlist":
        missing = {"setup", "hold"} - set(found["figures"])
        if missing or not found["ports"]:
            raise Failure("%s lacks %s" % (log, ", ".join(sorted(missing)) or "port slacks"))
    return found


# Time the netlist and then the model of one mode at one corner
def time_pair(args, views, level, mode, corner, view):
    engine = views.model("qrd_engine", mode, view)
    design = run_session(args, level, mode, corner, "design", {
        "QRD_VIEW_SPEF": views.spef(level, view), "QRD_VIEW_MODEL": views.model(level, mode, view),
        "QRD_ENGINE_MODEL": engine})
    harness = os.path.join(args.out, "%s-%s-%s.harness" % (level, mode, corner))
    write_harness(views.path(level, level + ".v"), level, harness + ".v")
    dropped = write_harness_sdc(views.path(level, "%s.%s.sdc" % (level, mode)), design["references"], harness + ".sdc")
    model = run_session(args, level, mode, corner, "model", {
        "QRD_VIEW_MODEL": views.model(level, mode, view), "QRD_HARNESS": harness + ".v",
        "QRD_HARNESS_SDC": harness + ".sdc"})
    return design, model, dropped


# Compare each port's slack in the model with the netlist's
def compare_ports(level, mode, corner, design, model, report):
    failures = []
    worst = (0.0, "")
    if set(design["ports"]) != set(model["ports"]):
        failures.append("%s %s %s: the harness ports differ from the netlist's" % (level, mode, corner))
    for port in sorted(design["ports"]):
        for index, check in enumerate(("setup", "hold")):
            netlist = design["ports"][port][index]
            harness = model["ports"].get(port, (None, None))[index]
            if netlist is None and harness is None:
                continue
            if netlist is None or harness is None:
                difference = float("inf")
            else:
                difference = harness - netlist
            line = "%-13s %-6s %-13s %-26s %-5s %9s %9s %9s" % (
                level, mode, corner, port, check, "none" if netlist is None else "%.4f" % netlist,
                "none" if harness is None else "%.4f" % harness,
                "inf" if difference == float("inf") else "%+.4f" % difference)
            spread = design["spreads"].get(port)
            if abs(difference) > PORT_BOUND:
                if check == "hold" and spread is not None and 0 < difference <= spread + PORT_BOUND:
                    line += "  known: %s, %.4f ns" % (SPREAD_CAUSE, spread)
                else:
                    line += "  MISS"
                    failures.append("%s %s %s %s %s" % (level, mode, corner, port, check))
            elif abs(difference) > abs(worst[0]):
                worst = (difference, "%s %s %s %s" % (mode, corner, port, check))
            report.append(line)
    return failures, worst


# Sign-off's worst setup and hold slack by level, mode and corner: from a
# CSV of release 1.0's figures, or from each level's sign-off report
def signoff_slack(source, levels):
    slack = {}
    if source.endswith(".csv"):
        with open(source) as handle:
            for row in csv.DictReader(handle):
                slack[(row["level"], row["mode"], row["corner"])] = (float(row["setup_ns"]), float(row["hold_ns"]))
        return slack
    for level in levels:
        path = os.path.join(source, level, "report.json")
        if not os.path.isfile(path):
            raise Failure("missing %s; run sign-off on %s first" % (path, level))
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        for mode in MODES:
            for corner, _ in CORNERS:
                slack[(level, mode, corner)] = (float(figures["setup_slack_%s_%s_ns" % (mode, corner)]),
                                                float(figures["hold_slack_%s_%s_ns" % (mode, corner)]))
    return slack


def main():
    parser = argparse.ArgumentParser(description="load every hand-off view, time it and validate its timing models")
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "handoff"),
                        help="folder with one folder of views per level")
    parser.add_argument("--names", choices=("1.1", "1.0"), default="1.1",
                        help="view names: by mode and corner, or release 1.0's one model a corner and single SPEF")
    parser.add_argument("--signoff", help="folder with each level's sign-off report (LEVEL/report.json), or a CSV "
                        "of sign-off slack; by default build/signoff, or release 1.0's figures with --names 1.0")
    parser.add_argument("--latency", help="folder with the latency reports LEVEL.latency, by default the views folder")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--sram-views", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--out", help="folder for the session logs, by default logs/check in the views folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.signoff = args.signoff or (RELEASE_1_SIGNOFF if args.names == "1.0" else os.path.join(ROOT, "build", "signoff"))
    args.out = args.out or os.path.join(args.views, "logs", "check")
    os.makedirs(args.out, exist_ok=True)
    views = Views(args.views, args.names)
    levels = [level for level in args.levels.split(",") if level]
    failures = ["%s is not set" % variable for variable in ("PDK_ROOT", "FLOW_HOME") if not os.environ.get(variable)]
    tools = not failures

    # Look for every view, and skip the sessions of a level that lacks one
    runnable = []
    for level in levels:
        paths = views.files(level)
        if level == "grinnell_qrd":
            paths += [views.path("qrd_engine", "qrd_engine.lef"),
                      os.path.join(args.sram_views, "sky130_sram_2kbyte_1rw1r_32x512_8.lef")]
            paths += sorted({views.model("qrd_engine", mode, view) for mode in MODES for _, view in CORNERS})
        missing = [path for path in paths if not os.path.isfile(path) or not os.path.getsize(path)]
        for path in missing:
            failures.append("missing or empty view %s" % path)
        print("check_views: %s has %d of %d views" % (level, len(paths) - len(missing), len(paths)), flush=True)
        if missing:
            continue
        try:
            check_gds(views.path(level, level + ".gds"), level)
        except (Failure, OSError) as error:
            failures.append(str(error))
            continue
        try:
            check_trees(views, level, os.path.abspath(args.latency or args.views))
        except (Failure, OSError) as error:
            failures.append(str(error))
        runnable.append(level)

    # Load the views in OpenROAD: the power-aware netlist of each level, and
    # the netlist and model of each mode at each corner
    pairs = [(level, mode, corner, view) for level in runnable for mode in MODES for corner, view in CORNERS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        running = {}
        if tools:
            for level in runnable:
                future = pool.submit(run_session, args, level, "netlist", "tt_025C_1v80", "netlist",
                                     {"QRD_ENGINE_MODEL": views.model("qrd_engine", "func", "typ")})
                running[future] = (level, "netlist")
            for pair in pairs:
                running[pool.submit(time_pair, args, views, *pair)] = pair[:3]
        for future in concurrent.futures.as_completed(running):
            try:
                results[running[future]] = future.result()
            except (Failure, OSError) as error:
                failures.append(str(error))

    # Compare the netlist's timing with sign-off's
    try:
        signoff = signoff_slack(args.signoff, levels)
    except (Failure, OSError, ValueError, KeyError) as error:
        failures.append("sign-off slack: %s" % error)
        signoff = {}
    header = "%-13s %-6s %-13s %9s %9s %9s %9s %7s" % ("level", "mode", "corner", "setup", "sign-off", "hold",
                                                      "sign-off", "bound")
    rows = [header]
    for level, mode, corner, _ in pairs:
        if (level, mode, corner) not in results:
            continue
        figures = results[(level, mode, corner)][0]["figures"]
        if (level, mode, corner) not in signoff:
            failures.append("no sign-off slack for %s %s %s" % (level, mode, corner))
            continue
        setup, hold = signoff[(level, mode, corner)]
        bound = SIGNOFF_SHARE * PERIODS[mode]
        verdict = ""
        for check, wanted in (("setup", setup), ("hold", hold)):
            if abs(figures[check] - wanted) > bound:
                verdict = "  MISS"
                failures.append("%s %s %s %s %.3f ns against sign-off's %.3f" % (level, mode, corner, check,
                                                                                figures[check], wanted))
        rows.append("%-13s %-6s %-13s %9.3f %9.3f %9.3f %9.3f %7.3f%s" % (level, mode, corner, figures["setup"], setup,
                                                                          figures["hold"], hold, bound, verdict))
    if len(rows) > 1:
        with open(os.path.join(args.out, "signoff.txt"), "w") as handle:
            handle.write("\n".join(rows) + "\n")
        print("check_views: worst slack from the views against sign-off (%s), in ns" % args.signoff)
        for row in rows:
            print("check_views:   %s" % row)

    # Compare each model with its netlist, port by port
    report = ["%-13s %-6s %-13s %-26s %-5s %9s %9s %9s" % ("level", "mode", "corner", "port", "check", "netlist",
                                                          "model", "model-net")]
    largest = {}
    for level, mode, corner, _ in pairs:
        if (level, mode, corner) not in results:
            continue
        design, model, dropped = results[(level, mode, corner)]
        print("check_views: %s %s %s harness: netlist setup %.3f hold %.3f, model setup %.3f hold %.3f, "
              "%d constraint lines on inner objects dropped" % (level, mode, corner, design["figures"]["setup"],
                                                               design["figures"]["hold"], model["figures"]["setup"],
                                                               model["figures"]["hold"], dropped), flush=True)
        misses, worst = compare_ports(level, mode, corner, design, model, report)
        failures += ["model differs from netlist by more than %.0f ps: %s" % (PORT_BOUND * 1000, miss) for miss in misses]
        if abs(worst[0]) >= abs(largest.get(level, (0.0, ""))[0]):
            largest[level] = worst
    with open(os.path.join(args.out, "ports.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for level, (difference, where) in sorted(largest.items()):
        print("check_views: %s largest model difference within the bound %+.4f ns (%s)" % (level, difference, where))
    print("check_views: port by port comparison in %s" % os.path.join(args.out, "ports.txt"))

    for failure in failures[:60]:
        print("check_views: FAIL %s" % failure)
    if len(failures) > 60:
        print("check_views: FAIL and %d more" % (len(failures) - 60))
    print("check_views: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
