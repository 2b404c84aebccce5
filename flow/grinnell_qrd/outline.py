#!/usr/bin/env python3
# grinnell_qrd floorplan plan

import argparse
import math
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Macro and band sizes in um
SRAM = (683.1, 416.54)
EDGE_CHANNEL = 40.0
SRAM_GAP = 60.0
# Spines: sized first by their use on the routed top of release 1.0.1
# (runs/top_plan_1_1.rst) at 130 and 260 um, and then given 40 and 70 um
# more, which took the first global route of the placed top from 3.06 to
# 2.82 m of wire (runs/route_1_1.rst)
SOUTH_SPINE = 170.0
NORTH_SPINE = 330.0
BAND_MARGIN = 2.5
ENGINE_CHANNEL = 40.0
INGEST_WIDTH = 250.0
# Back-substitution and the readout register sit east of the macro rows
EAST_CORNER = 150.0
EAST_CHANNEL = 40.0
ENGINE_MARGIN = 2.30

# Grids: the read port edge of each SRAM sits 0.8 um above a multiple of
# 6.9 um, which routed where other offsets overflowed.
SITE = 0.46
ROW = 2.72
PORT_PITCH = 6.9
PORT_OFFSET = 0.8


def up(value, grid, base=0.0):
    return base + math.ceil(round((value - base) / grid, 6)) * grid


def down(value, grid, base=0.0):
    return base + math.floor(round((value - base) / grid, 6)) * grid


def phase(value):
    return value % PORT_PITCH


def engine_size(lef):
    if not os.path.isfile(lef):
        sys.exit("error: missing %s, run the engine's abstract first" % lef)
    with open(lef) as handle:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
    if not found:
        sys.exit("error: no SIZE in %s" % lef)
    return float(found.group(1)), float(found.group(2))


def macro_columns():
    """West edges of the three macro columns, and the core's east edge that they and the east corner set."""
    core_left = up(5 * SITE, SITE)
    columns = [round(up(EDGE_CHANNEL, SITE), 3)]
    for _ in range(2):
        columns.append(round(up(columns[-1] + SRAM[0] + SRAM_GAP, SITE), 3))
    core_right = up(columns[-1] + SRAM[0] + EDGE_CHANNEL + EAST_CORNER, SITE, core_left)
    return core_left, columns, core_right


def fitting_engine_width():
    """The widest engine whose band, with the ingest and the channels, fits the core's width.

    The engine's core margin is 2.30 um a side, and its core width lies on the site grid.
    """
    _, _, core_right = macro_columns()
    room = (core_right - up(INGEST_WIDTH, SITE) - 3 * ENGINE_CHANNEL - EAST_CHANNEL) / 4
    return round(down(room - 2 * ENGINE_MARGIN, SITE) + 2 * ENGINE_MARGIN, 2)


def main():
    parser = argparse.ArgumentParser(description="die, core and macro places of the top level")
    parser.add_argument("--engine-lef", default=os.path.join(ROOT, "build/flow/qrd_engine/abstract/qrd_engine.lef"))
    parser.add_argument("--engine-width", action="store_true", help="print the engine's die width and stop")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.engine_width:
        print("%.2f" % fitting_engine_width())
        return
    if not args.out:
        parser.error("--out is required")
    engine_width, engine_height = engine_size(args.engine_lef)
    sram_width, sram_height = SRAM

    # Rows fill the die but for a one-row margin. The south row sits in from
    # the die edge by the channel, with its read port edge on the port grid.
    core_bottom = ROW
    candidates = [EDGE_CHANNEL + (PORT_OFFSET - (EDGE_CHANNEL + sram_height)) % PORT_PITCH + k * PORT_PITCH for k in (-1, 0)]
    south_y = round(min(candidates, key=lambda y: abs(y - EDGE_CHANNEL)), 3)

    # Spines and the engine band
    band_bottom = south_y + sram_height + SOUTH_SPINE
    engine_y = up(band_bottom + BAND_MARGIN, ROW, core_bottom)
    band_top = engine_y + engine_height + BAND_MARGIN

    # North row in MX: its read port edge is the bottom one
    north_y = band_top + NORTH_SPINE
    north_y = round(north_y + (PORT_OFFSET - north_y) % PORT_PITCH, 3)
    die_top = round(north_y + sram_height + EDGE_CHANNEL, 2)
    core_top = down(die_top - ROW, ROW, core_bottom)

    # Columns of macros and engines
    core_left, columns, core_right = macro_columns()
    engines = [round(up(INGEST_WIDTH, SITE), 3)]
    for _ in range(3):
        engines.append(round(down(engines[-1] + engine_width + ENGINE_CHANNEL, SITE), 3))
    east = core_right - (engines[-1] + engine_width)
    if east < EAST_CHANNEL:
        core_right = up(engines[-1] + engine_width + EAST_CHANNEL, SITE, core_left)
        print("note: the engine band sets the width; the east macros are %.2f um from the core edge"
              % (core_right - columns[-1] - sram_width))
        east = core_right - (engines[-1] + engine_width)
    die_right = round(core_right + core_left, 2)

    # Report the plan
    print("engine %.2f x %.2f um" % (engine_width, engine_height))
    print("die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" % (die_right, die_top, core_left, core_bottom, core_right, core_top))
    print("south row y %.3f (read edge %.2f above the port grid), north row y %.3f (%.2f)"
          % (south_y, phase(south_y + sram_height), north_y, phase(north_y)))
    print("engine band y %.2f to %.2f, engines at x %s, east channel %.1f um, east corner %.1f um"
          % (engine_y, engine_y + engine_height, " ".join("%.2f" % x for x in engines), east,
             core_right - columns[-1] - sram_width - EDGE_CHANNEL))

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/grinnell_qrd/outline.py from the engine's abstract\n")
        handle.write("export DIE_AREA = 0 0 %.2f %.2f\n" % (die_right, die_top))
        handle.write("export CORE_AREA = %.2f %.2f %.2f %.2f\n" % (core_left, core_bottom, core_right, core_top))
        handle.write("export QRD_SOUTH_ROW = %.3f\n" % south_y)
        handle.write("export QRD_NORTH_ROW = %.3f\n" % north_y)
        handle.write("export QRD_SRAM_COLUMNS = %s\n" % " ".join("%.3f" % x for x in columns))
        handle.write("export QRD_ENGINE_ROW = %.3f\n" % engine_y)
        handle.write("export QRD_ENGINE_COLUMNS = %s\n" % " ".join("%.3f" % x for x in engines))
        handle.write("export QRD_EDGE_CHANNEL = %.2f\n" % EDGE_CHANNEL)
        handle.write("export QRD_CLOCK_PIN = left %.4f\n" % (((band_top + north_y) / 2) / die_top))
    print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
