#!/usr/bin/env python3
# Flow stage runner

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS = ("qrd_engine", "grinnell_qrd")

# ORFS targets of each stage, and the result that shows it finished
STAGES = {
    "synth": (["do-yosys-canonicalize", "do-yosys"], "1_2_yosys.v"),
    "floorplan": (["do-floorplan"], "2_floorplan.odb"),
    "gpl": (["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"], "3_3_place_gp.odb"),
    "place": (["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb"),
    "cts": (["do-cts"], "4_cts.odb"),
    "grt": (["do-5_1_grt"], "5_1_grt.odb"),
    "route": (["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb"),
    "eco": ([], "5_4_eco.odb"),
    "finish": (["do-finish", "do-gds"], "6_final.gds"),
}
ORDER = ["synth", "floorplan", "gpl", "place", "cts", "grt", "route", "eco", "finish", "abstract"]

# Abstracts of the engine: from its placement or its clock tree, so that the
# top can start early, and from its final layout. All write the same views.
ABSTRACTS = {"abstract_place": ("place", "3_place"), "abstract_cts": ("cts", "4_cts"), "abstract": ("finish", "6_final")}
CHECKS = ["check", "report", "handoff", "latency"]


def work(level):
    return os.path.join(ROOT, "build", "flow", level)


def results(level):
    return os.path.join(work(level), "results")


def design_files(level):
    with open(os.path.join(ROOT, "designs", level + ".json")) as handle:
        return [os.path.join(ROOT, name) for name in json.load(handle)["files"]]


def sources(level, stage):
    files = [os.path.join(ROOT, "flow", level, "config.mk")]
    files += [os.path.join(ROOT, "constraints", level + ".sdc"), os.path.join(ROOT, "constraints", "sram_derate.tcl")]
    files += glob.glob(os.path.join(ROOT, "build", "views", "*"))
    if stage == "synth":
        files += design_files(level) + [os.path.join(ROOT, "flow", "synth.mk"), os.path.join(ROOT, "flow", "synth.tcl")]
        files += glob.glob(os.path.join(ROOT, "flow", level, "synth_*"))
    else:
        files += glob.glob(os.path.join(ROOT, "flow", "*.mk"))
        files += glob.glob(os.path.join(ROOT, "flow", level, "*"))
        files += glob.glob(os.path.join(ROOT, "flow", "*.tcl"))
        files += [path for path in glob.glob(os.path.join(ROOT, "flow", "*.py")) if not path.endswith("stage.py")]
    if level == "qrd_engine" and stage != "synth":
        files.append(os.path.join(ROOT, "flow", "grinnell_qrd", "outline.py"))
    if level == "grinnell_qrd" and stage != "synth":
        files += glob.glob(os.path.join(work("qrd_engine"), "abstract", "*"))
    if level == "grinnell_qrd" and stage == "finish":
        files.append(os.path.join(results("qrd_engine"), "6_final.gds"))
    return sorted(set(files))


def digest(level, stage):
    hasher = hashlib.sha256()
    hasher.update(("%s %s\n" % (level, stage)).encode())
    for path in sources(level, stage):
        if not os.path.isfile(path):
            sys.exit("error: missing input %s" % path)
        with open(path, "rb") as handle:
            hasher.update(("%s %s\n" % (os.path.relpath(path, ROOT), hashlib.sha256(handle.read()).hexdigest())).encode())
    if stage in ABSTRACTS:
        hasher.update(stamp_value(level, ABSTRACTS[stage][0]).encode())
    elif ORDER.index(stage):
        hasher.update(stamp_value(level, ORDER[ORDER.index(stage) - 1]).encode())
    return hasher.hexdigest()


def stamp_path(level, stage):
    return os.path.join(work(level), "stamps", stage)


def stamp_value(level, stage):
    path = stamp_path(level, stage)
    if not os.path.isfile(path):
        sys.exit("error: %s %s has not run" % (level, stage))
    with open(path) as handle:
        return handle.read().strip()


def make_args(level):
    base = work(level)
    return [
        "make", "--no-print-directory", "-C", FLOW_HOME,
        "DESIGN_CONFIG=%s" % os.path.join(ROOT, "flow", level, "config.mk"),
        "WORK_HOME=%s" % base,
        "RESULTS_DIR=%s" % results(level),
        "LOG_DIR=%s" % os.path.join(base, "logs"),
        "REPORTS_DIR=%s" % os.path.join(base, "reports"),
        "OBJECTS_DIR=%s" % os.path.join(base, "objects"),
        "NUM_CORES=%s" % os.environ.get("NUM_CORES", "8"),
        "LIB_FILES=%s" % " ".join(synthesis_libs(level)),
    ]


# Synthesis maps for the slow corner, where the design is timed.
def synthesis_libs(level):
    libs = [os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")]
    if level == "grinnell_qrd":
        libs.append(os.path.join(ROOT, "build", "views", "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"))
    return libs


# The flow's targets run one after another: a jobserver from an outer
# "make -j" would let make run them side by side, and a stage would read a
# result that its first target has not written yet.
SERIAL = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")


def run(command, log, environment, check=True):
    if command[0] == "make":
        environment = {name: value for name, value in environment.items() if name not in SERIAL}
    shown = [command[0]] + [word for word in command[1:] if not word.startswith(("-", "/")) and "=" not in word]
    shown += [word for word in command if word.startswith(("RUN_SCRIPT=", "CORNERS="))]
    print("  $ %s" % " ".join(shown), flush=True)
    with open(log, "a") as handle:
        handle.write("\n$ %s\n" % " ".join(command))
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode and not check:
        return result.returncode
    if result.returncode:
        with open(log) as handle:
            tail = handle.readlines()[-40:]
        sys.stdout.write("".join(tail))
        sys.exit("error: %s failed (exit %d), log %s" % (command[0], result.returncode, os.path.relpath(log, ROOT)))


# Run an own script in OpenROAD with the flow's settings
def script(level, name, log, environment, *settings, check=True):
    stem = os.path.splitext(os.path.basename(name))[0]
    return run(make_args(level) + ["run", "RUN_SCRIPT=%s" % os.path.join(ROOT, name), "RUN_LOG_NAME_STEM=%s" % stem]
               + list(settings), log, environment, check)


def execute(level, stage, environment, log):
    if stage == "floorplan":
        run(make_args(level) + ["do-1_synth"], log, environment)
        environment["QRD_OUTLINE"] = os.path.join(work(level), "outline.mk")
        if level == "qrd_engine":
            script(level, "flow/qrd_engine/outline.tcl", log, environment)
        else:
            run([sys.executable, os.path.join(ROOT, "flow", level, "outline.py"), "--out", environment["QRD_OUTLINE"]],
                log, environment)
    if stage in ABSTRACTS:
        environment["QRD_ABSTRACT_SOURCE"] = ABSTRACTS[stage][1]
        environment["QRD_ABSTRACT_OUT"] = os.path.join(work(level), "abstract")
        for corner in ("slow", "typ", "fast"):
            script(level, "flow/abstract.tcl", log, environment, "CORNERS=%s" % corner)
        run([sys.executable, os.path.join(ROOT, "flow", "sram_views.py"), "--abstract",
             os.path.join(work(level), "abstract", "qrd_engine.lef"),
             "--diodes", os.path.join(work(level), "abstract", "qrd_engine.diodes")], log, environment)
        return
    if stage == "eco":
        eco(level, log, environment)
        return
    targets, _ = STAGES[stage]
    run(make_args(level) + targets, log, environment)
    if stage == "floorplan" and level == "grinnell_qrd":
        script(level, "flow/power_sources.tcl", log, environment)
    if stage == "gpl":
        script(level, "flow/check_place.tcl", log, environment)
    reported = {"place": "3_place", "cts": "4_cts", "grt": "5_1_grt", "finish": "6_final"}
    if stage in reported:
        environment["QRD_REPORT_STAGE"] = reported[stage]
        script(level, "flow/report_place.tcl", log, environment)


# Post-route repair in rounds: time the routed database with extracted wires,
# and repair it while anything misses. Extraction runs in a session of its
# own (flow/eco_extract.tcl), since the router cannot read the wires back in
# the session that extracted them.
ECO_ROUNDS = 3


# The detailed router of an ECO can stop on a pin of a net that the ECO left
# routed, for which it computed no access point (DRT-1231). The round then
# runs again, with those nets' wires taken away too (flow/eco.tcl reads them
# from SOURCE.reroute), at most this many times.
ECO_ACCESS_RETRIES = 3
ACCESS_ERROR = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")


def repair(level, source, log, environment):
    reroute = os.path.join(results(level), source + ".reroute")
    if os.path.isfile(reroute):
        os.remove(reroute)
    pins = []
    for attempt in range(ECO_ACCESS_RETRIES + 1):
        start = os.path.getsize(log)
        if not script(level, "flow/eco.tcl", log, environment, check=False):
            return
        with open(log) as handle:
            handle.seek(start)
            found = [pin for pin in ACCESS_ERROR.findall(handle.read()) if pin not in pins]
        if not found or attempt == ECO_ACCESS_RETRIES:
            with open(log) as handle:
                sys.stdout.write("".join(handle.readlines()[-40:]))
            sys.exit("error: the ECO of %s failed, log %s" % (source, os.path.relpath(log, ROOT)))
        pins += found
        with open(reroute, "w") as handle:
            handle.write("".join(pin + "\n" for pin in pins))
        print("  eco: no access point for %s; the round runs again with their nets unrouted" % " ".join(found), flush=True)


def eco(level, log, environment):
    source = "5_3_fillcell"
    for done in range(ECO_ROUNDS + 1):
        environment["QRD_ECO_SOURCE"] = source
        script(level, "flow/eco_extract.tcl", log, environment)
        with open(os.path.join(results(level), source + ".misses")) as handle:
            misses = int(handle.read())
        print("  eco: %s has %d misses after %d repair rounds" % (source, misses, done), flush=True)
        if misses == 0 or done == ECO_ROUNDS:
            break
        repair(level, source, log, environment)
        source = "5_4_eco"
    if source != "5_4_eco":
        shutil.copyfile(os.path.join(results(level), source + ".odb"), os.path.join(results(level), "5_4_eco.odb"))
    shutil.copyfile(os.path.join(results(level), "5_4_eco.odb"), os.path.join(results(level), "5_route.odb"))


MODES = ("func", "shift")
VIEWS = ("slow", "typ", "fast")


def handoff_root(environment):
    return os.path.abspath(environment.get("QRD_HANDOFF_DIR") or os.path.join(ROOT, "build", "handoff"))


# The top is timed with the engine's hand-off model of the same mode and
# corner, whose clock tree paths hold the engine's own latency
def view_settings(level, mode, view, root):
    if level != "grinnell_qrd":
        return []
    model = os.path.join(root, "qrd_engine", "qrd_engine_%s_%s.lib" % (mode, view))
    if not os.path.isfile(model):
        sys.exit("error: missing %s; write the engine's hand-off views first" % model)
    sram = os.path.join(ROOT, "build", "views", "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")
    return ["ADDITIONAL_%s_LIBS=%s %s" % (view.upper(), sram, model)]


def handoff(level, environment):
    root = handoff_root(environment)
    out = os.path.join(root, level)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    log = os.path.join(root, level + ".log")
    if os.path.isfile(log):
        os.remove(log)
    logs = "LOG_DIR=%s" % os.path.join(root, "logs", level)
    print("[%s handoff] writing %s, log %s" % (level, out, log), flush=True)
    environment.pop("SIGNOFF_MODE", None)
    environment.pop("SIGNOFF_CORNER", None)
    environment["QRD_HANDOFF_OUT"] = out
    environment["QRD_SLEWS"] = os.path.join(root, "slews")

    # Parasitics of each corner, and the slews of the inputs under their drivers
    script(level, "scripts/handoff_extract.tcl", log, environment, logs)
    side_by_side(level, [("scripts/handoff_slew.tcl", environment,
                          ["CORNERS=%s" % view, "RUN_LOG_NAME_STEM=handoff_slew_%s" % view]
                          + view_settings(level, "func", view, root)) for view in VIEWS], log, logs)

    # Timing models, one mode at one corner in a session, and the netlists
    # and the SDC of each mode in a session of its own, since a second
    # read_sdc cannot replace port budgets that name a reference pin
    sessions = []
    for mode in MODES:
        for view in VIEWS:
            sessions.append(("scripts/handoff_models.tcl", dict(environment, SIGNOFF_MODE=mode),
                             ["CORNERS=%s" % view, "RUN_LOG_NAME_STEM=handoff_models_%s_%s" % (mode, view)]
                             + view_settings(level, mode, view, root)))
        settings = dict(environment, SIGNOFF_MODE=mode)
        if mode == "func":
            settings["QRD_HANDOFF_NETLISTS"] = "1"
        sessions.append(("scripts/handoff_views.tcl", settings, ["RUN_LOG_NAME_STEM=handoff_views_%s" % mode]))
    side_by_side(level, sessions, log, logs)
    for mode in MODES:
        for view in VIEWS:
            derate_model(out, "%s_%s_%s" % (level, mode, view))

    # Layout
    path = os.path.join(results(level), "6_final.gds")
    if not os.path.isfile(path):
        sys.exit("error: missing %s" % path)
    shutil.copyfile(path, os.path.join(out, level + ".gds"))

    # Check that every view was written
    views = handoff_views(level)
    missing = [name for name in views if not os.path.isfile(os.path.join(out, name))]
    if missing:
        sys.exit("error: %s handoff did not write %s" % (level, ", ".join(missing)))
    for name in views:
        print("  %s" % os.path.join(out, name))


# Write the model with the derated arcs that its session listed in place of
# the nominal ones: check arcs by pin, type and data edge, and the clock tree
# paths by side and clock edge
TIMING_PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
TIMING_GROUP = re.compile(r"^\s*timing\(\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(")
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);.*)$')


def derate_model(out, library):
    arcs = {}
    with open(os.path.join(out, library + ".arcs")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "tree":
                arcs[("clk", words[1] + "_clock_tree_path", words[2])] = float(words[3])
            else:
                arcs[(words[1], words[2], words[3])] = float(words[4])
    pin = kind = table = None
    done = set()
    lines = []
    with open(os.path.join(out, library + ".nominal.lib")) as handle:
        for line in handle:
            found = TIMING_PIN.match(line)
            if found:
                pin, kind, table = found.group(1), None, None
            if TIMING_GROUP.match(line):
                kind, table = None, None
            found = TIMING_TYPE.match(line)
            if found:
                kind = found.group(1)
            found = TABLE.match(line)
            if found:
                table = found.group(1)
            edge = "rise" if table and table.startswith(("rise", "cell_rise")) else "fall"
            found = VALUES.match(line)
            checked = table and table.endswith("constraint") or kind and kind.endswith("_clock_tree_path")
            if found and checked and (pin, kind, edge) in arcs:
                line = "%s%.5f%s\n" % (found.group(1), arcs[(pin, kind, edge)], found.group(3))
                done.add((pin, kind, edge))
            lines.append(line)
    trees = [key for key in arcs if key[1].endswith("_clock_tree_path")]
    if not set(trees) <= done or len(trees) != 4:
        sys.exit("error: %s lacks clock tree paths on clk" % library)
    with open(os.path.join(out, library + ".lib"), "w") as handle:
        handle.write("".join(lines))
    os.remove(os.path.join(out, library + ".nominal.lib"))
    os.remove(os.path.join(out, library + ".arcs"))
    unused = sorted("%s %s %s" % key for key in set(arcs) - done)
    print("  %s: %d derated check arcs and 4 clock tree paths set, %d listed arcs without a table%s"
          % (library, len(done) - 4, len(unused), (" (%s)" % ", ".join(unused[:4])) if unused else ""), flush=True)


# Run single-threaded sessions side by side, each with a log of its own,
# and append the logs in order
def side_by_side(level, sessions, log, logs):
    parts = ["%s.%d" % (log, index) for index in range(len(sessions))]
    for part in parts:
        if os.path.isfile(part):
            os.remove(part)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        running = [pool.submit(script, level, name, part, settings, logs, *extra)
                   for (name, settings, extra), part in zip(sessions, parts)]
        failed = []
        for future in running:
            try:
                future.result()
            except SystemExit as error:
                failed.append(str(error))
    with open(log, "a") as handle:
        for part in parts:
            if os.path.isfile(part):
                with open(part) as piece:
                    handle.write(piece.read())
                os.remove(part)
    if failed:
        sys.exit("\n".join(failed))


def handoff_views(level):
    views = [level + suffix for suffix in (".gds", ".lef", ".v", ".pg.v", ".func.sdc", ".shift.sdc")]
    views += ["%s_%s.spef" % (level, view) for view in VIEWS]
    views += ["%s_%s_%s.lib" % (level, mode, view) for mode in MODES for view in VIEWS]
    return views


# Clock latency of the finished level in each mode at each corner, from the
# hand-off parasitics, to compare with the clock tree paths of its models
def latency(level, environment):
    root = handoff_root(environment)
    log = os.path.join(root, level + ".latency.log")
    if os.path.isfile(log):
        os.remove(log)
    environment["QRD_HANDOFF_OUT"] = os.path.join(root, level)
    environment["QRD_SLEWS"] = os.path.join(root, "slews")
    sessions = [("scripts/clock_latency.tcl", dict(environment, SIGNOFF_MODE=mode),
                 ["CORNERS=%s" % view, "RUN_LOG_NAME_STEM=clock_latency_%s_%s" % (mode, view)]
                 + view_settings(level, mode, view, root)) for mode in MODES for view in VIEWS]
    side_by_side(level, sessions, log, "LOG_DIR=%s" % os.path.join(root, "logs", level))
    with open(log) as handle:
        lines = [line for line in handle if line.startswith("latency:")]
    if len(lines) != 4 * len(MODES) * len(VIEWS):
        sys.exit("error: %d of %d latency lines in %s" % (len(lines), 4 * len(MODES) * len(VIEWS), log))
    with open(os.path.join(root, level + ".latency"), "w") as handle:
        handle.write("".join(lines))
    sys.stdout.write("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="run a flow stage when its inputs changed")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("stage", choices=ORDER + list(ABSTRACTS) + CHECKS)
    parser.add_argument("--force", action="store_true", help="run even if the inputs did not change")
    parser.add_argument("--touch", action="store_true",
                        help="record the inputs as built without running, after a change that cannot alter the result")
    args = parser.parse_args()

    os.makedirs(os.path.join(work(args.level), "stamps"), exist_ok=True)
    os.makedirs(results(args.level), exist_ok=True)
    environment = dict(os.environ)
    environment.setdefault("NUM_CORES", "8")
    environment.update({
        "QRD_ROOT": ROOT,
        "QRD_BUILD": os.path.join(ROOT, "build"),
        "QRD_LEVEL": args.level,
        "FLOW_HOME": FLOW_HOME,
    })

    # Hand-off views of a finished level
    if args.stage == "handoff":
        handoff(args.level, environment)
        return

    # Reports and checks run every time
    if args.stage == "report":
        log = os.path.join(work(args.level), "report.log")
        if os.path.isfile(log):
            os.remove(log)
        environment["QRD_REPORT_STAGE"] = os.environ.get("QRD_REPORT_STAGE", "3_place")
        script(args.level, "flow/report_place.tcl", log, environment)
        with open(log) as handle:
            sys.stdout.write("".join(line for line in handle if line.startswith("report:")))
        return
    if args.stage == "latency":
        latency(args.level, environment)
        return
    if args.stage in CHECKS:
        environment.setdefault("QRD_CHECK_DB", os.path.join(results(args.level), "3_3_place_gp.odb"))
        log = os.path.join(work(args.level), "check.log")
        print("[%s check] %s, log %s" % (args.level, os.path.relpath(environment["QRD_CHECK_DB"], ROOT),
                                         os.path.relpath(log, ROOT)), flush=True)
        if os.path.isfile(log):
            os.remove(log)
        script(args.level, "scripts/check_floorplan.tcl", log, environment)
        with open(log) as handle:
            sys.stdout.write("".join(line for line in handle if line.startswith("check_floorplan:")))
        return
    value = digest(args.level, args.stage)
    output = os.path.join(work(args.level), "abstract", "qrd_engine.lef") if args.stage in ABSTRACTS \
        else os.path.join(results(args.level), STAGES[args.stage][1])
    path = stamp_path(args.level, args.stage)
    current = open(path).read().strip() if os.path.isfile(path) else ""
    if current == value and os.path.isfile(output) and not args.force:
        print("[%s %s] up to date" % (args.level, args.stage), flush=True)
        return
    if args.touch:
        if not os.path.isfile(output):
            sys.exit("error: %s is missing, so %s cannot be marked as built" % (output, args.stage))
        with open(path, "w") as handle:
            handle.write(value + "\n")
        print("[%s %s] marked up to date without running" % (args.level, args.stage), flush=True)
        return

    # Drop the stamps of this stage and every later one before running
    later_stages = list(ABSTRACTS) if args.stage in ABSTRACTS else ORDER[ORDER.index(args.stage):]
    for later in later_stages:
        if os.path.isfile(stamp_path(args.level, later)):
            os.remove(stamp_path(args.level, later))
    log = os.path.join(work(args.level), "%s.log" % args.stage)
    if os.path.isfile(log):
        os.remove(log)
    print("[%s %s] running, log %s" % (args.level, args.stage, os.path.relpath(log, ROOT)), flush=True)
    start = time.time()
    execute(args.level, args.stage, environment, log)
    with open(path, "w") as handle:
        handle.write(value + "\n")
    print("[%s %s] done in %.1f min" % (args.level, args.stage, (time.time() - start) / 60), flush=True)


if __name__ == "__main__":
    main()
