#!/usr/bin/env python3
"""Draws the rectangles from flow/lib/picture.tcl into a PNG, one colour per unit."""
import re
import struct
import sys
import zlib

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# colours by the first matching name pattern
palette = [
    (r"^dot_tile$", (170, 200, 235)),
    (r"^fakeram", (90, 90, 90)),
    (r"u_row_feeder", (230, 120, 40)),
    (r"u_column_feeder", (200, 60, 160)),
    (r"u_input_if", (60, 160, 80)),
    (r"u_block_sequencer", (40, 120, 200)),
    (r"u_drain_buffer|u_compaction", (200, 50, 50)),
    (r"u_scale_tables", (150, 100, 40)),
    (r"u_output", (120, 60, 180)),
    (r"^clock_", (0, 170, 0)),
    (r"^hold\d", (235, 200, 0)),
    (r"g_col\\?\[(\d+)\\?\]", None),
]
column_colours = [(220, 90, 60), (60, 140, 200)]

rectangles = []
die = None
with open(boxes_file) as boxes:
    for line in boxes:
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
            continue
        kind, name, master = words[0], words[1], words[2]
        x0, y0, x1, y1 = (float(value) for value in words[3:7])
        colour = (190, 190, 190)
        for pattern, choice in palette:
            match = re.search(pattern, master if kind == "macro" else name)
            if match:
                colour = choice if choice else column_colours[int(match.group(1)) % 2]
                break
        rectangles.append((kind, colour, x0, y0, x1, y1))
if die is None:
    sys.exit("picture: no die line in " + boxes_file)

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


# macros first, cells over them, macro outlines last
for kind, colour, *box in rectangles:
    if kind == "macro":
        fill(colour, *box)
for kind, colour, *box in rectangles:
    if kind == "cell":
        fill(colour, *box)
for kind, colour, *box in rectangles:
    if kind == "macro":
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
print(f"picture: {png_file}, {width} x {height} pixels, {len(rectangles)} instances")
