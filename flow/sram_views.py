#!/usr/bin/env python3
# Run-time macro views

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros")
LIMITED_BUSES = {"addr0", "wmask0", "addr1"}


def read(path):
    if not os.path.isfile(path):
        sys.exit("error: missing %s" % path)
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print("wrote %s" % path, flush=True)


# Give every signal input an antenna gate area, so that the router protects
# the nets into the macro. The kit's LEF states none.
def lef_copy(text, gate_area, diodes=None):
    pins = 0
    lines = []
    name = None
    for line in text.splitlines():
        if line.strip().startswith("VERSION "):
            line = "VERSION 5.7 ;"
        if line.strip().startswith("NAMESCASESENSITIVE"):
            continue
        lines.append(line)
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            name = opened.group(1)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            lines.append("%sANTENNAGATEAREA %.2f ;" % (indent, gate_area))
            if diodes and name in diodes:
                lines.append("%sANTENNADIFFAREA %.4f ;" % (indent, diodes[name]))
            pins += 1
    if pins == 0:
        sys.exit("error: no input pin found in the LEF")
    return "\n".join(lines) + "\n", pins


# Drop the 0.04 ns max_transition of the address and mask buses. The flow's
# repair stops on it at the slow corner, and the SDC sets its own limit.
def lib_copy(text):
    removed = []
    lines = []
    bus = None
    for line in text.splitlines():
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened:
            bus = opened.group(1)
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed.append(bus)
            continue
        lines.append(line)
    if sorted(removed) != sorted(LIMITED_BUSES):
        sys.exit("error: expected a 0.04 ns limit on %s, found %s" % (sorted(LIMITED_BUSES), removed))
    return "\n".join(lines) + "\n", removed


def main():
    parser = argparse.ArgumentParser(description="run-time copies of the SRAM's LEF and Liberty")
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--gate-area", type=float, default=0.06)
    parser.add_argument("--diodes", help="pins of the abstract with a diode inside, and its area")
    parser.add_argument("--abstract", help="add antenna gate areas to this abstract LEF in place")
    args = parser.parse_args()

    # Abstracts written by OpenROAD carry no antenna values either
    if args.abstract:
        diodes = {}
        if args.diodes:
            for line in read(args.diodes).splitlines():
                pin, area = line.split()
                diodes[pin] = float(area)
        lef, pins = lef_copy(read(args.abstract), args.gate_area, diodes)
        write(args.abstract, lef)
        print("%d input pins got ANTENNAGATEAREA %.2f, %d an ANTENNADIFFAREA" % (pins, args.gate_area, len(diodes)))
        return

    os.makedirs(args.out, exist_ok=True)

    lef, pins = lef_copy(read(os.path.join(KIT, "lef", MACRO + ".lef")), args.gate_area)
    write(os.path.join(args.out, MACRO + ".lef"), lef)
    print("%d input pins got ANTENNAGATEAREA %.2f" % (pins, args.gate_area))

    lib, buses = lib_copy(read(os.path.join(KIT, "lib", MACRO + "_TT_1p8V_25C.lib")))
    write(os.path.join(args.out, MACRO + "_TT_1p8V_25C.lib"), lib)
    print("removed max_transition on %s" % " ".join(buses))


if __name__ == "__main__":
    main()
