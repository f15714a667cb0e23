#!/usr/bin/env python3
"""Draws the top's feeder slices and their registers into a PNG."""
import re
import struct
import sys
import zlib

boxes_file, report_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

SLICE_LINE = re.compile(r"^((column|row)_(\d+))\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s")
REGISTER_PATTERNS = [
    (re.compile(r"^u_column_feeder\.g_pair\[\d+\]\.g_stage\[\d+\]\.g_column\[(\d+)\]\.g_reg\.data_q\[\d+\]$"), "column"),
    (re.compile(r"^u_column_feeder\.valid_q\[(\d+)\]$"), "column"),
    (re.compile(r"^u_row_feeder\.g_tile\[\d+\]\.g_stage\[\d+\]\.g_row\[(\d+)\]\.g_reg\.data_q\[\d+\]$"), "row"),
    (re.compile(r"^u_row_feeder\.(?:valid|first|last)_q\[(\d+)\]$"), "row"),
]
colours = {
    "column": [(200, 60, 160), (110, 40, 170)],
    "row": [(230, 120, 40), (150, 80, 20)],
}

# slices and the registers listed outside them, from the slice report
slices = {}
outside = set()
with open(report_file) as report:
    for line in report:
        match = SLICE_LINE.match(line)
        if match:
            slices[match.group(1)] = [float(match.group(index)) for index in range(4, 8)]
        elif line.rstrip().endswith("MISS") and line.startswith("u_"):
            outside.add(line.split()[0])
if not slices:
    sys.exit("slice picture: no slice table in " + report_file)

die = None
macros, cells, registers = [], [], []
with open(boxes_file) as boxes:
    for line in boxes:
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
            continue
        kind, name, master = words[0], words[1].replace("\\", ""), words[2]
        box = [float(value) for value in words[3:7]]
        if kind == "macro":
            colour = (170, 200, 235) if master == "dot_tile" else (90, 90, 90)
            macros.append((colour, box))
            continue
        for pattern, group in REGISTER_PATTERNS:
            match = pattern.match(name)
            if match:
                if name in outside:
                    colour = (230, 0, 0)
                else:
                    colour = colours[group][int(match.group(1)) % 2]
                registers.append((colour, box))
                break
        else:
            cells.append(((215, 215, 215), box))
if die is None:
    sys.exit("slice picture: no die line in " + boxes_file)

scale = width / (die[2] - die[0])
height = max(1, int((die[3] - die[1]) * scale))
pixels = [bytearray([255, 255, 255] * width) for _ in range(height)]


def fill(colour, x0, y0, x1, y1, outline=False):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width - 1, int((x1 - die[0]) * scale))
    top = max(0, int((die[3] - y1) * scale))
    bottom = min(height - 1, int((die[3] - y0) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            if outline and left < column < right and top < row < bottom:
                continue
            pixels[row][3 * column:3 * column + 3] = bytes(colour)


for colour, box in macros + cells + registers:
    fill(colour, *box)
for colour, box in macros:
    fill((0, 0, 0), *box, outline=True)
for box in slices.values():
    fill((0, 0, 0), *box, outline=True)
fill((0, 0, 0), *die, outline=True)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"slice picture: {png_file}, {width} x {height} pixels, {len(slices)} slices, "
      f"{len(registers)} feeder registers, {len(outside)} outside")
