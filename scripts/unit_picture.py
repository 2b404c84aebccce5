#!/usr/bin/env python3
# Picture of a placed or routed level: cells coloured by unit, and the clock tree

import argparse
import collections
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Write every instance with its box, every signal net of at most MAX_PINS pins
# with its instances, and every clock net with its driver and sinks. Then name
# the driver of every hierarchical net and the cells on every short port net,
# which only the engine's units use.
DUMP = r"""
read_db {odb}
set block [ord::get_db_block]
set micron [expr {{double([$block getDbUnitsPerMicron])}}]
set out [open {dump} w]
puts $out "block [$block getName]"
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
      append line " $kind [expr {{$x / $micron}}] [expr {{$y / $micron}}] [[$iterm getInst] getName]"
    }}
    puts $out $line
  }} elseif {{[$net getSigType] eq "SIGNAL" && [llength $iterms] <= {max_pins}}} {{
    puts $out "net [lsort -unique [lmap iterm $iterms {{ [$iterm getInst] getName }}]]"
  }}
  if {{[string first . [$net getName]] >= 0}} {{
    foreach iterm $iterms {{
      if {{[$iterm isOutputSignal]}} {{
        puts $out "driver [$net getName] [[$iterm getInst] getName]"
      }}
    }}
  }}
}}
foreach bterm [$block getBTerms] {{
  set net [$bterm getNet]
  if {{$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > {max_pins}}} continue
  foreach iterm [$net getITerms] {{
    puts $out "port [[$iterm getInst] getName]"
  }}
}}
close $out
"""

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22",
           "#7f7f7f"]

# Engine units by the prefix of an instance or net name, from the hierarchy
# of qrd_engine
ENGINE_PREFIXES = [
    ("u_boundary.", "boundary cell"),
    ("u_internal.", "internal cell"),
    ("g_slot", "context slots and shadows"),
    ("g_shadow", "context slots and shadows"),
]
ENGINE_COLOURS = collections.OrderedDict([
    ("boundary cell", "#1f77b4"),
    ("internal cell", "#ff7f0e"),
    ("context slots and shadows", "#2ca02c"),
    ("port cells", "#d62728"),
    ("clock tree", "#000000"),
    ("other", "#b0b0b0"),
])


def unit_of(name):
    head = name.split(".", 1)[0].split("/", 1)[0]
    return head if "." in name and head.startswith("u_") else None


def engine_unit_of(name):
    for prefix, unit in ENGINE_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def read_dump(path):
    dump = {"block": None, "die": None, "boxes": {}, "macros": {}, "nets": [], "clocks": [], "drivers": [],
            "ports": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "block":
                dump["block"] = words[1]
            elif words[0] == "die":
                dump["die"] = [float(value) for value in words[1:]]
            elif words[0] == "inst":
                box = [float(value) for value in words[3:7]]
                (dump["macros"] if words[2] == "1" else dump["boxes"])[words[1]] = box
            elif words[0] == "net":
                dump["nets"].append(words[1:])
            elif words[0] == "clock":
                points = words[1:]
                dump["clocks"].append([(points[i], float(points[i + 1]), float(points[i + 2]), points[i + 3])
                                       for i in range(0, len(points), 4)])
            elif words[0] == "driver":
                dump["drivers"].append((words[1], words[2]))
            elif words[0] == "port":
                dump["ports"].add(words[1])
            else:
                sys.exit("error: unparsed line in the dump: %s" % line.strip())
    if dump["die"] is None or not dump["boxes"]:
        sys.exit("error: the dump has no die or no cells")
    return dump


def spread(label, nets, boxes, mute=()):
    # Give each unnamed cell the unit of most of its neighbours, repeated
    # until nothing changes. Cells whose unit is in mute cast no vote.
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
            votes = collections.Counter(label[other] for other in others
                                        if label[other] is not None and label[other] not in mute)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)


def top_units(dump):
    boxes = dump["boxes"]
    label = {name: unit_of(name) for name in boxes}
    spread(label, dump["nets"], boxes)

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
    return label, units, colours, counts


def engine_units(dump):
    boxes = dump["boxes"]

    # Seed the units from instance names, then from the hierarchical nets a
    # cell drives, since flat synthesis left most gates unnamed
    label = {name: engine_unit_of(name) for name in boxes}
    for net, driver in dump["drivers"]:
        if driver in label and label[driver] is None:
            label[driver] = engine_unit_of(net)

    # Seed the engine's own registers (issue, op pipeline, operand, input and
    # output registers) as other, so that their logic is not taken into a unit
    for name in boxes:
        if label[name] is None and "$_" in name and "." not in name:
            label[name] = "other"

    # Mark the port buffers and the clock tree's own cells (buffers, inverters
    # and dummy loads), which cast no vote. Clock gates keep their unit.
    for points in dump["clocks"]:
        for kind, _, _, name in points:
            if kind != "R" and name in label and label[name] is None:
                label[name] = "clock tree"
    for name in dump["ports"]:
        if name in label:
            label[name] = "port cells"

    # Strip the braces that Tcl puts around names with brackets or dollars
    nets = [[name.strip("{}") for name in names] for names in dump["nets"]]
    spread(label, nets, boxes, mute=("port cells", "clock tree"))

    for name, value in label.items():
        if value is None:
            label[name] = "other"
    counts = collections.Counter(label.values())
    units = [unit for unit in ENGINE_COLOURS if counts[unit]]
    return label, units, dict(ENGINE_COLOURS), counts


