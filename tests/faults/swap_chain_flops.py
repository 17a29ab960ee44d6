# deliberate test bug: two flops of chain 3 in different clock leaves trade places, in place
import sys

import odb


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# Chain 3 in shift order, from its scan output back through buffers to each flop's QN
net = block.findBTerm("scan_out[3]").getNet()
flops = []
while True:
    source = driver(net)
    if source is None:
        break
    inst = source.getInst()
    if inst.getMaster().getName().startswith("SDF"):
        flops.append(inst)
        net = inst.findITerm("SI").getNet()
    else:
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
flops.reverse()

# A flop early in the chain and one far down it on another leaf
first = flops[10]
leaf = first.findITerm("CLK").getNet()
second = next(flop for flop in flops[300:] if flop.findITerm("CLK").getNet() != leaf)
position = flops.index(second)
first_next = flops[11].findITerm("SI")
second_next = flops[position + 1].findITerm("SI")

# Swap what feeds each of the two and what each of them feeds
nets = [first.findITerm("SI").getNet(), second.findITerm("SI").getNet(), first_next.getNet(), second_next.getNet()]
for iterm in (first.findITerm("SI"), second.findITerm("SI"), first_next, second_next):
    iterm.disconnect()
first.findITerm("SI").connect(nets[1])
second.findITerm("SI").connect(nets[0])
first_next.connect(nets[3])
second_next.connect(nets[2])
odb.write_db(db, path)
print(f"swapped {first.getName()} and {second.getName()} in chain 3")
