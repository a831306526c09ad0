"""Picture of a crx placement with each logic cell coloured by its unit"""
import sys

import numpy

from png import write_png

cells, picture = sys.argv[1:3]
colours = {
    "u_interp_bank": (40, 120, 220), "u_sample_in": (120, 200, 255), "u_timing": (240, 160, 30),
    "u_carrier": (220, 40, 40), "u_marker": (170, 60, 200), "u_symbols": (250, 230, 60),
    "u_snapshot": (40, 180, 80), "u_trace": (20, 120, 60), "u_tag_fifo": (150, 220, 100),
    "u_regs": (200, 200, 200), "u_apb": (140, 140, 140),
}
scale = 0.5
boxes = []
die = None
for line in open(cells):
    kind, *values = line.split()
    box = [float(value) for value in values]
    if kind == "die":
        die = box
    else:
        boxes.append((kind, box))
image = numpy.full((int(die[3] * scale) + 1, int(die[2] * scale) + 1, 3), 24, dtype=numpy.uint8)
for kind, (x0, y0, x1, y1) in boxes:
    if kind == "macro":
        image[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] = (70, 50, 30)
    else:
        image[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] = colours.get(kind, (90, 90, 90))
write_png(picture, image)
print("colours: " + ", ".join(f"{unit} {colour}" for unit, colour in colours.items()) + ", shared and ports grey, SRAMs brown")
