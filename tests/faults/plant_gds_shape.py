# deliberate test bug: one M6 box added at the die's centre, written to a copy of the GDS
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--top", default="layton_emb")
parser.add_argument("--layer", default="60/0")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.source}")
number, datatype = (int(part) for part in arguments.layer.split("/"))
layer = layout.layer(number, datatype)

# A box of 0.5 by 0.064 um, stepped right until part of it is clear of the layer
existing = db.Region(layout.begin_shapes(top, layer))
centre = top.bbox().center()
width = int(round(0.5 / layout.dbu))
height = int(round(0.064 / layout.dbu))
for step in range(50):
    x = centre.x + step * width
    box = db.Box(x, centre.y, x + width, centre.y + height)
    clear = (db.Region(box) - existing).area() * layout.dbu ** 2
    if clear > 0:
        break
else:
    sys.exit(f"no clear place for a box on {arguments.layer} near the centre")

top.shapes(layer).insert(box)
layout.write(arguments.output)
print(f"planted a box on {arguments.layer} at {box.to_dtype(layout.dbu)} um, {clear:.6f} um2 of it clear of the layer")
