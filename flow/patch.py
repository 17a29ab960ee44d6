import argparse
import gzip
import hashlib
import importlib.machinery
import os
import subprocess
import re
import sys
import time
from pathlib import Path

import numpy as np
import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
shift_sim = importlib.machinery.SourceFileLoader("scan_shift_sim", str(ROOT / "scripts/scan_shift_sim")).load_module()

TIE_CELLS = {"'0": ("TIELOx1_ASAP7_75t_L", "L"), "'1": ("TIEHIx1_ASAP7_75t_L", "H")}
CLOCK_ROOTS = ("clk", "pclk")


class PatchError(Exception):
    pass


# CELL FUNCTIONS
# The kit's Liberty functions are sums of products over !, * and +, which map onto NumPy's bitwise
# operators with the same precedence.
def cell_functions():
    functions = {}
    for path in sorted(LIBERTY.glob("asap7sc7p5t_*_SS_nldm_*.lib.gz")):
        cell = pin = None
        for line in gzip.open(path, "rt"):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                functions.setdefault(cell, {})
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell is not None and pin is not None:
                text = found.group(1)
                inputs = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", text))))
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
                functions[cell][pin] = (inputs, expression)
    return functions


TRUTH_TABLES = {}


def truth_table(functions, cell, pin):
    """Inputs and on-set rows of a cell output, for BLIF."""
    key = (cell, pin)
    if key not in TRUTH_TABLES:
        inputs, expression = functions[cell][pin]
        rows = []
        for row in range(1 << len(inputs)):
            scope = {p: np.array([np.iinfo(np.uint64).max if row >> (len(inputs) - 1 - k) & 1 else 0], dtype=np.uint64)
                     for k, p in enumerate(inputs)}
            result = eval(expression, {"ONE": np.array([np.iinfo(np.uint64).max], dtype=np.uint64),
                                       "ZERO": np.zeros(1, dtype=np.uint64)}, scope)
            if result[0]:
                rows.append(format(row, f"0{len(inputs)}b") if inputs else "")
        TRUTH_TABLES[key] = (inputs, rows)
    return TRUTH_TABLES[key]


