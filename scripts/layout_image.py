# ============================================================================
# layout_image.py    PNG picture of a placed or routed database
# ============================================================================
#
# Usage: openroad -python -exit scripts/layout_image.py DB PNG [WIDTH] [PREFIX] [USED]
# Cells are drawn as a density map (darker is denser), macros in blue, their
# halos in light blue, and signal pins in red. Instances whose names start
# with PREFIX (the spares) are marked in green, flip-flops among them in
# orange. The instances named in the file USED, one a line (the spares that
# a metal-only ECO uses), are drawn over them in magenta, three pixels wide.

import struct
import sys
import zlib

import odb

database_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 400
marked_prefix = sys.argv[4] if len(sys.argv) > 4 and sys.argv[4] else None
used_path = sys.argv[5] if len(sys.argv) > 5 else None

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    return max(x0, 0), max(y0, 0), min(x1, width - 1), min(y1, height - 1)


# Cell area per pixel
density = [[0.0] * width for _ in range(height)]
macros = []
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        macros.append(instance.getBBox())
        continue
    if instance.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    x0, y0, x1, y1 = pixel_box(instance.getBBox())
    area = instance.getMaster().getWidth() * instance.getMaster().getHeight() * scale * scale
    share = area / ((x1 - x0 + 1) * (y1 - y0 + 1))
    for y in range(y0, y1 + 1):
        row = density[y]
        for x in range(x0, x1 + 1):
            row[x] += share

image = [[(255, 255, 255)] * width for _ in range(height)]
for y in range(height):
    for x in range(width):
        level = min(density[y][x] * 1.6, 1.0)
        grey = int(255 - 200 * level)
        image[y][x] = (grey, grey, grey)

# Macros
for box in macros:
    x0, y0, x1, y1 = pixel_box(box)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            image[y][x] = (20, 40, 120) if edge else (110, 140, 210)

# Pins
for port in block.getBTerms():
    for pin in port.getBPins():
        for shape in pin.getBoxes():
            x0, y0, x1, y1 = pixel_box(shape)
            image[y0][x0] = (220, 30, 30)

# Marked instances, at least two pixels wide
if marked_prefix:
    for instance in block.getInsts():
        if not instance.getName().startswith(marked_prefix):
            continue
        x0, y0, x1, y1 = pixel_box(instance.getBBox())
        flop = instance.getMaster().isSequential()
        for y in range(y0, min(max(y1, y0 + 1), height - 1) + 1):
            for x in range(x0, min(max(x1, x0 + 1), width - 1) + 1):
                image[y][x] = (230, 130, 0) if flop else (20, 160, 40)

# Used instances, three pixels wide; a name that the database lacks stops
# the picture
if used_path:
    with open(used_path) as source:
        used = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    for name in used:
        instance = block.findInst(name)
        if instance is None:
            sys.exit(f"layout_image: no instance {name} in {database_path}")
        x0, y0, x1, y1 = pixel_box(instance.getBBox())
        for y in range(max(y0 - 1, 0), min(max(y1, y0) + 1, height - 1) + 1):
            for x in range(max(x0 - 1, 0), min(max(x1, x0) + 1, width - 1) + 1):
                image[y][x] = (200, 0, 200)
    print(f"layout_image: {len(used)} used instances drawn")

# PNG file
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        picture.write(struct.pack(">I", len(data)) + kind + data
                      + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
