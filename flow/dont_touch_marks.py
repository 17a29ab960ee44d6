"""Fails if a database holds a dont_touch mark that the flow does not keep on purpose.

The spares (cells named spare_*) and their tie nets are the only objects that the flow keeps under
dont_touch, so that no repair takes them. Each ECO stage marks the cells that its own repair must
leave alone and clears those marks before it writes its database; a mark left behind would stop a
later ECO on that cell (ODB-0370) and travels into the hand-off database. Prints the count of marked
spares and every other marked instance and net, and exits 1 if there is any other, or if the
database holds no spare at all.

Usage: dont_touch_marks.py IN.odb
"""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
spares = 0
others = []
for inst in block.getInsts():
    if not inst.isDoNotTouch():
        continue
    if inst.getName().startswith("spare_"):
        spares += 1
    else:
        others.append(inst.getName())
spare_nets = 0
other_nets = []
for net in block.getNets():
    if not net.isDoNotTouch():
        continue
    if net.getName().startswith("spare_"):
        spare_nets += 1
    else:
        other_nets.append(net.getName())
for name in others[:20]:
    print(f"dont_touch marks: instance {name} is marked")
for name in other_nets[:20]:
    print(f"dont_touch marks: net {name} is marked")
print(f"dont_touch marks: {spares} spare cells and {spare_nets} spare nets marked; "
      f"{len(others)} other instances and {len(other_nets)} other nets marked")
if spares == 0:
    sys.exit("dont_touch marks: FAIL, no spare cell is marked, so the database is not the flow's")
if others or other_nets:
    sys.exit("dont_touch marks: FAIL")
print("dont_touch marks: PASS")