# NETLIST GRAPH
# Registers, macros, clock gates, ports and constants keep their names from the RTL, so the logic
# between them can be compared across two syntheses. ABC maps the whole block at once, so cones
# that did not change are often mapped differently, and they are compared by function.
class Graph:
    def __init__(self, path, db, functions):
        netlist = shift_sim.Netlist(path)
        self.path = path
        self.functions = functions
        self.instances = {}
        self.driver = {}
        self.ports = {}
        self.leaf_cells = set()
        for name, (direction, msb, lsb) in netlist.ports.items():
            for bit in self.bits(name, msb, lsb):
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for cell, name, pins in netlist.instances:
            master = db.findMaster(cell)
            if master is None:
                raise PatchError(f"{path}: no master {cell} for {name}")
            connections = {}
            for pin, bits in pins:
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    mterm = master.findMTerm(pin_bit)
                    if mterm is None:
                        raise PatchError(f"{path}: {cell} has no pin {pin_bit} ({name})")
                    connections[pin_bit] = (bit, mterm.getIoType())
                    if mterm.getIoType() == "OUTPUT":
                        self.driver[bit] = (name, pin_bit)
            self.instances[name] = (cell, connections)
            if master.isSequential() or master.isBlock():
                self.leaf_cells.add(name)
            elif cell not in functions:
                raise PatchError(f"{path}: no Liberty function for {cell} ({name})")
        self.order = self.topological_order()

    @staticmethod
    def bits(name, msb, lsb):
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def inputs(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, bit) for pin, (bit, direction) in connections.items() if direction == "INPUT")

    def outputs(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, bit) for pin, (bit, direction) in connections.items() if direction == "OUTPUT")

    def leaf(self, net):
        """The register pin, port or constant that a net comes from, or None for logic."""
        if net.startswith("'"):
            return ("constant", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port" or driver[0] in self.leaf_cells:
            return driver
        return None

    def topological_order(self):
        order = []
        done = set()
        for root in self.instances:
            if root in self.leaf_cells or root in done:
                continue
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                for _, bit in self.inputs(name):
                    driver = self.driver.get(bit)
                    if driver is not None and driver[0] != "port" and driver[0] not in self.leaf_cells \
                            and driver[0] not in done:
                        stack.append((driver[0], False))
        return order

    def simulate(self, leaf_values, words):
        ones = np.full(words, np.iinfo(np.uint64).max, dtype=np.uint64)
        zero = np.zeros(words, dtype=np.uint64)
        values = {}

        def value(bit):
            if bit in values:
                return values[bit]
            key = self.leaf(bit)
            if key is None:
                raise PatchError(f"{self.path}: {bit} used before its driver")
            if key[0] == "constant":
                return ones if key[1] == "'1" else zero
            return leaf_values(key)

        for name in self.order:
            cell = self.instances[name][0]
            pins = {pin: value(bit) for pin, bit in self.inputs(name)}
            for pin, bit in self.outputs(name):
                inputs, expression = self.functions[cell][pin]
                values[bit] = eval(expression, {"ONE": ones, "ZERO": zero}, pins)
        for bit in list(self.driver):
            if bit not in values and self.leaf(bit) is not None:
                values[bit] = value(bit)
        return values

    def endpoints(self):
        points = {}
        for name in self.leaf_cells:
            for pin, bit in self.inputs(name):
                points[(name, pin)] = bit
        for bit, direction in self.ports.items():
            if direction == "output":
                points[("port", bit)] = bit
        return points

    def cone(self, bit, stop):
        """Logic cells behind a net, up to leaves and to nets for which stop() is true."""
        cells = []
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net) is not None or stop(net):
                continue
            seen.add(net)
            name = self.driver[net][0]
            cells.append(name)
            stack.extend(input_bit for _, input_bit in self.inputs(name))
        return cells, seen

    def write_blif(self, path, outputs, leaf_names):
        """Combinational logic as BLIF, leaves as inputs and the named nets as outputs."""
        if not hasattr(self, "blif_names"):
            self.blif_names = {}
            self.blif_logic = []
            for name in self.order:
                cell = self.instances[name][0]
                pins = dict(self.inputs(name))
                for pin, bit in self.outputs(name):
                    inputs, rows = truth_table(self.functions, cell, pin)
                    self.blif_logic.append(".names " + " ".join(self.blif_name(pins[p], leaf_names) for p in inputs)
                                           + " " + self.blif_name(bit, leaf_names))
                    self.blif_logic += [f"{row} 1" if inputs else "1" for row in rows]
        lines = [".model cones", ".inputs " + " ".join(sorted(set(leaf_names.values()))),
                 ".outputs " + " ".join(outputs), ".names zero", ".names one", "1"] + self.blif_logic
        for output, bit in outputs.items():
            lines += [f".names {self.blif_name(bit, leaf_names)} {output}", "1 1"]
        lines.append(".end")
        Path(path).write_text("\n".join(lines) + "\n")

    def blif_name(self, bit, leaf_names):
        key = self.leaf(bit)
        if key is not None:
            if key[0] == "constant":
                return "one" if key[1] == "'1" else "zero"
            return leaf_names[key]
        if bit not in self.blif_names:
            self.blif_names[bit] = f"n{len(self.blif_names)}"
        return self.blif_names[bit]


# DATABASE QUERIES
# The database keeps the brackets of an escaped Verilog name behind backslashes, while a bit of a
# bus port keeps them bare.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    inst = block.findInst(escaped(name))
    return inst if inst is not None else block.findInst(name)


def find_net(block, name):
    net = block.findNet(escaped(name))
    return net if net is not None else block.findNet(name)


def db_net_of_leaf(block, name, pin):
    if name == "port":
        bterm = block.findBTerm(pin)
        if bterm is None or bterm.getNet() is None:
            raise PatchError(f"port {pin} has no net in the database")
        return bterm.getNet()
    inst = find_inst(block, name)
    if inst is None:
        raise PatchError(f"{name} is not in the database")
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, f"{name}_{pin}"))
    return iterm.getNet()


