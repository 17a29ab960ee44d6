"""Takes the selected dummy clock loads out of a routed database.

Each cell named in the list (flow/eco_power.tcl, phase select) must be a dummy load of the tree
builder (clkload*) whose output drives nothing. It is removed, its site is covered again by plain
fillers (FILLER and FILLERxp5 of the removed cell's flavour, which carry only the supply
rails and the implants), and the clock net that it hung on loses its wire, so that the
routing round that follows (flow/eco_route.tcl) routes that net again while every other wire is
held. Writes an empty list of added or resized cells for that round, since no cell with signal pins
is added. Fails on any other cell, on a cell that drives a net, or on a width that fillers cannot
make up.

Usage: eco_power_apply.py IN.odb REMOVED.txt OUT.odb CELLS.txt
"""
import sys

import odb

source, listing, out, cells = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# FILLERS
# Of the removed cell's own flavour, so that each site keeps its implant.
def fillers(flavour):
    wide = db.findMaster(f"FILLER_ASAP7_75t_{flavour}")
    narrow = db.findMaster(f"FILLERxp5_ASAP7_75t_{flavour}")
    if wide is None or narrow is None:
        sys.exit(f"eco_power_apply: no FILLER or FILLERxp5 of flavour {flavour}")
    if wide.getWidth() != 2 * narrow.getWidth():
        sys.exit("eco_power_apply: FILLER is not twice FILLERxp5")
    return wide, narrow


names = [line.strip() for line in open(listing) if line.strip()]
nets = {}
placed = 0
for name in names:
    inst = block.findInst(name)
    if inst is None or not name.startswith("clkload"):
        sys.exit(f"eco_power_apply: {name} is not a dummy clock load of {source}")
    master = inst.getMaster()
    wide, narrow = fillers(master.getName().rsplit("_", 1)[1])
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            sys.exit(f"eco_power_apply: {name} drives {iterm.getNet().getName()}")
    net = inst.findITerm("A").getNet()
    if net is None or net.getSigType() != "CLOCK":
        sys.exit(f"eco_power_apply: {name} is not on a clock net")
    nets[net.getName()] = net
    x, y = inst.getLocation()
    orient = inst.getOrient()
    width = master.getWidth()
    if master.getHeight() != narrow.getHeight() or width % narrow.getWidth():
        sys.exit(f"eco_power_apply: {name} ({master.getName()}) is not a whole number of filler sites")
    odb.dbInst.destroy(inst)
    # Fillers over the freed sites
    offset = 0
    while offset < width:
        filler = wide if width - offset >= wide.getWidth() else narrow
        cell = odb.dbInst.create(block, filler, f"power_fill_{name}_{offset // narrow.getWidth()}")
        cell.setOrient(orient)
        cell.setLocation(x + offset, y)
        cell.setPlacementStatus("PLACED")
        offset += filler.getWidth()
        placed += 1

for net in nets.values():
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        sys.exit(f"eco_power_apply: {net.getName()} is left with fewer than two pins")

# Supply pins of the new fillers
block.globalConnect(False, False)
odb.write_db(db, out)
open(cells, "w").close()
print(f"eco_power_apply: {len(names)} dummy loads removed, {placed} fillers placed, "
      f"{len(nets)} clock nets to route again: {sorted(nets)}")
