"""Puts every port's pin shapes where a reference database has them, and frees the port's net.

Release 2.1 keeps release 2.0's pins, pin order and outline, but the pin placer spreads each edge's
group of pins by the placement that it finds, so a new netlist moves them. Each port whose pin
shapes differ from the reference's takes the reference's pins (layer, box and placement status),
and its net loses its wire, so that the held-wire round (flow/eco_route.tcl) routes it again to the
new place. Fails if the two databases do not have the same ports or if the die differs.

Usage: pins_frozen.py IN.odb REFERENCE.odb OUT.odb
"""
import sys

import odb

source, reference, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
reference_db = odb.dbDatabase.create()
odb.read_db(reference_db, reference)
reference_block = reference_db.getChip().getBlock()


def pins(bterm):
    """Placement status and shapes of each pin of a port."""
    return sorted(
        (bpin.getPlacementStatus(),
         tuple(sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in bpin.getBoxes())))
        for bpin in bterm.getBPins())


# BOUNDARY
die, reference_die = block.getDieArea(), reference_block.getDieArea()
if (die.xMin(), die.yMin(), die.xMax(), die.yMax()) != (
        reference_die.xMin(), reference_die.yMin(), reference_die.xMax(), reference_die.yMax()):
    sys.exit("pins_frozen: the die differs from the reference's")
names = sorted(bterm.getName() for bterm in block.getBTerms())
reference_names = sorted(bterm.getName() for bterm in reference_block.getBTerms())
if names != reference_names:
    sys.exit(f"pins_frozen: the ports differ from the reference's: "
             f"{sorted(set(names) ^ set(reference_names))[:10]}")

# PINS
moved = []
for bterm in block.getBTerms():
    wanted = pins(reference_block.findBTerm(bterm.getName()))
    if pins(bterm) == wanted:
        continue
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    for status, boxes in wanted:
        bpin = odb.dbBPin.create(bterm)
        for layer, x0, y0, x1, y1 in boxes:
            odb.dbBox.create(bpin, tech.findLayer(layer), x0, y0, x1, y1)
        bpin.setPlacementStatus(status)
    if pins(bterm) != wanted:
        sys.exit(f"pins_frozen: {bterm.getName()} did not take the reference's pins")
    net = bterm.getNet()
    if net is not None and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    moved.append(bterm.getName())
    print(f"pins_frozen: {bterm.getName()} moved, net {net.getName() if net else '-'} to route again")

print(f"pins_frozen: {len(moved)} of {len(names)} ports moved to the reference's pins")
odb.write_db(db, out)
