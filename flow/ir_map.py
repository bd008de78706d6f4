import csv
import sys

import numpy as np

from png_map import colour, with_scale_bar, write_png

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

image = colour(worst, limit)
image[worst < 0] = (235, 235, 235)
image[worst > limit] = (120, 0, 0)

# scale bar along the foot, 0 to the limit, and two pixels a micron
image = with_scale_bar(image)
image = image.repeat(2, axis=0).repeat(2, axis=1)
write_png(out, image, "flow/ir_map.py")
print(f"{out}: worst {drops.max():.2f}% of {limit:.0f}% full scale")
