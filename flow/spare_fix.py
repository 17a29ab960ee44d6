import argparse
import glob
import gzip
import re
import sys
import tomllib
from pathlib import Path

import odb

MAX_VARIABLES = 16                       # source bits of a function tap, 65,536 patterns


class FixError(Exception):
    pass


# LIBERTY FUNCTIONS
def read_functions(folder):
    functions = {}
    inputs = {}
    paths = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_SS_*.lib*"))
    if not paths:
        raise FixError(f"no Liberty files in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    if re.search(r"[^A-Za-z0-9_!*+() ]", text):
        raise FixError(f"Liberty function '{text}' uses an operator that is not read here")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return names, compile(expression, "liberty", "eval")


# NETLIST QUERIES
def plain(name):
    return name.replace("\\", "")


def register_name(inst):
    return plain(inst.getName()).split("$")[0]


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class Netlist:
    def __init__(self, block, liberty):
        self.block = block
        self.micron = block.getDbUnitsPerMicron()
        self.functions = read_functions(liberty)
        self.compiled = {}
        self.registers = {}
        for inst in block.getInsts():
            if inst.getMaster().isSequential():
                self.registers.setdefault(register_name(inst), []).append(inst)

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            raise FixError(f"register {name} matches {len(found)} cells")
        return found[0]

    def register_bits(self, text):
        match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", text)
        if not match:
            return [self.register(text)]
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [self.register(f"{base}[{bit}]") for bit in range(low, high + 1)]

    def cell_function(self, master):
        if master not in self.compiled:
            pins = self.functions.get(master)
            if pins is None:
                raise FixError(f"no Liberty cell {master}")
            self.compiled[master] = {pin: compile_function(text) for pin, text in pins.items()}
        return self.compiled[master]

    def forces_high(self, master, pin):
        functions = self.cell_function(master)
        outputs = list(functions.values())
        if len(outputs) != 1:
            return False
        names, code = outputs[0]
        others = [name for name in names if name != pin]
        for pattern in range(1 << len(others)):
            scope = {name: pattern >> index & 1 for index, name in enumerate(others)}
            scope[pin] = 1
            if eval(code, {}, scope) & 1 != 1:
                return False
        return pin in names

    # Values of every net whose logic depends only on the sources, for all source patterns at once
    # (bit p of a net's value is its level under pattern p).
    def evaluate(self, sources):
        variables = []
        seeds = {}
        for name, text in sources.items():
            kind, _, target = text.partition(" ")
            if kind == "port":
                bterm = self.block.findBTerm(target)
                if bterm is None or bterm.getNet() is None:
                    raise FixError(f"port {target} not found")
                variables.append((name, 0, 1))
                seeds[bterm.getNet().getName()] = [(name, 0, False)]
            elif kind == "register":
                bits = self.register_bits(target)
                variables.append((name, 0, len(bits)))
                for bit, inst in enumerate(bits):
                    for iterm in inst.getITerms():
                        if iterm.isOutputSignal() and iterm.getNet() is not None:
                            inverted = iterm.getMTerm().getName() == "QN"
                            seeds[iterm.getNet().getName()] = [(name, bit, inverted)]
            else:
                raise FixError(f"source {name}: '{text}' is neither 'port NAME' nor 'register NAME'")
        width = sum(bits for _, _, bits in variables)
        if width > MAX_VARIABLES:
            raise FixError(f"{width} source bits, more than {MAX_VARIABLES}")
        patterns = 1 << width
        mask = (1 << patterns) - 1
        offsets = {}
        position = 0
        for name, _, bits in variables:
            offsets[name] = position
            position += bits

        def bit_vector(index):
            period = 1 << index
            vector = 0
            for pattern in range(patterns):
                if pattern >> index & 1:
                    vector |= 1 << pattern
            return vector

        values = {}
        for net_name, entries in seeds.items():
            name, bit, inverted = entries[0]
            vector = bit_vector(offsets[name] + bit)
            values[net_name] = (~vector & mask) if inverted else vector

        # Forward through combinational cells until nothing changes
        pending = set()
        for net_name in values:
            for iterm in self.block.findNet(net_name).getITerms():
                pending.add(iterm.getInst().getName())
        while pending:
            name = pending.pop()
            inst = self.block.findInst(name)
            master = inst.getMaster()
            if master.isSequential() or master.isBlock():
                continue
            pins = {}
            outputs = []
            ready = True
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isInputSignal():
                    if net is None or net.getName() not in values:
                        ready = False
                        break
                    pins[iterm.getMTerm().getName()] = values[net.getName()]
                elif iterm.isOutputSignal() and net is not None:
                    outputs.append(iterm)
            if not ready or not outputs:
                continue
            functions = self.cell_function(master.getName())
            for iterm in outputs:
                pin = iterm.getMTerm().getName()
                if pin not in functions:
                    raise FixError(f"{master.getName()}/{pin} has no Liberty function")
                names, code = functions[pin]
                value = eval(code, {}, {key: pins[key] for key in names}) & mask
                net = iterm.getNet()
                if values.get(net.getName()) != value:
                    values[net.getName()] = value
                    for other in net.getITerms():
                        if other.isInputSignal():
                            pending.add(other.getInst().getName())
        return values, variables, offsets, patterns

    def function_nets(self, sources, expression):
        values, variables, offsets, patterns = self.evaluate(sources)
        target = 0
        code = compile(expression, "function", "eval")
        for pattern in range(patterns):
            scope = {}
            for name, _, bits in variables:
                scope[name] = pattern >> offsets[name] & ((1 << bits) - 1)
            if eval(code, {}, scope):
                target |= 1 << pattern
        return [self.block.findNet(name) for name, value in values.items() if value == target]


# TAPS
def nearest_net(nets, point):
    def reach(net):
        iterm = driver_of(net)
        if iterm is None:
            return float("inf")
        return distance(center(iterm.getInst()), point)
    return min(nets, key=reach)


def gated(net):
    # Repeaters only, from the leaf up to the clock port
    while True:
        if net.getBTerms():
            return False
        iterm = driver_of(net)
        if iterm is None:
            return True
        master = iterm.getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV", "CKINV", "HB")):
            return True
        net = next(term for term in iterm.getInst().getITerms() if term.isInputSignal()).getNet()


def resolve_taps(netlist, form, spares, chains):
    block = netlist.block
    micron = netlist.micron
    taps = {}
    moves = {}
    for name, entry in form.get("tap", {}).items():
        point = center(spares[entry["near"]]) if "near" in entry else None
        if "register" in entry:
            inst = netlist.register(entry["register"])
            iterm = inst.findITerm(entry["pin"])
            if iterm is None or iterm.getNet() is None:
                raise FixError(f"tap {name}: {entry['register']}/{entry['pin']} has no net")
            taps[name] = iterm.getNet()
            how = f"{entry['pin']} of register {entry['register']}"
        elif "function" in entry:
            nets = netlist.function_nets(entry["sources"], entry["function"])
            if not nets:
                raise FixError(f"tap {name}: no net computes {entry['function']}")
            if point is None:
                raise FixError(f"tap {name}: 'near' names no spare")
            taps[name] = nearest_net(nets, point)
            how = f"{entry['function']}, nearest of {len(nets)} nets"
        elif "private_input" in entry:
            # The input of the D pin's driver that no other cell reads: the register's own data path
            inst = netlist.register(entry["private_input"])
            source = driver_of(inst.findITerm("D").getNet())
            if source is None:
                raise FixError(f"tap {name}: the D pin of {entry['private_input']} has no driver")
            own = [iterm for iterm in source.getInst().getITerms()
                   if iterm.isInputSignal() and iterm.getNet() is not None
                   and sum(1 for other in iterm.getNet().getITerms() if other.isInputSignal()) == 1]
            if len(own) != 1:
                raise FixError(f"tap {name}: the D driver of {entry['private_input']} has {len(own)} private inputs")
            taps[name] = own[0].getNet()
            moves[name] = own[0]
            how = f"private input {own[0].getMTerm().getName()} of {source.getInst().getName()}, driver of its D pin"
        elif "or_input" in entry:
            # Below the register's private data input, the input of its driver that alone forces the
            # output high and that no other cell reads: a term that a new OR term can join
            inst = netlist.register(entry["or_input"])
            source = driver_of(inst.findITerm("D").getNet())
            data = [iterm for iterm in source.getInst().getITerms()
                    if iterm.isInputSignal() and iterm.getNet() is not None
                    and sum(1 for other in iterm.getNet().getITerms() if other.isInputSignal()) == 1]
            if len(data) != 1:
                raise FixError(f"tap {name}: the D driver of {entry['or_input']} has {len(data)} private inputs")
            gate = driver_of(data[0].getNet()).getInst()
            terms = [iterm for iterm in gate.getITerms()
                     if iterm.isInputSignal() and iterm.getNet() is not None
                     and sum(1 for other in iterm.getNet().getITerms() if other.isInputSignal()) == 1
                     and netlist.forces_high(gate.getMaster().getName(), iterm.getMTerm().getName())]
            if len(terms) != 1:
                raise FixError(f"tap {name}: {gate.getName()} has {len(terms)} private inputs that force its output high")
            taps[name] = terms[0].getNet()
            moves[name] = terms[0]
            how = (f"input {terms[0].getMTerm().getName()} of {gate.getName()} ({gate.getMaster().getName()}), an OR "
                   f"term of the private data input of {entry['or_input']}")
        elif "clock_leaf" in entry:
            # The ungated leaf that clocks most of the unit's flops nearest the spare
            flops = []
            for inst in block.getInsts():
                if not plain(inst.getName()).startswith(entry["clock_leaf"] + "."):
                    continue
                clock = inst.findITerm("CLK")
                if clock is not None and clock.getNet() is not None and not gated(clock.getNet()):
                    flops.append((distance(center(inst), point), inst.getName(), clock.getNet()))
            if not flops:
                raise FixError(f"tap {name}: no ungated flop of {entry['clock_leaf']}")
            flops.sort(key=lambda item: item[0])
            count = {}
            for _, _, net in flops[:entry.get("flops", 5)]:
                count[net.getName()] = count.get(net.getName(), 0) + 1
            leaf = max(count, key=lambda key: (count[key], key))
            taps[name] = block.findNet(leaf)
            how = f"clock leaf of {count[leaf]} of the {entry.get('flops', 5)} flops of {entry['clock_leaf']} nearest the spare"
        elif "scan_link" in entry:
            # The chain hop between two flops on the spare's clock leaf nearest the spare
            leaf = taps[entry["scan_link"]]
            best = None
            for chain, flops in chains.items():
                for order in range(1, len(flops)):
                    before = block.findInst(flops[order - 1][0])
                    after = block.findInst(flops[order][0])
                    if before is None or after is None:
                        raise FixError(f"chain {chain}: {flops[order][0]} not in the database")
                    if any(inst.findITerm("CLK").getNet() != leaf for inst in (before, after)):
                        continue
                    cost = distance(center(before), point) + distance(center(after), point)
                    if best is None or cost < best[0]:
                        best = (cost, chain, order, after)
            if best is None:
                raise FixError(f"tap {name}: no chain hop on {leaf.getName()}")
            _, chain, order, after = best
            scan_in = after.findITerm("SI")
            taps[name] = scan_in.getNet()
            moves[name] = scan_in
            taps[name + ".chain"] = (chain, order)
            how = f"scan input of {after.getName()}, chain {chain} position {order}"
        else:
            raise FixError(f"tap {name}: no query given")
        net = taps[name]
        print(f"tap {name:16s} {net.getName():40s} {how}")
    return taps, moves


# CHAIN LIST
def read_chains(path):
    chains = {}
    ends = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, order, instance, parity, clock = line.split()
        if instance.startswith("scan_out"):
            ends[int(chain)] = (int(order), int(parity), clock)
        else:
            chains.setdefault(int(chain), []).append((instance, int(parity), clock))
    return chains, ends


def write_chains(path, chains, ends):
    lines = ["# chain order instance parity clock"]
    for chain in sorted(chains):
        for order, (instance, parity, clock) in enumerate(chains[chain]):
            lines.append(f"{chain} {order} {instance} {parity} {clock}")
        length, parity, clock = ends[chain]
        lines.append(f"{chain} {length} scan_out[{chain}] {parity} {clock}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Metal-only fix on spare cells from a mapping file.")
    parser.add_argument("--input", required=True, help="routed database")
    parser.add_argument("--form", required=True, help="mapping file")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--nets-out", required=True, help="list of the nets whose pins changed")
    arguments = parser.parse_args()

    form = tomllib.loads(Path(arguments.form).read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.input)
    block = db.getChip().getBlock()
    netlist = Netlist(block, arguments.liberty)
    chains, ends = read_chains(arguments.chains)
    start_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                   for inst in block.getInsts()}
    start_pins = {net.getName(): {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
                  for net in block.getNets()}

    # SPARES
    spares = {}
    for entry in form["spare"]:
        inst = block.findInst(entry["cell"])
        if inst is None:
            raise FixError(f"spare {entry['cell']} not found")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                raise FixError(f"spare {entry['cell']} is in use: {iterm.getMTerm().getName()} drives {net.getName()}")
            if iterm.isInputSignal():
                source = driver_of(net) if net is not None else None
                if source is None or not source.getInst().getMaster().getName().startswith("TIE"):
                    raise FixError(f"spare {entry['cell']}/{iterm.getMTerm().getName()} is not on a tie")
        spares[entry["cell"]] = inst
    taps, moves = resolve_taps(netlist, form, spares, chains)

    # CONNECTIONS
    new_nets = {name: None for name in form.get("nets", {})}
    changed = set()

    def net_for(value, where):
        if value in taps:
            return taps[value]
        if value in new_nets:
            if new_nets[value] is None:
                if block.findNet(value) is not None:
                    raise FixError(f"new net {value} already exists")
                new_nets[value] = odb.dbNet.create(block, value)
            return new_nets[value]
        raise FixError(f"{where}: '{value}' is neither a tap nor a new net")

    for entry in form["spare"]:
        inst = spares[entry["cell"]]
        inst.setDoNotTouch(False)
        for pin, value in entry["pins"].items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                raise FixError(f"{entry['cell']} has no pin {pin}")
            old = iterm.getNet()
            if value == "tie":
                continue
            if old is not None:
                old.setDoNotTouch(False)
                changed.add(old.getName())
                iterm.disconnect()
            net = net_for(value, f"{entry['cell']}/{pin}")
            iterm.connect(net)
            changed.add(net.getName())
        inst.setDoNotTouch(True)
    for entry in form.get("move", []):
        iterm = moves.get(entry["tap"])
        if iterm is None:
            raise FixError(f"move: tap {entry['tap']} names no pin")
        changed.add(iterm.getNet().getName())
        iterm.disconnect()
        net = net_for(entry["to"], f"move of {entry['tap']}")
        iterm.connect(net)
        changed.add(net.getName())
    for name, net in new_nets.items():
        if net is None:
            raise FixError(f"new net {name} is never connected")

    # A tie left with no load stays, with its output net and no wire
    for name in sorted(changed):
        net = block.findNet(name)
        if not any(iterm.isInputSignal() for iterm in net.getITerms()) and not net.getBTerms():
            print(f"net {name} has no load left; its tie cell stays")

    # SCAN CHAIN
    # The spare flop takes the scan input of the flop after it, and its own QN feeds that flop, so
    # every later flop and the chain's end see one inversion more.
    flop_entries = [entry for entry in form["spare"] if "SI" in entry["pins"]]
    if len(flop_entries) != 1:
        raise FixError(f"{len(flop_entries)} spare flops join a chain, one expected")
    chain, order = taps[flop_entries[0]["pins"]["SI"] + ".chain"]
    flops = chains[chain]
    clock = flops[order][2]
    flops.insert(order, (flop_entries[0]["cell"], flops[order][1], clock))
    for index in range(order + 1, len(flops)):
        instance, parity, flop_clock = flops[index]
        flops[index] = (instance, 1 - parity, flop_clock)
    length, parity, end_clock = ends[chain]
    ends[chain] = (length + 1, 1 - parity, end_clock)
    write_chains(arguments.chains_out, chains, ends)

    # BASE LAYERS
    for inst in block.getInsts():
        master, location, orient = start_cells.pop(inst.getName(), (None, None, None))
        if master != inst.getMaster().getName() or location != inst.getLocation() or orient != inst.getOrient():
            raise FixError(f"cell {inst.getName()} was added, moved or resized")
    if start_cells:
        raise FixError(f"{len(start_cells)} cells were removed")

    # WIRES
    # A net that only gained loads keeps its wire, and the routing round adds a branch to the new
    # pins. A net that lost a pin, and every new net, is routed again whole.
    lines = []
    for name in sorted(changed):
        net = block.findNet(name)
        pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
        before = start_pins.get(name)
        added = sorted(pins - before) if before is not None else None
        if before is not None and before <= pins and net.getWire() is not None and \
                all(not block.findInst(inst).findITerm(pin).isOutputSignal() for inst, pin in added):
            lines.append(f"branch {name} " + " ".join(f"{inst}/{pin}" for inst, pin in added))
            print(f"net {name}: {len(pins)} pins, wire kept, branch to {len(added)} new pins")
            continue
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        if len(pins) + len(net.getBTerms()) >= 2:
            lines.append(f"route {name}")
            print(f"net {name}: {len(pins)} pins, wire removed, routed again")
        else:
            print(f"net {name}: {len(pins)} pin, wire removed")
    Path(arguments.nets_out).write_text("\n".join(lines) + "\n")
    odb.write_db(db, arguments.output)
    branches = sum(line.startswith("branch") for line in lines)
    print(f"SPARE FIX: {len(spares)} spares connected, {len(lines) - branches} nets to route whole and "
          f"{branches} to branch, chain {chain} now "
          f"{ends[chain][0]} flops")


if __name__ == "__main__":
    try:
        main()
    except FixError as error:
        print(f"SPARE FIX FAIL: {error}")
        sys.exit(1)
