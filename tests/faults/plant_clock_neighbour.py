# deliberate test bug: a new wire beside a clock wire at the layer's spacing, not the clock rule's, in place
import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
tech = db.getTech()

# The longest vertical M3 shape of a net with a non-default rule
layer = tech.findLayer("M3")
best = None
for net in block.getNets():
    if net.getNonDefaultRule() is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    wire_path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(wire_path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or shape.getTechLayer().getName() != "M3":
                continue
            length = shape.yMax() - shape.yMin()
            if best is None or length > best[0]:
                best = (length, net.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
if best is None:
    sys.exit("no M3 wire of a net with a non-default rule")

# A wire of a new net at the layer's own spacing to its right
length, name, x_min, y_min, x_max, y_max = best
width = layer.getWidth()
x = x_max + layer.getSpacing() + width // 2
neighbour = odb.dbNet.create(block, "planted_clock_neighbour")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(neighbour))
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y_min + width)
encoder.addPoint(x, y_max - width)
encoder.end()
print(f"planted an M3 wire {layer.getSpacing()} nm beside {name} at x {x} nm")
odb.write_db(db, path)
