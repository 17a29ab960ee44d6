import sys

import odb

start, swaps, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()


def outline(master):
    """Size, and each pin's shapes by layer, of a master."""
    pins = {}
    for mterm in master.getMTerms():
        pins[mterm.getName()] = sorted(
            (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for mpin in mterm.getMPins() for box in mpin.getGeometry())
    return master.getWidth(), master.getHeight(), pins


# SWAPS
# Each line names a cell, its master and its new master. A swap is taken only where the new master
# has the same size and the same pin shapes, as an LVT cell and its SLVT twin have, so that every
# wire still reaches its pins. The timing repair's footprint match also offers larger drive
# strengths of one footprint (BUFx6f for BUFx12f), and such a swap stops the stage.
count = 0
for line in open(swaps):
    name, old, new = line.split()
    inst = block.findInst(name)
    if inst is None or inst.getMaster().getName() != old:
        sys.exit(f"eco_vt_apply: {name} is not a {old} in {start}")
    master = db.findMaster(new)
    if master is None:
        sys.exit(f"eco_vt_apply: {new} is not in the libraries")
    if outline(master) != outline(inst.getMaster()):
        sys.exit(f"eco_vt_apply: {name} would change from {old} to {new}, whose outline or pins differ")
    if not inst.swapMaster(master):
        sys.exit(f"eco_vt_apply: {name} cannot take {new}")
    count += 1

unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) >= 2]
if unrouted:
    sys.exit(f"eco_vt_apply: {len(unrouted)} nets lost their wires: {unrouted[:10]}")
print(f"eco_vt_apply: {count} cells swapped, every signal net keeps its wire")
odb.write_db(db, out)
