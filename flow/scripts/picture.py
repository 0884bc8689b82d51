# -----------------------------------------------------------------------------
# picture.py  Placement picture: cell density, macros and pins
# -----------------------------------------------------------------------------

import argparse
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True, help="output of picture_dump.tcl")
parser.add_argument("--out", required=True)
parser.add_argument("--pixels-per-um", type=float, default=3.0)
args = parser.parse_args()

records = [line.split() for line in open(args.boxes)]
x0, y0, x1, y1, dbu = (float(value) for value in records[0][1:6])
scale = args.pixels_per_um / dbu
width = int((x1 - x0) * scale) + 1
height = int((y1 - y0) * scale) + 1


def pixels(box):
    left, bottom, right, top = (float(value) for value in box)
    column0 = int((left - x0) * scale)
    column1 = max(column0 + 1, int((right - x0) * scale))
    row0 = height - max(1, int((top - y0) * scale))
    row1 = height - int((bottom - y0) * scale)
    return slice(max(row0, 0), row1), slice(column0, column1)


# Cell area per pixel
density = np.zeros((height, width))
for kind, *box in records[1:]:
    if kind in ("cell", "tap"):
        rows, columns = pixels(box)
        density[rows, columns] += 1.0

# Averaged over tiles of about 2 um, so the shade reads as utilization
tile = max(1, int(round(2.0 * args.pixels_per_um)))
rows = height // tile * tile
columns = width // tile * tile
tiles = density[:rows, :columns].reshape(rows // tile, tile, columns // tile, tile).mean(axis=(1, 3))
density[:rows, :columns] = np.repeat(np.repeat(tiles, tile, axis=0), tile, axis=1)

image = np.full((height, width, 3), 255, dtype=np.uint8)
shade = np.clip(density / max(np.percentile(density[density > 0], 98), 1e-6), 0.0, 1.0)
for channel, full in enumerate((40, 70, 110)):
    image[:, :, channel] = (255 - shade * (255 - full)).astype(np.uint8)

# Macros with their outline
for kind, *box in records[1:]:
    if kind == "macro":
        rows, columns = pixels(box)
        image[rows, columns] = (176, 200, 232)
        image[rows.start, columns] = image[rows.stop - 1, columns] = (30, 50, 90)
        image[rows, columns.start] = image[rows, columns.stop - 1] = (30, 50, 90)

# Pins
for kind, *box in records[1:]:
    if kind == "pin":
        rows, columns = pixels(box)
        rows = slice(max(rows.start - 1, 0), rows.stop + 1)
        columns = slice(max(columns.start - 1, 0), columns.stop + 1)
        image[rows, columns] = (200, 30, 30)

# Die outline
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"wrote {args.out} ({width} x {height})")
