import csv
import sys

rows = []
for path in sys.argv[1:]:
    with open(path) as file:
        rows += list(csv.DictReader(file, delimiter="\t"))
if not rows:
    sys.exit("flat_summary: no timing summary given")

columns = [
    ("mode", "mode"), ("corner", "corner"),
    ("setup_worst", "worst setup (ps)"), ("setup_tns", "setup TNS (ps)"), ("setup_failing", "setup failing"),
    ("hold_worst", "worst hold (ps)"), ("hold_tns", "hold TNS (ps)"), ("hold_failing", "hold failing"),
]
widths = [max(len(title), *(len(row[key]) for row in rows)) for key, title in columns]
print("  ".join(title.rjust(width) for (key, title), width in zip(columns, widths)))
for row in rows:
    print("  ".join(row[key].rjust(width) for (key, title), width in zip(columns, widths)))
