import struct
import sys
import zlib

import numpy as np

# INPUT
# Rows of x0,y0,x1,y1,value (%) from the GUI's heat map dump.
if len(sys.argv) != 3:
    sys.exit("usage: heatmap_png.py HEATMAP.csv OUTPUT.png")
source, output = sys.argv[1:]
table = np.loadtxt(source, delimiter=",", skiprows=1, ndmin=2)
if table.shape[0] == 0 or table.shape[1] != 5:
    sys.exit("heatmap_png: %s holds no tiles" % source)
step = table[0, 2] - table[0, 0]
columns = int(round(table[:, 2].max() / step))
rows = int(round(table[:, 3].max() / step))
usage = np.full((rows, columns), np.nan)
for x0, y0, _, _, value in table:
    usage[rows - 1 - int(round(y0 / step)), int(round(x0 / step))] = value

# COLOURS
# White up to 50% of a tile's tracks, through yellow at 75% to red at 99%.
# Tiles at 100% are those without capacity (macros, the notch) and stay grey,
# as do tiles that the dump leaves out.
level = np.clip((np.nan_to_num(usage, nan=0.0) - 50.0) / 49.0, 0.0, 1.0)
red = np.full(level.shape, 255.0)
green = np.where(level < 0.5, 255.0, 255.0 * (1.0 - (level - 0.5) * 2))
blue = np.where(level < 0.5, 255.0 * (1.0 - level * 2), 0.0)
pixels = np.stack([red, green, blue], axis=-1).astype(np.uint8)
blocked = np.isnan(usage) | (np.nan_to_num(usage, nan=100.0) >= 99.95)
pixels[blocked] = (170, 170, 170)
pixels = pixels.repeat(2, axis=0).repeat(2, axis=1)

# PNG
height, width, _ = pixels.shape
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
open_tiles = usage[~blocked]
print("heatmap_png: %d x %d tiles of %.1f um, %d with capacity, highest use %.1f%%, over 90%%: %d"
      % (columns, rows, step, open_tiles.size, open_tiles.max(), int(np.sum(open_tiles > 90.0))))
