#!/usr/bin/env python3
# Hand-off view check

import argparse
import concurrent.futures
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
SUFFIXES = (".gds", ".lef", "_slow.lib", "_typ.lib", "_fast.lib", ".v", ".pg.v", ".spef", ".func.sdc", ".shift.sdc")
FIGURE = re.compile(r"^views: (\S+) (func|shift) (\S+) (setup|hold) (-?\d+\.\d+)$")
NOTE = re.compile(r"^views: (\S+) (func|shift|netlist) (linked|lef pins|spef unannotated|period|liberty|supplies|done)\b")
TREE = re.compile(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)')


class Failure(Exception):
    pass


def views_of(level):
    return [level + suffix for suffix in SUFFIXES]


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


# Read the clock insertion delay of each timing model, which must fall from ss to ff
def check_models(folder, level):
    delays = []
    for corner, view in CORNERS:
        path = os.path.join(folder, "%s_%s.lib" % (level, view))
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^\s*library\s*\(\s*%s_%s\s*\)" % (level, view), text, re.M):
            raise Failure("%s does not define library %s_%s" % (path, level, view))
        tree = dict(TREE.findall(text))
        if set(tree) != {"min", "max"}:
            raise Failure("%s has no clock tree path on clk" % path)
        delays.append((corner, float(tree["min"]), float(tree["max"])))
        print("check_views: %s clk insertion delay at %s %.3f to %.3f ns" % (level, corner, delays[-1][1], delays[-1][2]),
              flush=True)
    late = [delay for _, _, delay in delays]
    if not late[0] > late[1] > late[2]:
        raise Failure("%s insertion delays do not fall from ss to ff (%s); were the models written in one session?"
                      % (level, ", ".join("%.3f" % delay for delay in late)))
    return delays


def session(args, level, mode):
    log = os.path.join(args.out, "%s-%s.log" % (level, mode))
    environment = dict(os.environ, QRD_LEVEL=level, QRD_VIEW_MODE=mode, QRD_VIEWS=args.views,
                       QRD_SRAM_VIEWS=args.sram_views)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(ROOT, "scripts", "check_views.tcl")]
    print("check_views: %s %s started, log %s" % (level, mode, log), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except FileNotFoundError:
        raise Failure("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure("%s %s timed out after %d s, log %s" % (level, mode, args.timeout, log))
    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("[ERROR")] + [line for line in lines if line.startswith("Error")]
    if result.returncode or errors:
        raise Failure("%s %s: %s (exit %d), log %s" % (level, mode, errors[0] if errors else "openroad failed",
                                                      result.returncode, log))
    figures = {}
    done = False
    for line in lines:
        if not line.startswith("views: "):
            continue
        found = FIGURE.match(line)
        if found:
            figures[(found.group(3), found.group(4))] = float(found.group(5))
        elif NOTE.match(line):
            done = done or line.endswith(" done")
            print("check_views: %s" % line[len("views: "):], flush=True)
        else:
            raise Failure("unparsed line in %s: %s" % (log, line))
    if not done:
        raise Failure("%s %s stopped before its end, log %s" % (level, mode, log))
    if mode != "netlist":
        wanted = {(corner, check) for corner, _ in CORNERS for check in ("setup", "hold")}
        if set(figures) != wanted:
            raise Failure("%s lacks %s" % (log, ", ".join("%s %s" % item for item in sorted(wanted - set(figures)))))
    return figures


def main():
    parser = argparse.ArgumentParser(description="load every hand-off view in OpenROAD and report its timing")
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "handoff"),
                        help="folder with one folder of views per level")
    parser.add_argument("--sram-views", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--out", help="folder for the session logs, by default logs/check in the views folder")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.out = args.out or os.path.join(args.views, "logs", "check")
    os.makedirs(args.out, exist_ok=True)
    failures = ["%s is not set" % variable for variable in ("PDK_ROOT", "FLOW_HOME") if not os.environ.get(variable)]
    tools = not failures

    # Look for every view, and skip the sessions of a level that lacks one
    needed = {"qrd_engine": [], "grinnell_qrd": [os.path.join("qrd_engine", name) for name in views_of("qrd_engine")
                                                 if name.endswith((".lef", ".lib"))]}
    needed["grinnell_qrd"].append(os.path.join(args.sram_views, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"))
    runnable = []
    for level in LEVELS:
        folder = os.path.join(args.views, level)
        paths = [os.path.join(folder, name) for name in views_of(level)]
        paths += [os.path.join(args.views, name) for name in needed[level]]
        missing = [path for path in paths if not os.path.isfile(path) or not os.path.getsize(path)]
        for path in missing:
            failures.append("missing or empty view %s" % path)
        print("check_views: %s has %d of %d views" % (level, len(paths) - len(missing), len(paths)), flush=True)
        if missing:
            continue
        try:
            check_gds(os.path.join(folder, level + ".gds"), level)
            check_models(folder, level)
        except (Failure, OSError) as error:
            failures.append(str(error))
            continue
        runnable.append(level)

    # Load the views in OpenROAD, one mode of one level per session
    sessions = [(level, mode) for level in runnable for mode in ("netlist",) + MODES] if tools else []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        running = {pool.submit(session, args, level, mode): (level, mode) for level, mode in sessions}
        for future in concurrent.futures.as_completed(running):
            try:
                results[running[future]] = future.result()
            except Failure as error:
                failures.append(str(error))

    # Report the timing of each mode and corner
    rows = []
    for level in LEVELS:
        for mode in MODES:
            figures = results.get((level, mode))
            if figures is None:
                continue
            for corner, _ in CORNERS:
                rows.append("%-13s %-6s %-13s %9.3f %9.3f" % (level, mode, corner, figures[(corner, "setup")],
                                                               figures[(corner, "hold")]))
    if rows:
        header = "%-13s %-6s %-13s %9s %9s" % ("level", "mode", "corner", "setup ns", "hold ns")
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write("\n".join([header] + rows) + "\n")
        print("check_views: worst slack from the hand-off views, reported and not judged")
        for row in [header] + rows:
            print("check_views:   %s" % row)
    for failure in failures:
        print("check_views: FAIL %s" % failure)
    print("check_views: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