# Unit map of each level, whether its picture has a legend, and whether it
# draws the clock wires to registers. The engine's picture leaves them out,
# because the wires to its gated slot registers hide the slots.
Level = collections.namedtuple("Level", "units legend leaves")
LEVELS = {
    "grinnell_qrd": Level(top_units, False, True),
    "qrd_engine": Level(engine_units, True, False),
}


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells by unit and its clock tree to a PNG picture.")
    parser.add_argument("odb", help="OpenROAD database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--size", type=int, default=900, help="width of the picture in pixels")
    parser.add_argument("--max-pins", type=int, default=40, help="longest net followed when giving cells a unit")
    parser.add_argument("--level", choices=sorted(LEVELS),
                        help="unit map to use (default: from the database's block name)")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit("error: missing %s" % args.odb)

    work = tempfile.mkdtemp(prefix="unit_picture_")
    dump_file = os.path.join(work, "dump.txt")
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP.format(odb=args.odb, dump=dump_file, max_pins=args.max_pins))
    print("unit_picture: reading %s" % args.odb)
    subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2", script], check=True, stdout=subprocess.DEVNULL)
    if not os.path.isfile(dump_file):
        sys.exit("error: openroad wrote no dump")
    dump = read_dump(dump_file)
    shutil.rmtree(work)

    level = args.level or dump["block"]
    if level not in LEVELS:
        sys.exit("error: no unit map for block %s, give --level" % level)
    print("unit_picture: units of %s" % level)
    style = LEVELS[level]
    label, units, colours, counts = style.units(dump)
    print("unit_picture: %s" % ", ".join("%s %d" % (unit, counts[unit]) for unit in units))
    die = dump["die"]
    boxes = dump["boxes"]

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
    text_layer = layout.layer(104, 0)

    def box(values):
        return db.DBox(values[0], values[1], values[2], values[3])

    top.shapes(die_layer).insert(box(die))
    for name, values in boxes.items():
        top.shapes(layers[label[name] or "other"]).insert(box(values))
    for values in dump["macros"].values():
        top.shapes(macro_layer).insert(box(values))

    # The tree's own nets (to buffers, gates and macros) bold, the leaves to
    # registers thin. Without leaves, only the wires to cells that drive a
    # clock net or to dummy loads are drawn.
    gates = set(name for points in dump["clocks"] for kind, _, _, name in points if kind == "D")
    for points in dump["clocks"]:
        drivers = [(x, y) for kind, x, y, _ in points if kind == "D"]
        if not drivers:
            continue
        x0, y0 = drivers[0]
        trunk = any(kind == "T" for kind, _, _, _ in points) or not style.leaves
        width = (die[2] - die[0]) / (900.0 if trunk else 3000.0)
        for kind, x, y, name in points:
            if kind == "D" or (kind == "R" and name not in gates and not style.leaves):
                continue
            path = db.DPath([db.DPoint(x0, y0), db.DPoint(x, y0), db.DPoint(x, y)], width)
            top.shapes(clock_layer if trunk else leaf_layer).insert(path)

    # Draw a legend east of the die, a swatch and a name for each unit
    frame = box(die)
    if style.legend:
        generator = db.TextGenerator.default_generator()
        step = (die[3] - die[1]) / 30.0
        text_height = step * 0.45
        x = die[2] + step
        y = die[3] - step
        for unit in units:
            top.shapes(layers[unit]).insert(db.DBox(x, y - text_height, x + text_height * 1.6, y))
            text = generator.text(unit, layout.dbu, text_height / generator.dheight())
            offset = db.Vector(int((x + text_height * 2.4) / layout.dbu), int((y - text_height) / layout.dbu))
            top.shapes(text_layer).insert(text.moved(offset))
            y -= step
        frame += top.dbbox()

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
    if style.legend:
        show(text_layer, "#000000")
    view.zoom_box(frame.enlarged(10, 10))
    height = int(args.size * frame.height() / frame.width())
    view.save_image(args.png, args.size, height)
    if not os.path.isfile(args.png):
        sys.exit("error: no picture written")
    print("unit_picture: wrote %s, %d x %d; colours: %s" % (
        args.png, args.size, height, ", ".join("%s %s" % (unit, colours[unit]) for unit in units)))


if __name__ == "__main__":
    main()
