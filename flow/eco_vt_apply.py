import sys

import odb

start, swaps, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()

# SWAPS
# Each line names a cell, its master and its new master. LVT and SLVT masters share footprint and
# pins, so every wire still reaches its pins.
count = 0
for line in open(swaps):
    name, old, new = line.split()
    inst = block.findInst(name)
    if inst is None or inst.getMaster().getName() != old:
        sys.exit(f"eco_vt_apply: {name} is not a {old} in {start}")
    master = db.findMaster(new)
    if master is None or not inst.swapMaster(master):
        sys.exit(f"eco_vt_apply: {name} cannot take {new}")
    count += 1

unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) >= 2]
if unrouted:
    sys.exit(f"eco_vt_apply: {len(unrouted)} nets lost their wires: {unrouted[:10]}")
print(f"eco_vt_apply: {count} cells swapped, every signal net keeps its wire")
odb.write_db(db, out)
