# Layout picture of a placed database
import struct
import sys
import zlib

import numpy
import odb

if len(sys.argv) < 3:
    sys.exit("usage: openroad -python scripts/layout_picture.py DATABASE PNG [WIDTH]")
database_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
print(f"layout_picture: {block.getName()}, die {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um, {width} x {height} pixels")

# Colour cells by the unit in their name
unit_colours = {
    "u_steer": (70, 130, 200), "u_drain": (220, 150, 40), "u_split": (90, 170, 90), "u_cfg": (170, 90, 170),
    "u_bank": (200, 80, 80), "g_bank": (200, 80, 80), "u_grant_split": (90, 170, 90), "u_share": (90, 170, 90),
    "u_uplink_merge": (220, 150, 40), "u_hub": (170, 90, 170), "u_axil": (150, 60, 150), "u_reset": (60, 60, 60),
    "g_port": (70, 130, 200), "u_spine": (120, 120, 120),
}
other_colour = (160, 190, 220)
macro_colour = (40, 40, 40)
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    bottom = int((box.yMin() - die.yMin()) * scale)
    top = max(bottom + 1, int((box.yMax() - die.yMin()) * scale))
    picture[height - top:height - bottom, left:right] = colour


# Paint cells, then macros over them
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    name = instance.getName()
    colour = next((value for key, value in unit_colours.items() if key in name), other_colour)
    paint(instance.getBBox(), colour)
for instance in macros:
    paint(instance.getBBox(), macro_colour)

# Mark the signal pins
for pin in block.getBTerms():
    if pin.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in pin.getBPins():
        for shape in bpin.getBoxes():
            paint(shape, (230, 30, 30))

# Write the PNG
rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"layout_picture: wrote {picture_path}")
