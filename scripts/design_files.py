#!/usr/bin/env python3
# Design file lists

import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PACKAGE = "rtl/qrd_pkg.sv"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.M | re.S)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def scan():
    modules = {}
    uses = {}
    for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))):
        name = os.path.relpath(path, ROOT)
        with open(path) as handle:
            text = strip_comments(handle.read())
        for module in MODULE.findall(text):
            modules[module] = name
        uses[name] = set(INSTANCE.findall(text))
    return modules, uses


# Order the files under a top so that every module follows what it uses.
def ordered(top, modules, uses):
    if top not in modules:
        sys.exit("error: no module %s in rtl/" % top)
    order = []

    def visit(name, trail):
        if name in order:
            return
        if name in trail:
            sys.exit("error: %s instantiates itself through %s" % (name, " ".join(trail)))
        for used in sorted(uses[name]):
            if used in modules and modules[used] != name:
                visit(modules[used], trail + [name])
        order.append(name)

    visit(modules[top], [])
    return [PACKAGE] + [name for name in order if name != PACKAGE]


def main():
    parser = argparse.ArgumentParser(description="write the RTL file lists of the design descriptions")
    parser.add_argument("--check", action="store_true", help="only report lists that are out of date")
    args = parser.parse_args()
    modules, uses = scan()
    top = ordered("grinnell_qrd", modules, uses)
    engine = ordered("qrd_engine", modules, uses)
    rest = [name for name in top if name not in engine]
    stale = 0
    for level, files, bench_files in (("grinnell_qrd", top, None), ("qrd_engine", engine, rest)):
        path = os.path.join(ROOT, "designs", level + ".json")
        with open(path) as handle:
            design = json.load(handle)
        wanted = dict(design, files=files)
        if bench_files is not None:
            bench = design["bench"]
            wanted["bench"] = dict(bench, files=bench_files + [name for name in bench["files"] if not name.startswith("rtl/")])
        if wanted == design:
            print("%s: %d files, up to date" % (os.path.relpath(path, ROOT), len(files)))
            continue
        stale += 1
        if args.check:
            print("%s: file list out of date" % os.path.relpath(path, ROOT))
            continue
        with open(path, "w") as handle:
            json.dump(wanted, handle, indent=2)
            handle.write("\n")
        print("%s: %d files written" % (os.path.relpath(path, ROOT), len(files)))
    if args.check and stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
