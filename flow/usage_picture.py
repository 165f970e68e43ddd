"""Global-route usage picture of a level as a small PNG, under OpenROAD's
Python:
    openroad -exit -no_init -python flow/usage_picture.py DATABASE PICTURE
Each global-route cell's colour is the highest usage over M2 to M5: the
route guides that run through the cell along a layer, against the layer's
tracks across the cell. Guides of one cell (pin access and vias) are not
counted, so the picture shows wire demand only. White
is empty, yellow half used, red full and magenta over. Macros are outlined
in dark blue. The database must hold the global route's guides."""
import struct
import sys
import zlib

import odb

database, picture = sys.argv[1], sys.argv[2]
layers = ["M2", "M3", "M4", "M5"]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"usage_picture: no global-route grid in {database}")
xs, ys = grid.getGridX(), grid.getGridY()
size = xs[1] - xs[0]
columns, rows = die.dx() // size + 1, die.dy() // size + 1

# Tracks across one bin: a horizontal layer's wires run east, so its tracks are counted over the bin's height
tracks = {}
for name in layers:
    layer = tech.findLayer(name)
    tracks[name] = size / layer.getPitch()
demand = {name: [[0.0] * columns for _ in range(rows)] for name in layers}
guides = 0
for net in block.getNets():
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in demand:
            continue
        guides += 1
        box = guide.getBox()
        horizontal = guide.getLayer().getDirection() == "HORIZONTAL"
        along = box.dx() if horizontal else box.dy()
        if along <= size:
            continue
        for row in range((box.yMin() - die.yMin()) // size, (box.yMax() - 1 - die.yMin()) // size + 1):
            for column in range((box.xMin() - die.xMin()) // size, (box.xMax() - 1 - die.xMin()) // size + 1):
                demand[name][row][column] += 1.0
if guides == 0:
    sys.exit(f"usage_picture: no route guides in {database}")

pixels = 2
image = []
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        usage = max(demand[name][row][column] / tracks[name] for name in layers)
        if usage > 1.0:
            colour = (200, 0, 200)
        elif usage > 0.5:
            colour = (255, int(255 * (1.0 - usage) * 2), 0)
        else:
            colour = (255, 255, int(255 * (1.0 - usage * 2)))
        line += [colour] * pixels
    image += [list(line) for _ in range(pixels)]
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, x1 = (box.xMin() - die.xMin()) * pixels // size, (box.xMax() - die.xMin()) * pixels // size
    y0, y1 = (box.yMin() - die.yMin()) * pixels // size, (box.yMax() - die.yMin()) * pixels // size
    height = len(image)
    for x in range(x0, min(x1, len(image[0]) - 1) + 1):
        for y in (y0, y1):
            if 0 <= height - 1 - y < height:
                image[height - 1 - y][x] = (30, 40, 120)
    for y in range(y0, y1 + 1):
        for x in (x0, min(x1, len(image[0]) - 1)):
            if 0 <= height - 1 - y < height:
                image[height - 1 - y][x] = (30, 40, 120)

raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"usage_picture: {guides} guides in {columns} x {rows} cells of {size / dbu:.2f} um")
