"""Placement or routing picture of a level as a small PNG, under OpenROAD's
Python:
    openroad -exit -no_init -python flow/picture.py DATABASE PICTURE [PIXELS] [MARKERS]
Macros are dark blue, flops red, clock gates green, other cells grey (darker
where they are dense), and pins black on the die edge. MARKERS is the
detailed router's violation report (-output_drc); each marker's box is drawn
in magenta over the cells. An empty report draws none; a report with a
violation whose box cannot be read is an error."""
import re
import struct
import sys
import zlib

import odb

database, picture = sys.argv[1], sys.argv[2]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 640
markers = sys.argv[4] if len(sys.argv) > 4 else None

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = pixels / max(die.dx(), die.dy())
width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]
density = [[0.0] * width for _ in range(height)]


def box_pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    return range(max(0, x0), min(width, x1)), range(max(0, y0), min(height, y1))


def paint(box, colour):
    xs, ys = box_pixels(box)
    for y in ys:
        row = image[height - 1 - y]
        for x in xs:
            row[x] = colour


marked = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        paint(box, (40, 60, 140))
    elif master.getName().startswith(("SDF", "DFF")):
        marked.append((box, (200, 40, 40)))
    elif master.getName().startswith("ICG"):
        marked.append((box, (30, 150, 60)))
    elif not master.getName().startswith(("TAPCELL", "FILL", "DECAP")):
        xs, ys = box_pixels(box)
        share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale / max(1, len(xs) * len(ys))
        for y in ys:
            for x in xs:
                density[y][x] += share
for y in range(height):
    row = image[height - 1 - y]
    for x in range(width):
        if density[y][x] > 0 and row[x] == (255, 255, 255):
            level = int(235 - 150 * min(1.0, density[y][x]))
            row[x] = (level, level, level)
for box, colour in marked:
    paint(box, colour)
if markers:
    count = 0
    violations = 0
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)")
    dbu = block.getDbUnitsPerMicron()
    with open(markers) as report:
        for line in report:
            if line.startswith("violation type:"):
                violations += 1
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (int(float(v) * dbu) for v in found.groups())
                paint(odb.Rect(x0, y0, x1, y1), (220, 0, 200))
                count += 1
    if count != violations:
        sys.exit(f"picture: {violations} violations but {count} marker boxes read in {markers}")
    print(f"picture: {count} markers drawn from {markers}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            paint(pin_box, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"tEXt", b"Comment\x00Written by flow/picture.py from " + database.encode()))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
