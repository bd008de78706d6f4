import csv
import struct
import sys
import zlib

import numpy as np

# python3 ir_map.py OUT.png NET.voltage.csv RAIL_V SUPPLY_V DIE_W DIE_H [LIMIT_PCT]
# draws the drop at every cell and macro pin, worst in each square micron, as
# a share of the supply on a scale from 0 to LIMIT_PCT (default 3); RAIL_V is
# the net's own voltage, 0 for the ground net
out, voltages = sys.argv[1], sys.argv[2]
rail, supply, die_w, die_h = (float(value) for value in sys.argv[3:7])
limit = float(sys.argv[7]) if len(sys.argv) > 7 else 3.0

xs, ys, drops = [], [], []
with open(voltages) as table:
    for row in csv.DictReader(table):
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        drops.append(float(row["Voltage"]))
if not drops:
    sys.exit(f"{voltages}: no pin voltages")
drops = 100.0 * np.abs(np.array(drops) - rail) / supply

# one pixel a micron, worst drop in each
width, height = int(np.ceil(die_w)), int(np.ceil(die_h))
column = np.clip(np.array(xs).astype(int), 0, width - 1)
row = np.clip((die_h - np.array(ys)).astype(int), 0, height - 1)
worst = np.full((height, width), -1.0)
np.maximum.at(worst, (row, column), drops)

# blue through green and yellow to red, grey where no pin is
stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 80], [255, 220, 0], [220, 0, 0]], dtype=float)
level = np.clip(worst / limit, 0.0, 1.0) * (len(stops) - 1)
low = np.floor(level).astype(int).clip(0, len(stops) - 2)
part = (level - low)[..., None]
image = (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)
image[worst < 0] = (235, 235, 235)
image[worst > limit] = (120, 0, 0)

# scale bar along the foot, 0 to the limit
bar = np.linspace(0, len(stops) - 1, width)
low = np.floor(bar).astype(int).clip(0, len(stops) - 2)
part = (bar - low)[:, None]
strip = (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)
image = np.concatenate([image, np.full((4, width, 3), 255, np.uint8), np.repeat(strip[None], 8, axis=0)])

# two pixels a micron
image = image.repeat(2, axis=0).repeat(2, axis=1)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + line.tobytes() for line in image)
header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Software\x00flow/ir_map.py")
              + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"{out}: worst {drops.max():.2f}% of {limit:.0f}% full scale")
