# ==============================================================================
# layout_picture.py: PNG picture of a placed or routed database
# ==============================================================================

# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE
# Macros are drawn blue, standard cells grey by density, pins red and the M7
# feedthrough bands as green edges. The picture is written from the database
# alone, because the GUI's image export needs a display.

import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3

MACRO   = (70, 110, 200)
CELL    = (40, 40, 40)
EMPTY   = (255, 255, 255)
PIN     = (220, 30, 30)
BAND    = (20, 160, 60)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


database_path, picture_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

die = block.getDieArea()
core = block.getCoreArea()
width = int(die.xMax() / units * PIXELS_PER_UM) + 1
height = int(die.yMax() / units * PIXELS_PER_UM) + 1


def to_pixel(x, y):
    column = min(width - 1, max(0, int(x / units * PIXELS_PER_UM)))
    row = min(height - 1, max(0, height - 1 - int(y / units * PIXELS_PER_UM)))
    return column, row


# Cell density per pixel
covered = [0.0] * (width * height)
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if not instance.isPlaced():
        continue
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    column, row = to_pixel((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    covered[row * width + column] += master.getWidth() * master.getHeight() / units / units

pixel_area = 1.0 / PIXELS_PER_UM / PIXELS_PER_UM
pixels = bytearray(EMPTY * (width * height))
for index, area in enumerate(covered):
    if area > 0:
        shade = max(0.15, 1.0 - min(1.0, area / pixel_area))
        pixels[index * 3:index * 3 + 3] = bytes(int(channel + (255 - channel) * shade) for channel in CELL)


def fill(box, colour):
    left, top = to_pixel(box[0], box[3])
    right, bottom = to_pixel(box[2], box[1])
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)


def frame(box, colour):
    left, top = to_pixel(box[0], box[3])
    right, bottom = to_pixel(box[2], box[1])
    for column in range(left, right + 1):
        for row in (top, bottom):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)
    for row in range(top, bottom + 1):
        for column in (left, right):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)


# Macros
for box in macros:
    fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO)
    frame((box.xMin(), box.yMin(), box.xMax(), box.yMax()), OUTLINE)

# M7 feedthrough bands
core_width = core.xMax() - core.xMin()
for centre in (1, 3, 5, 7):
    middle = core.xMin() + core_width * centre / 8
    half = core_width / 24
    frame((middle - half, core.yMin(), middle + half, core.yMax()), BAND)

# Pins
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        box = pin.getBBox()
        grow = units // PIXELS_PER_UM
        fill((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), PIN)

frame((die.xMin(), die.yMin(), die.xMax() - 1, die.yMax() - 1), OUTLINE)
write_png(picture_path, width, height, pixels)
print(f"layout_picture: {picture_path}, {width} x {height} pixels, {len(macros)} macros")
