# Picture of the slice's clock nets over the routing congestion map
#
# openroad -python scripts/clock_picture.py DATABASE CLOCK_REPORT PNG [WIDTH]
#
# The background is the routing usage of M2 to M5 per 2 um tile: the
# length of every net's routed wires (or, where the database has no wires,
# of its global route guides) on each layer, against the layer's tracks in
# the tile, the highest of the four layers: white at 0%, yellow at 50%, red
# at 100% and over. Register files are
# grey outlines. Clock nets are drawn from their routed wires, or from
# their global route guides where they have no wires: the leaf nets in
# light blue, the nets above them in dark blue. The 20 latest leaf buffers
# of CLOCK_REPORT (flow/clock_report.tcl) are red squares and the 20
# earliest green ones. A missing section of the report, a database without
# wires or guides, or an unknown layer fails the run.
import re
import struct
import sys
import zlib

import numpy
import odb

if len(sys.argv) < 4:
    sys.exit("usage: openroad -python scripts/clock_picture.py DATABASE CLOCK_REPORT PNG [WIDTH]")
database_path, report_path, picture_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def pixel_box(x0, y0, x1, y1):
    left = int((x0 - die.xMin()) * scale)
    right = max(left + 1, int((x1 - die.xMin()) * scale))
    bottom = int((y0 - die.yMin()) * scale)
    top = max(bottom + 1, int((y1 - die.yMin()) * scale))
    return max(0, height - top), min(height, height - bottom), max(0, left), min(width, right)


def paint(x0, y0, x1, y1, colour):
    r0, r1, c0, c1 = pixel_box(x0, y0, x1, y1)
    picture[r0:r1, c0:c1] = colour


