"""Stitches again, on the routed database, the chains in which a flop behind a skew buffer splits
its leaf's run.

The routed repair hangs some capturing flops on skew buffers of their own (skew_buffer_*), so each
such flop sits on a clock net of its own in the middle of its leaf's run, and the chain enters
that leaf twice. Within each chain the flops are grouped by the leaf above their skew buffers, in
the order in which the chain first reaches each leaf, and a leaf's skewed flops go to the end of
its run. Each flop keeps its outgoing link (its QN net and any hold buffers up to the next scan
input), so a moved flop takes its link along and only the scan inputs change nets. Every net that
gains or loses a scan input loses its wire, for the held-wire round to route.

Usage: scan_restitch.py IN.odb CHAINS.txt OUT.odb CHAINS_OUT.txt
"""
import re
import sys

import odb

source, chain_file, out, chain_out = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
SKEW_BUFFER = re.compile(r"^skew_buffer_\d+$")
FIRST_STAGE = re.compile(r"sync\.stage1\b")
SECOND_STAGE = re.compile(r"sync\.data_out\b")


def fail(message):
    sys.exit(f"scan_restitch: {message}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def leaf(inst):
    """The clock net of a flop, and the leaf above its skew buffers."""
    net = inst.findITerm("CLK").getNet()
    if net is None:
        fail(f"{inst.getName()} has no clock net")
    own = net
    while True:
        source_pin = driver(net)
        if source_pin is None or not SKEW_BUFFER.match(source_pin.getInst().getName()):
            return own, net
        net = source_pin.getInst().findITerm("A").getNet()


def link_source(net):
    """The instance at the start of a scan link: the flop or port buffer behind its repeaters."""
    while True:
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if inst.getMaster().isSequential() or len(inputs) != 1:
            return inst
        net = inputs[0].getNet()


# CHAINS
header = []
chains = {}
clocks = {}
with open(chain_file) as stream:
    for line in stream:
        if line.startswith("#"):
            header.append(line)
            continue
        chain, order, name, parity, clock = line.split()
        clocks[int(chain)] = clock
        if name.startswith("scan_out"):
            continue
        chains.setdefault(int(chain), []).append(name)

changed_nets = {}
restitched = []
moved = 0
orders = {}
for chain, names in sorted(chains.items()):
    flops = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            fail(f"{name} of chain {chain} is not in the database")
        flops.append(inst)
    out_bterm = block.findBTerm(f"scan_out[{chain}]")
    out_driver = driver(out_bterm.getNet())
    if out_driver is None:
        fail(f"scan_out[{chain}] has no driver")
    sinks = [inst.findITerm("SI") for inst in flops] + [out_driver.getInst().findITerm("A")]
    feeds = [sink.getNet() for sink in sinks]

    # Each flop's link ends on the net that feeds the next position.
    for position in range(1, len(sinks)):
        start = link_source(feeds[position])
        if start is None or start.getName() != flops[position - 1].getName():
            fail(f"chain {chain}: position {position} is not fed by {flops[position - 1].getName()}")
    link_end = {flops[position].getName(): feeds[position + 1] for position in range(len(flops))}

    # NEW ORDER
    # A synchronizer's first stage shifts into its own second stage, so the pair moves as one, in
    # the first stage's leaf.
    units = []
    for inst in flops:
        if units and FIRST_STAGE.search(units[-1][-1].getName()) and SECOND_STAGE.search(inst.getName()):
            units[-1].append(inst)
        else:
            units.append([inst])
    groups = {}
    for unit in units:
        own, above = leaf(unit[0])
        groups.setdefault(above.getName(), ([], []))[0 if own.getId() == above.getId() else 1].append(unit)
    order = [inst for plain, skewed in groups.values() for unit in plain + skewed for inst in unit]
    if re.search(r"sync\.stage1\b", order[-1].getName()):
        fail(f"chain {chain} would end on the synchronizer stage {order[-1].getName()}")
    orders[chain] = order
    if [inst.getName() for inst in order] == names:
        continue
    restitched.append(chain)
    moved += sum(1 for old, new in zip(names, order) if old != new.getName())

    # STITCH
    wanted = [feeds[0]] + [link_end[inst.getName()] for inst in order]
    new_sinks = [inst.findITerm("SI") for inst in order] + [sinks[-1]]
    for sink, net in zip(new_sinks, wanted):
        if sink.getNet().getId() == net.getId():
            continue
        changed_nets[sink.getNet().getName()] = sink.getNet()
        changed_nets[net.getName()] = net
        sink.disconnect()
        sink.connect(net)

# LEAF ORDER
for chain, order in orders.items():
    keys = [leaf(inst)[0].getName() for inst in order]
    for position in range(1, len(keys)):
        if FIRST_STAGE.search(order[position - 1].getName()) and SECOND_STAGE.search(order[position].getName()):
            keys[position] = keys[position - 1]
    runs = [key for position, key in enumerate(keys) if position == 0 or key != keys[position - 1]]
    split = sorted({key for key in runs if runs.count(key) > 1})
    if split:
        fail(f"chain {chain} still enters {', '.join(split[:4])} more than once")

for net in changed_nets.values():
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    print(f"scan_restitch: net {net.getName()} to route again")

with open(chain_out, "w") as stream:
    stream.writelines(header)
    for chain, order in sorted(orders.items()):
        for position, inst in enumerate(order):
            stream.write(f"{chain} {position} {inst.getName()} {position % 2} {clocks[chain]}\n")
        stream.write(f"{chain} {len(order)} scan_out[{chain}] {len(order) % 2} {clocks[chain]}\n")

print(f"scan_restitch: {moved} positions changed in chains {restitched}, {len(changed_nets)} nets to route again")
odb.write_db(db, out)
