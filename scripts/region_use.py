# Use of die regions and unit spans on a placed or routed database
#
# Run as: openroad -python -exit scripts/region_use.py DATABASE [NAME=X0,Y0,X1,Y1 ...]

import collections
import os
import sys

import odb


def segments(block, unit):
    """Every straight routed wire segment: layer name, x0, y0, x1, y1 in um."""
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        previous = None
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                previous = None
                continue
            if step not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                continue
            x, y = (value / unit for value in decoder.getPoint()[:2])
            layer = decoder.getLayer()
            if previous is not None and layer is not None and (x, y) != previous:
                yield layer.getName(), previous[0], previous[1], x, y
            previous = (x, y)


def clipped(box, x0, y0, x1, y1):
    """Length of a horizontal or vertical segment inside box."""
    left, bottom, right, top = box
    if y0 == y1 and bottom <= y0 <= top:
        return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if x0 == x1 and left <= x0 <= right:
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    return 0.0


def main():
    if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
        sys.exit("region_use: give a database that exists")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    boxes = {}
    for spec in sys.argv[2:]:
        name, values = spec.split("=")
        boxes[name] = tuple(float(value) for value in values.split(","))
    print("region_use: %s, %d regions" % (sys.argv[1], len(boxes)), flush=True)

    # Standard cells in each region and the span of each unit
    cells = collections.Counter()
    spans = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        if any(word in master.getName() for word in ("fill", "decap", "tap")):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / unit
        y = (box.yMin() + box.yMax()) / 2 / unit
        area = master.getWidth() * master.getHeight() / unit / unit
        for name, (left, bottom, right, top) in boxes.items():
            if left <= x <= right and bottom <= y <= top:
                cells[name] += area
        name = inst.getName()
        owner = name.split(".")[0] if name.startswith("u_") and "." in name else "other"
        span = spans.setdefault(owner, [x, y, x, y, 0, 0.0])
        span[0:4] = [min(span[0], x), min(span[1], y), max(span[2], x), max(span[3], y)]
        span[4] += 1
        span[5] += area
    for owner, (left, bottom, right, top, count, area) in sorted(spans.items()):
        print("unit %-12s x %.0f to %.0f, y %.0f to %.0f, %d cells, %.0f um2" % (owner, left, right, bottom, top,
                                                                                count, area))

    # Routed wire on each layer, against the tracks of the region
    used = collections.Counter()
    for layer, x0, y0, x1, y1 in segments(block, unit):
        for name, box in boxes.items():
            used[(name, layer)] += clipped(box, x0, y0, x1, y1)
    layers = [layer for layer in database.getTech().getLayers()
              if layer.getType() == "ROUTING" and layer.getName().startswith("met")]
    for name, (left, bottom, right, top) in boxes.items():
        area = (right - left) * (top - bottom)
        parts = ["%.1f%% cells" % (100 * cells[name] / area)]
        for layer in layers:
            tracks = area / (layer.getPitch() / unit)
            parts.append("%s %.1f%%" % (layer.getName(), 100 * used[(name, layer.getName())] / tracks))
        print("region %s: %s" % (name, ", ".join(parts)))


main()
