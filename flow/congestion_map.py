import csv
import sys

import numpy as np

from png_map import colour, with_scale_bar, write_png

# python3 congestion_map.py OUT.png TABLE.csv DIE_W DIE_H [COLUMN]
# draws the global router's congestion, one box per grid cell as
# flow/congestion_dump.tcl gives it, on a scale from 0 to 100% of the tracks;
# grey where the map has no cell. COLUMN is a layer's name, or value (the most
# crowded layer) by default
out, table_path = sys.argv[1], sys.argv[2]
die_w, die_h = float(sys.argv[3]), float(sys.argv[4])
column = sys.argv[5].lower() if len(sys.argv) > 5 else "value"

boxes = []
with open(table_path) as table:
    rows = csv.reader(table)
    header = [name.strip().lower() for name in next(rows)]
    for row in rows:
        values = [float(value) for value in row]
        if len(values) != len(header):
            sys.exit(f"{table_path}: a row of {len(values)} fields under a header of {len(header)}")
        boxes.append(values)
if not boxes:
    sys.exit(f"{table_path}: no grid cells")
boxes = np.array(boxes)
x0, y0, x1, y1 = (boxes[:, header.index(name)] for name in ("x0", "y0", "x1", "y1"))
if column not in header:
    sys.exit(f"{table_path}: no column {column}")
usage = boxes[:, header.index(column)]

# one pixel a micron, then two
width, height = int(np.ceil(die_w)), int(np.ceil(die_h))
grid = np.full((height, width), -1.0)
for left, bottom, right, top, value in zip(x0, y0, x1, y1, usage):
    rows_span = slice(max(0, int(die_h - top)), min(height, int(np.ceil(die_h - bottom))))
    columns_span = slice(max(0, int(left)), min(width, int(np.ceil(right))))
    grid[rows_span, columns_span] = np.maximum(grid[rows_span, columns_span], value)

image = colour(grid, 100.0)
image[grid < 0] = (235, 235, 235)
image[grid > 100.0] = (120, 0, 0)
image = with_scale_bar(image)
image = image.repeat(2, axis=0).repeat(2, axis=1)
write_png(out, image, "flow/congestion_map.py")
print(f"{out}: {column}, {len(usage)} grid cells, worst {usage.max():.1f}%, {np.mean(usage > 90.0) * 100:.2f}% over 90%")