def has_driver(net):
    if any(iterm.isOutputSignal() for iterm in net.getITerms()):
        return True
    return any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def clock_root(net, cache):
    """The clock gate or port that a clock net comes from, through the tree's buffers and inverters."""
    seen = []
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        seen.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ("port", ports[0])
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            root = None
            break
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG") or master.isSequential():
            root = (inst.getName(), drivers[0].getMTerm().getName())
            break
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            root = None
            break
        net = inputs[0].getNet()
    else:
        root = None
    for name in seen:
        cache[name] = root
    return root


# CHAIN LIST
def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, order, name, parity, clock = line.split()
        chains.setdefault(int(chain), []).append([name, int(parity), clock])
    return chains


def write_chains(path, chains):
    lines = ["# chain order instance parity clock"]
    for chain in sorted(chains):
        for order, (name, parity, clock) in enumerate(chains[chain]):
            lines.append(f"{chain} {order} {name} {parity} {clock}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Carries a resynthesized netlist's changes into a routed database.")
    parser.add_argument("--start", required=True, help="routed database of the release before")
    parser.add_argument("--start-netlist", required=True, help="synthesized netlist that the start was built from")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--chains", required=True, help="scan chain list of the start")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    options = parser.parse_args()
    started = time.time()

    tech = Tech()
    design = Design(tech)
    design.readDb(options.start)
    db = tech.getDB()
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    functions = cell_functions()
    start = Graph(options.start_netlist, db, functions)
    new = Graph(options.netlist, db, functions)
    print(f"patch: start netlist {len(start.instances)} cells, new netlist {len(new.instances)} cells")
    added_leaves = sorted(name for name in new.leaf_cells if name not in start.leaf_cells)
    removed_leaves = sorted(name for name in start.leaf_cells if name not in new.leaf_cells)
    if removed_leaves:
        raise PatchError(f"registers or macros removed by the new RTL: {removed_leaves[:10]}")

    # CHANGED ENDPOINTS
    # Both netlists are simulated from the same random leaf values. An endpoint whose value differs
    # has changed. The others, and every net of the new cones that is to be taken from the start,
    # are then proved equal by ABC's combinational check, and each counterexample joins the
    # simulation until the proof holds.
    start_points = start.endpoints()
    new_points = new.endpoints()
    leaf_keys = set()
    for graph in (start, new):
        for bit in graph.driver:
            key = graph.leaf(bit)
            if key is not None and key[0] != "constant":
                leaf_keys.add(key)
    leaf_keys = sorted(leaf_keys)
    leaf_names = {key: f"l{index}" for index, key in enumerate(leaf_keys)}
    # Patterns come at several densities of ones, so that decoders of many leaves (an address
    # compare, say) see their rare values too.
    generator = np.random.default_rng(1)
    group = 64
    densities = [(1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True)]
    random_words = group * len(densities)

    def random_leaf():
        words = []
        for terms, inverted in densities:
            value = np.full(group, np.iinfo(np.uint64).max, dtype=np.uint64)
            for _ in range(terms):
                value &= generator.integers(0, np.iinfo(np.uint64).max, group, dtype=np.uint64, endpoint=True)
            words.append(~value if inverted else value)
        return np.concatenate(words)

    patterns = {key: random_leaf() for key in leaf_keys}
    counterexamples = []
    work = Path(options.out).parent / "patch_proof"
    work.mkdir(exist_ok=True)

    for attempt in range(1, 41):
        words = random_words + (len(counterexamples) + 63) // 64
        extra = {key: np.zeros(words - random_words, dtype=np.uint64) for key in leaf_keys}
        for index, example in enumerate(counterexamples):
            for key, bit in example.items():
                if bit:
                    extra[key][index // 64] |= np.uint64(1) << np.uint64(index % 64)
        leaf_values = lambda key: np.concatenate([patterns[key], extra[key]])
        start_values = start.simulate(leaf_values, words)
        new_values = new.simulate(leaf_values, words)

        changed = []
        for point, bit in sorted(new_points.items()):
            old = start_points.get(point)
            if old is None or point[0] in added_leaves or not np.array_equal(start_values[old], new_values[bit]):
                changed.append(point)

        # Nets of the start by value, for reuse. Constant-looking values are left out, since a rare
        # condition reads as a constant in simulation.
        by_value = {}
        for bit, value in start_values.items():
            if value.any() and (~value).any():
                by_value.setdefault(hashlib.blake2b(value.tobytes(), digest_size=16).digest(), []).append(bit)
        reuse = {}

        def stop(bit):
            if bit in reuse:
                return True
            for candidate in by_value.get(hashlib.blake2b(new_values[bit].tobytes(), digest_size=16).digest(), []):
                net = find_net(block, candidate)
                if net is not None and has_driver(net):
                    reuse[bit] = candidate
                    return True
            return False

        cone_cells = set()
        for point in changed:
            cells, _ = new.cone(new_points[point], stop)
            cone_cells.update(cells)

        outputs_start = {}
        outputs_new = {}
        for point, bit in sorted(new_points.items()):
            if point not in changed:
                name = f"e{len(outputs_start)}"
                outputs_start[name] = start_points[point]
                outputs_new[name] = bit
        for bit, candidate in sorted(reuse.items()):
            name = f"r{len(outputs_start)}"
            outputs_start[name] = candidate
            outputs_new[name] = bit
        start.write_blif(work / "start.blif", outputs_start, leaf_names)
        new.write_blif(work / "new.blif", outputs_new, leaf_names)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 1800 {work / 'start.blif'} {work / 'new.blif'}"],
                                capture_output=True, text=True)
        (work / f"cec_{attempt}.log").write_text(result.stdout + result.stderr)
        print(f"patch: proof {attempt}: {len(changed)} endpoints changed, {len(cone_cells)} cells to copy, "
              f"{len(reuse)} start nets reused, {len(outputs_start)} points proved")
        if "Networks are equivalent" in result.stdout:
            break
        found = re.search(r"INPUT:(.*?)\.\s+OUTPUT", result.stdout, re.S)
        if "NOT EQUIVALENT" not in result.stdout or found is None:
            raise PatchError(f"ABC's check gave no verdict, see {work / f'cec_{attempt}.log'}")
        names = {name: key for key, name in leaf_names.items()}
        example = {}
        for name, bit in re.findall(r"(\w+) = 1'h([01])", found.group(1)):
            if name in names:
                example[names[name]] = bit == "1"
        counterexamples.append(example)
    else:
        raise PatchError("the proof did not hold after 40 counterexamples")
    print(f"patch: {len(changed)} endpoints changed, {len(added_leaves)} registers added")
    for point in changed:
        print(f"patch: endpoint {point[0]}/{point[1]}")
    known = {bit: [candidate] for bit, candidate in reuse.items()}

    # NEW REGISTERS
    created = []
    for name in added_leaves:
        cell = new.instances[name][0]
        found = re.fullmatch(r"DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)", cell)
        if found is None:
            raise PatchError(f"new register {name} is a {cell}, expected DFFHQN")
        master = db.findMaster(f"SDFHx{found.group(1)}_{found.group(2)}")
        inst = odb.dbInst_create(block, master, escaped(name))
        created.append(inst)
        print(f"patch: added register {name} ({master.getName()})")

    # CONE COPY
    built = {}
    ties = {}
    reused = set()

    def realize(bit):
        if bit in built:
            return built[bit]
        if bit.startswith("'"):
            if bit not in ties:
                cell, pin = TIE_CELLS[bit]
                inst = odb.dbInst_create(block, db.findMaster(cell), f"eco_tie_{pin.lower()}")
                net = odb.dbNet_create(block, f"eco_tie_{pin.lower()}_net")
                inst.findITerm(pin).connect(net)
                created.append(inst)
                ties[bit] = net
            return ties[bit]
        for candidate in known.get(bit, []):
            net = find_net(block, candidate)
            if net is not None and has_driver(net):
                built[bit] = net
                reused.add(candidate)
                return net
        driver = new.driver.get(bit)
        if driver is None:
            raise PatchError(f"net {bit} of the new netlist has no driver")
        name, pin = driver
        if name == "port" or name in new.leaf_cells:
            net = db_net_of_leaf(block, name, pin)
            built[bit] = net
            return net
        cell, connections = new.instances[name]
        inst = odb.dbInst_create(block, db.findMaster(cell), f"eco_{name}")
        created.append(inst)
        net = odb.dbNet_create(block, f"eco_{bit}")
        inst.findITerm(pin).connect(net)
        built[bit] = net
        for input_pin, input_bit in new.inputs(name):
            inst.findITerm(input_pin).connect(realize(input_bit))
        return net

    # RECONNECTION
    detached = []
    clock_points = []
    for name, pin in changed:
        target = realize(new_points[(name, pin)])
        if name == "port":
            raise PatchError(f"output port {pin} changed, which the ECO does not handle")
        inst = find_inst(block, name)
        iterm = inst.findITerm(pin)
        if pin == "CLK" and name in added_leaves:
            clock_points.append((inst, new_points[(name, pin)]))
            continue
        old = iterm.getNet()
        if old is not None:
            iterm.disconnect()
            detached.append(old.getName())
            print(f"patch: {name}/{pin} moved from {old.getName()} to {target.getName()}")
        iterm.connect(target)

    # SWEEP
    # A cell whose outputs drive nothing after the reconnection is removed, and so in turn are the
    # cells that only fed it. Registers, macros, clock cells and physical cells are never swept.
    removed = []

    def sweep(names):
        queue = list(names)
        while queue:
            net = block.findNet(queue.pop())
            if net is None or net.isSpecial() or loads_of(net) or net.getName().startswith("clknet"):
                continue
            for iterm in [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]:
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isSequential() or master.isBlock() or master.getName().startswith(("ICG", "TAP", "FILL", "DECAP")):
                    continue
                outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet() is not None]
                if any(loads_of(other) for other in outputs):
                    continue
                inputs = [other.getNet().getName() for other in inst.getITerms()
                          if other.isInputSignal() and other.getNet() is not None]
                removed.append((inst.getName(), master.getName()))
                print(f"patch: removed {inst.getName()} ({master.getName()})")
                odb.dbInst_destroy(inst)
                queue.extend(inputs)
                lost_pins.extend(inputs)
            if not net.getITerms() and not net.getBTerms():
                odb.dbNet_destroy(net)

    lost_pins = list(detached)
    sweep(detached)

    # WIRES OF NETS THAT LOST PINS
    # A net of the start that lost a load, to a reconnection or to a swept cell, keeps a wire
    # branch to a pin that is no longer its own: a short where the pin went to another net, and a
    # via on an empty site where the cell went, which fill later covers. Such a net loses its wire,
    # and the routing round routes it again.
    unwired = 0
    for name in sorted(set(lost_pins)):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            unwired += 1
            print(f"patch: {name} lost a pin, its wire is taken off")

    # CLOCK
    # A new register hangs off the leaf net of the nearest register with the same clock root, so
    # no clock cell is added, moved or resized.
    cache = {}
    created_ids = {inst.getId() for inst in created}
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and inst.getId() not in created_ids]

    def anchor(inst):
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getId() != inst.getId() and other_inst.isPlaced():
                    points.append(center(other_inst))
        if not points:
            return None
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # PLACEMENT
    # New cells start at the centre of the placed cells that they connect to, twice over so that
    # cells fed only by new cells follow, and the detailed placer then legalizes them with every
    # other cell locked.
    for _ in range(3):
        for inst in created:
            point = anchor(inst)
            if point is not None:
                inst.setLocation(*point)
                inst.setPlacementStatus("PLACED")
    unplaced = [inst.getName() for inst in created if not inst.isPlaced()]
    if unplaced:
        raise PatchError(f"no placed neighbour for {unplaced}")

    for inst, bit in clock_points:
        wanted = new.driver[bit]
        root = ("port", wanted[1]) if wanted[0] == "port" else wanted
        here = center(inst)
        best = None
        for flop in flops:
            net = flop.findITerm("CLK").getNet()
            if clock_root(net, cache) != root:
                continue
            there = center(flop)
            distance = abs(there[0] - here[0]) + abs(there[1] - here[1])
            if best is None or distance < best[0]:
                best = (distance, flop, net)
        if best is None:
            raise PatchError(f"no register on clock root {root} for {inst.getName()}")
        inst.findITerm("CLK").connect(best[2])
        print(f"patch: {inst.getName()}/CLK on {best[2].getName()} beside {best[1].getName()} "
              f"({best[0] / micron:.1f} um)")

    # SCAN
    # Each new register joins the chain of the nearest scanned register on the same clock, right
    # after it. The chain list gains the register, and every later entry of that chain flips parity,
    # since each SDFH inverts.
    chains = read_chains(options.chains)
    position = {}
    for chain, entries in chains.items():
        for order, (name, parity, clock) in enumerate(entries):
            position[name] = (chain, order)
    for inst in [inst for inst in created if inst.getMaster().getName().startswith("SDFH")]:
        here = center(inst)
        best = None
        clock = clock_port(block, inst.findITerm("CLK").getNet(), cache)
        for chain, entries in chains.items():
            for order, (name, parity, domain) in enumerate(entries[:-2]):
                flop = block.findInst(name)
                if flop is None or domain != clock:
                    continue
                there = center(flop)
                distance = abs(there[0] - here[0]) + abs(there[1] - here[1])
                if best is None or distance < best[0]:
                    best = (distance, chain, order, flop)
        if best is None:
            raise PatchError(f"no chain for {inst.getName()}")
        distance, chain, order, flop = best
        following = block.findInst(chains[chain][order + 1][0])
        inst.findITerm("SI").connect(flop.findITerm("QN").getNet())
        inst.findITerm("SE").connect(flop.findITerm("SE").getNet())
        old = following.findITerm("SI").getNet()
        following.findITerm("SI").disconnect()
        following.findITerm("SI").connect(inst.findITerm("QN").getNet())
        entries = chains[chain]
        parity = 1 - entries[order][1]
        later = [[name, 1 - p, c] for name, p, c in entries[order + 1:]]
        chains[chain] = entries[:order + 1] + [[inst.getName(), parity, entries[order][2]]] + later
        print(f"patch: {inst.getName()} joins chain {chain} after {flop.getName()} ({distance / micron:.1f} um), "
              f"before {following.getName()}")
        if old is not None:
            sweep([old.getName()])
    write_chains(options.chains_out, chains)

    # LEGALIZATION
    status = {}
    created_ids = {inst.getId() for inst in created}
    for inst in block.getInsts():
        if inst.getId() in created_ids:
            continue
        status[inst.getName()] = inst.getPlacementStatus()
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
    design.evalTclString("global_connect")
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")
    for inst in block.getInsts():
        if inst.getName() in status:
            inst.setPlacementStatus(status[inst.getName()])

    # SUMMARY
    for inst in created:
        x, y = inst.getLocation()
        print(f"patch: added {inst.getName()} ({inst.getMaster().getName()}) at {x / micron:.3f} {y / micron:.3f}")
    print(f"patch: {len(created)} cells added, {len(removed)} removed, {len(reused)} start nets reused, "
          f"{len(changed)} endpoints reconnected, {unwired} start nets unwired, {time.time() - started:.0f} s")
    Path(options.out).with_suffix(".cells.txt").write_text("".join(f"{inst.getName()}\n" for inst in created))
    odb.write_db(db, options.out)


def clock_port(block, net, cache):
    """The clock port behind a clock net, through the tree and any clock gates."""
    root = clock_root(net, cache)
    while root is not None and root[0] != "port":
        gate = block.findInst(root[0])
        root = clock_root(gate.findITerm("CLK").getNet(), cache)
    return root[1] if root is not None else None


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"patch: error: {error}")
        sys.exit(1)
