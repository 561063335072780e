# ============================================================================
# congestion_map.py  Map of a global route's overflowing cells
# ============================================================================

import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt

report_file, lanes_file, png_file, title = sys.argv[1:5]

VIOLATION = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) "
                       r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
cells = VIOLATION.findall(open(report_file).read())
if not cells:
    sys.exit(f"FAIL congestion map: no overflow entry read from {report_file}")

figure, axes = plt.subplots(figsize=(16, 5.5))
for direction, colour in (("Horizontal", "tab:red"), ("Vertical", "tab:blue")):
    points = [(float(cell[4]), float(cell[5])) for cell in cells if cell[0] == direction]
    axes.scatter([x for x, _ in points], [y for _, y in points], s=1, c=colour, label=f"{direction} overflow")

die_x = die_y = 0.0
for line in open(lanes_file):
    name, x0, y0, x1, y1 = line.split()
    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
    axes.add_patch(plt.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black"))
    axes.text(x0 + 2, y0 + 2, name, fontsize=8)
    die_x, die_y = max(die_x, x1), max(die_y, y1)

axes.set_xlim(0, die_x + 11.9)
axes.set_ylim(0, die_y)
axes.set_aspect("equal")
axes.legend(loc="upper right", markerscale=8)
axes.set_title(f"{title}: {len(cells)} overflowing gcells read")
figure.savefig(png_file, dpi=90, bbox_inches="tight")
print(f"{png_file}: {len(cells)} overflowing gcells")
