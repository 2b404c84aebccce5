#!/usr/bin/env python3
# Picture of a placed or routed level: cells coloured by unit, and the clock tree

import argparse
import collections
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Write every instance with its box, every signal net of at most MAX_PINS pins
# with its instances, and every clock net with its driver and sinks
DUMP = r"""
read_db {odb}
set block [ord::get_db_block]
set micron [expr {{double([$block getDbUnitsPerMicron])}}]
set out [open {dump} w]
set die [$block getDieArea]
puts $out "die [expr {{[$die xMin] / $micron}}] [expr {{[$die yMin] / $micron}}] [expr {{[$die xMax] / $micron}}] [expr {{[$die yMax] / $micron}}]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master isFiller] || [$master getType] in {{CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}}} continue
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [expr {{[$master isBlock] ? 1 : 0}}] [expr {{[$box xMin] / $micron}}] [expr {{[$box yMin] / $micron}}] [expr {{[$box xMax] / $micron}}] [expr {{[$box yMax] / $micron}}]"
}}
foreach net [$block getNets] {{
  if {{[$net isSpecial]}} continue
  set iterms [$net getITerms]
  if {{[$net getSigType] eq "CLOCK"}} {{
    set line "clock"
    foreach iterm $iterms {{
      lassign [[$iterm getInst] getLocation] x y
      set kind [expr {{[$iterm isOutputSignal] ? "D" : ([[[$iterm getInst] getMaster] isSequential] ? "R" : "T")}}]
      lappend line $kind [expr {{$x / $micron}}] [expr {{$y / $micron}}]
    }}
    puts $out $line
  }} elseif {{[$net getSigType] eq "SIGNAL" && [llength $iterms] <= {max_pins}}} {{
    puts $out "net [lsort -unique [lmap iterm $iterms {{ [$iterm getInst] getName }}]]"
  }}
}}
close $out
"""

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22",
           "#7f7f7f"]


def unit_of(name):
    head = name.split(".", 1)[0].split("/", 1)[0]
    return head if "." in name and head.startswith("u_") else None


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells by unit and its clock tree to a PNG picture.")
    parser.add_argument("odb", help="OpenROAD database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--size", type=int, default=900, help="width of the picture in pixels")
    parser.add_argument("--max-pins", type=int, default=40, help="longest net followed when giving cells a unit")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit("error: missing %s" % args.odb)

    work = tempfile.mkdtemp(prefix="unit_picture_")
    dump = os.path.join(work, "dump.txt")
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP.format(odb=args.odb, dump=dump, max_pins=args.max_pins))
    print("unit_picture: reading %s" % args.odb)
    subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2", script], check=True, stdout=subprocess.DEVNULL)
    if not os.path.isfile(dump):
        sys.exit("error: openroad wrote no dump")

    die = None
    boxes = {}
    macros = {}
    nets = []
    clocks = []
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = [float(value) for value in words[1:]]
            elif words[0] == "inst":
                box = [float(value) for value in words[3:7]]
                (macros if words[2] == "1" else boxes)[words[1]] = box
            elif words[0] == "net":
                nets.append(words[1:])
            elif words[0] == "clock":
                points = words[1:]
                clocks.append([(points[i], float(points[i + 1]), float(points[i + 2])) for i in range(0, len(points), 3)])
            else:
                sys.exit("error: unparsed line in the dump: %s" % line.strip())
    if die is None or not boxes:
        sys.exit("error: the dump has no die or no cells")

    # Give each unnamed cell the unit of most of its neighbours, repeated
    # until nothing changes, starting from the cells that keep a unit's name
    label = {name: unit_of(name) for name in boxes}
    neighbours = collections.defaultdict(list)
    for names in nets:
        for name in names:
            if name in boxes and label.get(name) is None:
                neighbours[name].extend(other for other in names if other != name and other in boxes)
    for _ in range(200):
        found = {}
        for name, others in neighbours.items():
            if label[name] is not None:
                continue
            votes = collections.Counter(label[other] for other in others if label[other] is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
    # Units of a few cells (wrappers, the reset synchronizer) are drawn grey
    counts = collections.Counter(value or "other" for value in label.values())
    small = [unit for unit, count in counts.items() if count < 50]
    for name, value in label.items():
        if value in small:
            label[name] = None
    counts = collections.Counter(value or "other" for value in label.values())
    units = sorted(unit for unit in counts if unit != "other") + ["other"]
    colours = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units[:-1])}
    colours["other"] = "#b0b0b0"
    print("unit_picture: %s" % ", ".join("%s %d" % (unit, counts[unit]) for unit in units))

    # Draw: one layer for each unit, one for macros, one for the clock
    import klayout.db as db
    import klayout.lay as lay
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
    macro_layer = layout.layer(100, 0)
    clock_layer = layout.layer(101, 0)
    leaf_layer = layout.layer(103, 0)
    die_layer = layout.layer(102, 0)

    def box(values):
        return db.DBox(values[0], values[1], values[2], values[3])

    top.shapes(die_layer).insert(box(die))
    for name, values in boxes.items():
        top.shapes(layers[label[name] or "other"]).insert(box(values))
    for values in macros.values():
        top.shapes(macro_layer).insert(box(values))
    # The tree's own nets (to buffers, gates and macros) bold, the leaves to
    # registers thin
    for points in clocks:
        drivers = [(x, y) for kind, x, y in points if kind == "D"]
        if not drivers:
            continue
        x0, y0 = drivers[0]
        trunk = any(kind == "T" for kind, _, _ in points)
        width = (die[2] - die[0]) / (900.0 if trunk else 3000.0)
        for kind, x, y in points:
            if kind != "D":
                path = db.DPath([db.DPoint(x0, y0), db.DPoint(x, y0), db.DPoint(x, y)], width)
                top.shapes(clock_layer if trunk else leaf_layer).insert(path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()

    def show(layer, colour, fill=True, dither=0):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layer_info(layer), index + 1)
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    def layer_info(layer):
        return layout.get_info(layer).layer

    view.clear_layers()
    for unit in units:
        show(layers[unit], colours[unit])
    show(macro_layer, "#404040", fill=False)
    show(die_layer, "#000000", fill=False)
    show(leaf_layer, "#a0a0a0")
    show(clock_layer, "#000000")
    view.zoom_box(box(die).enlarged(10, 10))
    height = int(args.size * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.size, height)
    if not os.path.isfile(args.png):
        sys.exit("error: no picture written")
    print("unit_picture: wrote %s, %d x %d; colours: %s" % (
        args.png, args.size, height, ", ".join("%s %s" % (unit, colours[unit]) for unit in units)))


if __name__ == "__main__":
    main()
