"""Replaces each decap fill cell whose M1 shapes meet a signal wire by plain fillers.

The flow's fill step places decap cells, which carry M1 inside, on every free site after routing,
and does not look at the wires. An ECO routing round may leave an M1 wire or a via's M1 end on a
site that it found empty, so a decap placed there shorts to that net. Plain fillers (FILLER,
FILLERxp5) carry only the supply rails and the implants, so a decap on such a site is replaced by
plain fillers of the same width. Prints every cell that it replaces, and fails if a decap's M1
still meets a wire afterwards or if the width cannot be made up.

Usage: eco_decap.py IN.odb OUT.odb
"""
import sys

import odb

source, out = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
m1 = tech.findLayer("M1")
spacing = m1.getSpacing()
bucket = 5 * block.getDbUnitsPerMicron()


def buckets(box):
    x0, y0, x1, y1 = box
    for bx in range(x0 // bucket, x1 // bucket + 1):
        for by in range(y0 // bucket, y1 // bucket + 1):
            yield bx, by


# M1 OF SIGNAL WIRES
# Wire segments on M1 and the M1 ends of vias, by 5 um bucket.
wires = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            boxes = []
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                         for box in via.getBoxes() if box.getTechLayer() == m1]
            elif shape.getTechLayer() == m1:
                boxes = [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
            for box in boxes:
                for key in buckets(box):
                    wires.setdefault(key, []).append((box, net.getName()))


def decap_shapes(inst):
    """M1 obstructions of a cell, in the block's coordinates, widened by the M1 spacing."""
    box = inst.getBBox()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"eco_decap: {inst.getName()} has orientation {orient}")
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    shapes = []
    for obs in inst.getMaster().getObstructions():
        if obs.getTechLayer() != m1:
            continue
        x0, x1 = ((box.xMax() - obs.xMax(), box.xMax() - obs.xMin()) if flip_x
                  else (box.xMin() + obs.xMin(), box.xMin() + obs.xMax()))
        y0, y1 = ((box.yMax() - obs.yMax(), box.yMax() - obs.yMin()) if flip_y
                  else (box.yMin() + obs.yMin(), box.yMin() + obs.yMax()))
        shapes.append((x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing))
    return shapes


def hits(inst):
    found = set()
    for a in decap_shapes(inst):
        for key in buckets(a):
            for b, name in wires.get(key, []):
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    found.add(name)
    return found


# REPLACEMENT
def filler_masters(vt):
    masters = [db.findMaster(f"{name}_ASAP7_75t_{vt}") for name in ("FILLER", "FILLERxp5")]
    if None in masters:
        sys.exit(f"eco_decap: no plain filler of flavour {vt}")
    return masters


replaced = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not master.getName().startswith("DECAP"):
        continue
    nets = hits(inst)
    if not nets:
        continue
    vt = master.getName().rsplit("_", 1)[1]
    wide, narrow = filler_masters(vt)
    width = master.getWidth()
    x, y = inst.getLocation()
    orient = inst.getOrient()
    name = inst.getName()
    pieces = [wide] * (width // wide.getWidth())
    rest = width - len(pieces) * wide.getWidth()
    pieces += [narrow] * (rest // narrow.getWidth())
    if sum(piece.getWidth() for piece in pieces) != width:
        sys.exit(f"eco_decap: {name} ({master.getName()}) cannot be made up of plain fillers")
    odb.dbInst_destroy(inst)
    for index, piece in enumerate(pieces):
        filler = odb.dbInst_create(block, piece, f"{name}_plain_{index}")
        filler.setOrient(orient)
        filler.setLocation(x, y)
        filler.setPlacementStatus("FIRM")
        x += piece.getWidth()
        for iterm in filler.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                iterm.connect(block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))
    replaced += 1
    print(f"eco_decap: {name} {master.getName()} meets M1 of {' '.join(sorted(nets))}: "
          f"replaced by {len(pieces)} plain fillers")

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DECAP") and hits(inst)]
if left:
    sys.exit(f"eco_decap: decaps still meet signal M1: {left}")
print(f"eco_decap: {replaced} decap cells replaced by plain fillers")
odb.write_db(db, out)
