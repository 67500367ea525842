# ------------------------------------------------------------------------------
# layout_picture.py    Small PNG of a placed or routed cdm layout
# ------------------------------------------------------------------------------

# openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [ROUTER_REPORT]
# Standard cells are coloured by unit, macros dark blue; tap, fill and decap cells are left out. On a
# routed database the signal wires are drawn over the cells, darker where more of them lie in a pixel,
# and the markers of a detailed-route report, if one is given, in red.

import re
import struct
import sys
import zlib

import numpy
import odb

width_px = 900

unit_colours = [
    ("u_corr.g_lane", (214, 69, 65)),
    ("u_corr",        (240, 140, 60)),
    ("u_template",    (245, 200, 60)),
    ("u_peak",        (160, 100, 200)),
    ("u_strip",       (70, 170, 90)),
    ("u_sched",       (60, 180, 190)),
    ("u_projector",   (90, 120, 220)),
    ("u_mult",        (120, 160, 240)),
    ("u_matcher",     (200, 90, 160)),
    ("u_cmd_rx",      (150, 150, 60)),
    ("u_pix_rx",      (100, 200, 140)),
]
other_colour = (150, 150, 150)
macro_colour = (35, 55, 110)
skipped      = ("tapvpwrvgnd", "fill", "decap")

# ------------------------------------------------------------------------------
# Read the database
# ------------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1
image = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    image[y0:y1, x0:x1] = colour


# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if any(word in master.getName() for word in skipped):
        continue
    name = inst.getName()
    colour = next((c for prefix, c in unit_colours if name.startswith(prefix)), other_colour)
    paint(inst.getBBox(), colour)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), macro_colour)

# ------------------------------------------------------------------------------
# Routed wires and router markers
# ------------------------------------------------------------------------------

# Wire length in each pixel, in database units, over met1 to met4
coverage = numpy.zeros((height_px, width_px), dtype=numpy.float64)
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
routed_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if path_shape.shape.isVia():
                continue
            box = path_shape.shape.getBox()
            x = min(width_px - 1, max(0, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)))
            y = min(height_px - 1, max(0, int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)))
            coverage[y, x] += max(box.dx(), box.dy())

if routed_nets:
    # A pixel holds die.dx() / width_px database units of each track; the shade follows the wire per
    # pixel against a full met1 to met4 pitch set (about 10 tracks a micron).
    pixel_um = die.dx() / width_px / block.getDbUnitsPerMicron()
    load = numpy.clip(coverage / block.getDbUnitsPerMicron() / (pixel_um * pixel_um * 10.0), 0.0, 1.0)
    shade = numpy.stack([load * 0.85] * 3, axis=2)
    image[:] = (image * (1.0 - shade)).astype(numpy.uint8)
    print(f"layout_picture: {routed_nets} routed nets, wire drawn in {int((coverage > 0).sum())} pixels")

if len(sys.argv) > 3:
    markers = 0
    units = block.getDbUnitsPerMicron()
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    with open(sys.argv[3]) as report:
        for line in report:
            found = pattern.search(line)
            if not found:
                continue
            x0, y0, x1, y1 = (float(value) * units for value in found.groups())
            x = min(width_px - 1, max(0, int(((x0 + x1) / 2 - die.xMin()) * scale)))
            y = min(height_px - 1, max(0, int((die.yMax() - (y0 + y1) / 2) * scale)))
            image[y, x] = (220, 0, 0)
            markers += 1
    if markers == 0:
        sys.exit(f"layout_picture: no marker read from {sys.argv[3]}")
    print(f"layout_picture: {markers} router markers")

outline = numpy.zeros_like(image[:, :, 0], dtype=bool)
outline[0, :] = outline[-1, :] = outline[:, 0] = outline[:, -1] = True
image[outline] = (0, 0, 0)

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))
header = struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", header))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
