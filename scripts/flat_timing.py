#!/usr/bin/env python3
# Flat timing across the partition edge

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
CHECKS = ["setup", "hold", "boundary setup", "boundary hold"] + \
    ["%s %s" % (engine, check) for engine in ENGINES for check in ("setup", "hold")]
LINE = re.compile(r"^flat: (\S+) (\S+) (setup|hold|boundary setup|boundary hold|u_engine\d (?:setup|hold)) "
                  r"(-?\d+\.\d+)\s*$")


def level_files(signoff, level, corner):
    base = os.path.join(signoff, level)
    return os.path.join(base, "layout", "final.v"), os.path.join(base, "parasitics", corner + ".spef")


def session(args, mode, corner):
    top_netlist, top_spef = level_files(args.signoff, "grinnell_qrd", corner)
    engine_netlist, engine_spef = level_files(args.signoff, "qrd_engine", corner)
    for path in (top_netlist, top_spef, engine_netlist, engine_spef):
        if not os.path.isfile(path):
            sys.exit("error: missing %s; run signoff on both levels first" % path)
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, QRD_ROOT=ROOT, QRD_FLAT_OUT=args.out,
                       QRD_TOP_NETLIST=top_netlist, QRD_TOP_SPEF=top_spef,
                       QRD_ENGINE_NETLIST=engine_netlist, QRD_ENGINE_SPEF=engine_spef)
    log = os.path.join(args.out, "%s-%s.log" % (mode, corner))
    print("flat_timing: %s at %s, log %s" % (mode, corner, os.path.relpath(log, ROOT)), flush=True)
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=ROOT, timeout=args.timeout)
    except FileNotFoundError:
        sys.exit("error: sta is not on PATH")
    except subprocess.TimeoutExpired:
        sys.exit("error: sta timed out after %d s, log %s" % (args.timeout, log))
    with open(log) as handle:
        text = handle.read()
    if result.returncode:
        sys.stdout.write(text[-3000:])
        sys.exit("error: sta failed (exit %d), log %s" % (result.returncode, log))
    figures = {}
    for line in text.splitlines():
        if line.startswith("flat: ") and not line.startswith("flat: written"):
            found = LINE.match(line)
            if not found:
                sys.exit("error: unparsed line in %s: %s" % (log, line))
            figures[found.group(3)] = float(found.group(4))
    missing = set(CHECKS) - set(figures)
    if missing:
        sys.exit("error: %s lacks %s" % (log, ", ".join(sorted(missing))))
    return figures


def main():
    parser = argparse.ArgumentParser(description="time the top flat with its engine netlists and parasitics")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"),
                        help="folder that holds each level's sign-off run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flat"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Time each mode at each corner in a session of its own
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures = session(args, mode, corner)
            rows.append((mode, corner, figures))
            print("flat_timing: %s %s setup %+.3f hold %+.3f, across the edge setup %+.3f hold %+.3f"
                  % (mode, corner, figures["setup"], figures["hold"], figures["boundary setup"],
                     figures["boundary hold"]), flush=True)
            for engine in ENGINES:
                print("flat_timing: %s %s %s across its edge setup %+.3f hold %+.3f"
                      % (mode, corner, engine, figures[engine + " setup"], figures[engine + " hold"]), flush=True)

    # Judge the slack
    failing = [(mode, corner, name, value) for mode, corner, figures in rows
               for name, value in figures.items() if value < 0.0]
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        for mode, corner, figures in rows:
            handle.write("%s %s %s\n" % (mode, corner, " ".join(
                "%s=%.3f" % (name.replace(" ", "_"), value) for name, value in sorted(figures.items()))))
    for mode, corner, name, value in failing:
        print("flat_timing: FAIL %s %s %s slack %.3f ns" % (mode, corner, name, value))
    print("flat_timing: %s" % ("FAIL" if failing else "PASS"))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
