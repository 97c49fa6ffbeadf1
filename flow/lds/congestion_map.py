"""Picture of the global route's overflow over the top's floorplan

Run as: openroad -python -no_init -exit flow/lds/congestion_map.py DB REPORT PNG
DB is a routed or globally routed database, REPORT the global router's congestion report (its
'bbox = (x0, y0) - (x1, y1)' lines, in um), PNG the picture to write. The die is drawn white, each
hardened block (the slices) grey and each overflowing gcell red, grown to at least 3 pixels so
that single gcells stay visible. The script fails on a report with no gcell or an unread bbox line.
"""

import re
import struct
import sys
import zlib

from openroad import Design, Tech

db_path, report_path, png_path = sys.argv[-3:]
WIDTH = 2000

tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_w = (die.xMax() - die.xMin()) / dbu
die_h = (die.yMax() - die.yMin()) / dbu
scale = WIDTH / die_w
height = int(die_h * scale) + 1
pixels = bytearray(b"\xff" * (WIDTH * height * 3))


def fill(x0, y0, x1, y1, colour, grow=0):
    """Fill a box given in um, y upwards, with at least grow pixels a side"""
    px0, px1 = int(x0 * scale), int(x1 * scale)
    py0, py1 = int((die_h - y1) * scale), int((die_h - y0) * scale)
    if px1 - px0 < grow:
        px0, px1 = px0 - grow // 2, px0 + grow - grow // 2
    if py1 - py0 < grow:
        py0, py1 = py0 - grow // 2, py0 + grow - grow // 2
    for py in range(max(py0, 0), min(py1, height - 1) + 1):
        row = py * WIDTH * 3
        for px in range(max(px0, 0), min(px1, WIDTH - 1) + 1):
            pixels[row + px * 3:row + px * 3 + 3] = colour


macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    colour = b"\x90\x90\x90"
    fill((box.xMin() - die.xMin()) / dbu, (box.yMin() - die.yMin()) / dbu,
         (box.xMax() - die.xMin()) / dbu, (box.yMax() - die.yMin()) / dbu, colour)
    macros += 1

gcells = 0
with open(report_path) as report:
    for number, line in enumerate(report, 1):
        if "bbox" not in line:
            continue
        match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if not match:
            sys.exit(f"congestion map: line {number} of {report_path} not read: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        fill(x0 - die.xMin() / dbu, y0 - die.yMin() / dbu, x1 - die.xMin() / dbu, y1 - die.yMin() / dbu,
             b"\xd0\x10\x10", grow=3)
        gcells += 1
if gcells == 0:
    sys.exit(f"congestion map: no overflowing gcell in {report_path}")


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(pixels[row * WIDTH * 3:(row + 1) * WIDTH * 3]) for row in range(height))
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"congestion map: {gcells} overflowing gcells over {macros} macros, wrote {png_path}")
