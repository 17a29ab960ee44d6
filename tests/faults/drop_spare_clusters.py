# deliberate test bug: removes the spare clusters within 40 um of the die's centre, in place
import sys

import odb

REMOVE_WITHIN = 40.0

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
middle_x = (die.xMin() + die.xMax()) / 2
middle_y = (die.yMin() + die.yMax()) / 2

clusters = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        clusters.setdefault(inst.getName().split("_")[1], []).append(inst)

removed = 0
for number, members in sorted(clusters.items()):
    x = sum(inst.getLocation()[0] for inst in members) / len(members)
    y = sum(inst.getLocation()[1] for inst in members) / len(members)
    if abs(x - middle_x) + abs(y - middle_y) > REMOVE_WITHIN * micron:
        continue
    nets = {iterm.getNet() for inst in members for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")}
    for net in nets:
        net.setDoNotTouch(False)
    for inst in members:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in nets:
        odb.dbNet_destroy(net)
    removed += 1

print(f"removed {removed} of {len(clusters)} spare clusters")
if removed == 0:
    sys.exit("no spare cluster near the centre")
odb.write_db(db, path)
