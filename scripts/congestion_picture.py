"""Picture and summary of a global-route congestion table from scripts/congestion_map.tcl"""
import sys

import numpy

from png import write_png

table, outline, picture = sys.argv[1:4]
rows = numpy.loadtxt(table, delimiter=",", skiprows=1)
die = None
macros = []
for line in open(outline):
    kind, *values = line.split()
    box = [float(value) for value in values]
    if kind == "die":
        die = box
    else:
        macros.append(box)

# picture, 2 um a pixel
scale = 0.5
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
palette = numpy.array([[20, 20, 90], [30, 110, 200], [40, 180, 80], [230, 220, 40], [240, 120, 20], [220, 20, 20]])
for x0, y0, x1, y1, value in rows:
    level = min(len(palette) - 1, int(value / 20))
    image[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] = palette[level]
for x0, y0, x1, y1 in macros:
    for x in (int(x0 * scale), min(width - 1, int(x1 * scale))):
        image[int(y0 * scale):int(y1 * scale) + 1, x] = 255
    for y in (int(y0 * scale), min(height - 1, int(y1 * scale))):
        image[y, int(x0 * scale):int(x1 * scale) + 1] = 255
write_png(picture, image)

# summary
values = rows[:, 4]
print(f"gcells {len(values)}, usage mean {values.mean():.1f}%, 99th percentile {numpy.percentile(values, 99):.1f}%, max {values.max():.1f}%")
for bound in (60, 80, 100):
    print(f"gcells over {bound}%: {(values > bound).sum()} ({100 * (values > bound).mean():.2f}%)")
print("colours: 0-20% dark blue, 20-40% blue, 40-60% green, 60-80% yellow, 80-100% orange, over 100% red; SRAMs outlined in white, reading full since they block Metal1 to Metal4")