# Routing usage map
dbu = block.getDbUnitsPerMicron()
tile = 2 * dbu
columns = int(die.dx() // tile) + 1
rows_count = int(die.dy() // tile) + 1
tech = database.getTech()
layers = {}
for name in ("M2", "M3", "M4", "M5"):
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f"clock_picture: FAIL input: no layer {name}")
    layers[name] = (layer.getPitch(), layer.getDirection() == "HORIZONTAL")
usage = {name: numpy.zeros((rows_count, columns)) for name in layers}


def add_segment(name, x0, y0, x1, y1):
    grid = usage[name]
    if y0 == y1:
        row = int((y0 - die.yMin()) // tile)
        start, stop = sorted((x0, x1))
        column = int((start - die.xMin()) // tile)
        while start < stop and 0 <= row < rows_count and column < columns:
            edge = die.xMin() + (column + 1) * tile
            grid[row, column] += min(stop, edge) - start
            start = edge
            column += 1
    elif x0 == x1:
        column = int((x0 - die.xMin()) // tile)
        start, stop = sorted((y0, y1))
        row = int((start - die.yMin()) // tile)
        while start < stop and 0 <= column < columns and row < rows_count:
            edge = die.yMin() + (row + 1) * tile
            grid[row, column] += min(stop, edge) - start
            start = edge
            row += 1


decoder_ops = odb.dbWireDecoder
source = None
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        source = source or "routed wires"
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer_name = None
        last = None
        while True:
            op = decoder.next()
            if op == decoder_ops.END_DECODE:
                break
            if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                layer_name = decoder.getLayer().getName()
                last = None
            elif op in (decoder_ops.VIA, decoder_ops.TECH_VIA):
                layer_name = decoder.getLayer().getName()
            elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                point = decoder.getPoint()[:2]
                if last is not None and layer_name in usage:
                    add_segment(layer_name, last[0], last[1], point[0], point[1])
                last = point
    else:
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in usage:
                continue
            source = source or "global route guides"
            box = guide.getBox()
            if layers[name][1]:
                y = (box.yMin() + box.yMax()) // 2
                add_segment(name, box.xMin(), y, box.xMax(), y)
            else:
                x = (box.xMin() + box.xMax()) // 2
                add_segment(name, x, box.yMin(), x, box.yMax())
if source is None:
    sys.exit("clock_picture: FAIL input: the database has neither routed wires nor guides")
percent = numpy.zeros((rows_count, columns))
for name, (pitch, _) in layers.items():
    capacity = (tile / pitch) * tile
    percent = numpy.maximum(percent, 100.0 * usage[name] / capacity)
tiles = 0
for row in range(rows_count):
    for column in range(columns):
        level = max(0.0, min(1.0, percent[row, column] / 100.0))
        if level <= 0.5:
            colour = (255, 255, int(255 * (1 - 2 * level)))
        else:
            colour = (255, int(255 * (2 - 2 * level)), 0)
        x0 = die.xMin() + column * tile
        y0 = die.yMin() + row * tile
        paint(x0, y0, x0 + tile, y0 + tile, colour)
        tiles += 1
print(f"clock_picture: usage from {source}, highest tile {percent.max():.0f}%, "
      f"{(percent >= 100).sum()} tiles at 100% or more")

# Register files
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        thickness = max(1, int(0.4 / scale * 1)) if scale < 1 else 1
        for x0, y0, x1, y1 in ((box.xMin(), box.yMin(), box.xMax(), box.yMin() + 300),
                               (box.xMin(), box.yMax() - 300, box.xMax(), box.yMax()),
                               (box.xMin(), box.yMin(), box.xMin() + 300, box.yMax()),
                               (box.xMax() - 300, box.yMin(), box.xMax(), box.yMax())):
            paint(x0, y0, x1, y1, (90, 90, 90))


def is_sink(iterm):
    master = iterm.getInst().getMaster()
    return master.isBlock() or re.match(r"(SDF|DFF|ICG)", master.getName()) is not None


# Clock nets
decoder_ops = odb.dbWireDecoder
leaf_colour = (110, 170, 240)
upper_colour = (20, 40, 150)
drawn = 0
half = 45  # half the drawn wire width in database units
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.isSpecial():
        continue
    leaf = any(iterm.isInputSignal() and is_sink(iterm) for iterm in net.getITerms())
    colour = leaf_colour if leaf else upper_colour
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        last = None
        while True:
            op = decoder.next()
            if op == decoder_ops.END_DECODE:
                break
            if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                last = None
            elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                point = decoder.getPoint()[:2]
                if last is not None:
                    x0, x1 = sorted((last[0], point[0]))
                    y0, y1 = sorted((last[1], point[1]))
                    paint(x0 - half, y0 - half, x1 + half, y1 + half, colour)
                last = point
        drawn += 1
    else:
        guides = list(net.getGuides())
        for guide in guides:
            box = guide.getBox()
            cx = (box.xMin() + box.xMax()) // 2
            cy = (box.yMin() + box.yMax()) // 2
            if box.dx() >= box.dy():
                paint(box.xMin(), cy - half, box.xMax(), cy + half, colour)
            else:
                paint(cx - half, box.yMin(), cx + half, box.yMax(), colour)
        drawn += 1 if guides else 0
if drawn == 0:
    sys.exit("clock_picture: FAIL input: no clock net has wires or guides")

# Latest and earliest leaves
with open(report_path) as handle:
    text = handle.read()
marks = {}
for title, colour in (("20 latest leaves", (220, 0, 0)), ("20 earliest leaves", (0, 160, 0))):
    if title not in text:
        sys.exit(f"clock_picture: FAIL input: {report_path} has no section '{title}'")
    section = text.split(title, 1)[1].strip().splitlines()[1:21]
    for line in section:
        fields = line.split()
        if len(fields) < 5:
            break
        x, y = float(fields[3]), float(fields[4])
        dbu = block.getDbUnitsPerMicron()
        size = 1.0 * dbu
        paint(x * dbu - size, y * dbu - size, x * dbu + size, y * dbu + size, colour)
        marks[title] = marks.get(title, 0) + 1
if marks.get("20 latest leaves", 0) == 0 or marks.get("20 earliest leaves", 0) == 0:
    sys.exit(f"clock_picture: FAIL input: no leaves read from {report_path}")

rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"clock_picture: {tiles} tiles, {drawn} clock nets, wrote {picture_path}")
