import argparse
import sys
from pathlib import Path

import odb

class RouteError(Exception):
    pass


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RouteError(f"cannot read {path}")
    return db


def read_nets(path):
    routes, branches = [], {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "route" and len(fields) == 2:
            routes.append(fields[1])
        elif fields[0] == "branch" and len(fields) >= 3:
            branches[fields[1]] = [pin.rsplit("/", 1) for pin in fields[2:]]
        else:
            raise RouteError(f"{path}: cannot read '{line}'")
    return routes, branches


def wire_shapes(wire):
    # (kind, layer or via, box) for each metal rectangle and via of a wire
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bound = via.getBBox()
                shapes.append(("via", via, (shape.xMin() - bound.xMin(), shape.yMin() - bound.yMin())))
            else:
                shapes.append(("rect", shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def shape_key(shape):
    kind, what, box = shape
    return (kind, what.getName(), box)


def prepare(arguments):
    db = read(arguments.input)
    block = db.getChip().getBlock()
    tech = db.getTech()
    routes, branches = read_nets(arguments.nets)
    low = tech.findLayer(arguments.min_layer).getRoutingLevel()
    high = tech.findLayer(arguments.max_layer).getRoutingLevel()

    # RULE SPACING
    # The scratch round holds every other wire as a special wire, which loses its net's rule, so
    # the rule's extra spacing stands around each held shape as an obstruction.
    keepouts = 0
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.getWire() is None:
            continue
        for kind, what, box in wire_shapes(net.getWire()):
            if kind == "via":
                metals = [(via_box.getTechLayer(), (box[0] + via_box.xMin(), box[1] + via_box.yMin(),
                                                    box[0] + via_box.xMax(), box[1] + via_box.yMax()))
                          for via_box in what.getBoxes()]
            else:
                metals = [(what, box)]
            for layer, (x0, y0, x1, y1) in metals:
                if layer.getType() != "ROUTING" or rule.getLayerRule(layer) is None:
                    continue
                extra = rule.getLayerRule(layer).getSpacing() - layer.getSpacing()
                if extra > 0:
                    odb.dbObstruction.create(block, layer, x0 - extra, y0 - extra, x1 + extra, y1 + extra)
                    keepouts += 1

    # BRANCHES
    # A net that only gained loads keeps its wire. Its new pins move to a branch net whose other pin
    # is a stretch of the old wire, so that the router joins them to it.
    lines = []
    for name, pins in sorted(branches.items()):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise RouteError(f"branch net {name} has no wire")
        iterms = []
        for inst_name, pin in pins:
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(pin) if inst is not None else None
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
                raise RouteError(f"branch pin {inst_name}/{pin} is not on {name}")
            iterms.append(iterm)
        xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in iterms]
        ys = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in iterms]
        point = (sum(xs) / len(xs), sum(ys) / len(ys))

        # Anchor: the nearest free stretch of a metal shape between the routing layers. The net's
        # other shapes on the layer (its vias above all) and a gap of three pitches either side stay
        # off the stretch, so that the branch's pin touches nothing of the held net in the scratch
        # design. The whole shape stays in the final wire.
        shapes = wire_shapes(net.getWire())
        metal = []
        for index, (kind, what, box) in enumerate(shapes):
            if kind == "via":
                for via_box in what.getBoxes():
                    metal.append((index, via_box.getTechLayer(), (box[0] + via_box.xMin(), box[1] + via_box.yMin(),
                                                                  box[0] + via_box.xMax(), box[1] + via_box.yMax())))
            else:
                metal.append((index, what, box))
        candidates = []
        for index, (kind, what, box) in enumerate(shapes):
            if kind != "rect" or not low <= what.getRoutingLevel() <= high:
                continue
            gap = 3 * what.getPitch()
            along = 0 if box[2] - box[0] >= box[3] - box[1] else 1
            start, stop = box[along], box[along + 2]
            blocked = []
            for other, layer, other_box in metal:
                if other == index or layer.getName() != what.getName():
                    continue
                if other_box[0] > box[2] or other_box[2] < box[0] or other_box[1] > box[3] or other_box[3] < box[1]:
                    continue
                blocked.append((other_box[along] - gap, other_box[along + 2] + gap))
            blocked.append((start - gap, start + gap))
            blocked.append((stop - gap, stop + gap))
            position = start
            for low_end, high_end in sorted(blocked):
                if low_end > position and low_end - position >= 2 * what.getPitch():
                    stretch = list(box)
                    stretch[along], stretch[along + 2] = position, low_end
                    dx = max(stretch[0] - point[0], point[0] - stretch[2], 0)
                    dy = max(stretch[1] - point[1], point[1] - stretch[3], 0)
                    candidates.append((dx + dy, index, tuple(stretch)))
                position = max(position, high_end)
        if not candidates:
            raise RouteError(f"branch net {name} has no free stretch of wire on {arguments.min_layer} to "
                             f"{arguments.max_layer}")
        _, anchor, pin_box = min(candidates)
        _, anchor_layer, anchor_box = shapes[anchor]
        gap = 3 * anchor_layer.getPitch()
        along = 0 if anchor_box[2] - anchor_box[0] >= anchor_box[3] - anchor_box[1] else 1
        pieces = []
        for first, last in ((anchor_box[along], pin_box[along] - gap), (pin_box[along + 2] + gap, anchor_box[along + 2])):
            if last > first:
                piece = list(anchor_box)
                piece[along], piece[along + 2] = first, last
                pieces.append(tuple(piece))

        # The net is held as special wires, its anchor cut round the branch's pin
        special = odb.dbSWire.create(net, "ROUTED")
        held = [(kind, what, box) for index, (kind, what, box) in enumerate(shapes) if index != anchor]
        held += [("rect", anchor_layer, piece) for piece in pieces]
        for kind, what, box in held:
            if kind == "via":
                odb.dbSBox.create(special, what, box[0], box[1], "COREWIRE")
            elif (box[2] - box[0]) % 2 and (box[3] - box[1]) % 2:
                # The router reads an sbox as a path along its even side (see flow/eco_route.tcl)
                odb.dbSBox.create(special, what, box[0], box[1], box[2] - 1, box[3], "COREWIRE")
                odb.dbSBox.create(special, what, box[0] + 1, box[1], box[2], box[3], "COREWIRE")
            else:
                odb.dbSBox.create(special, what, *box, "COREWIRE")
        odb.dbWire.destroy(net.getWire())
        net.setSpecial()
        branch = odb.dbNet.create(block, f"{name}_branch")
        branch.setSigType(net.getSigType())
        for iterm in iterms:
            # The scratch design only, so the spares' dont_touch can go
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
            iterm.connect(branch)
        term = odb.dbBTerm.create(branch, f"{name}_anchor")
        term.setIoType("INPUT")
        pin = odb.dbBPin.create(term)
        odb.dbBox.create(pin, anchor_layer, *pin_box)
        pin.setPlacementStatus("FIRM")
        anchor_box = pin_box
        lines.append(f"branch {name} {branch.getName()} {anchor_layer.getName()} {' '.join(map(str, anchor_box))}")
        print(f"branch {name}: {len(iterms)} new pins, anchor {anchor_layer.getName()} "
              f"({anchor_box[0] / 1000:.3f} {anchor_box[1] / 1000:.3f}) ({anchor_box[2] / 1000:.3f} {anchor_box[3] / 1000:.3f}) um")

    for name in routes:
        net = block.findNet(name)
        if net is None or net.getWire() is not None:
            raise RouteError(f"net {name} to route is missing or still has a wire")
    odb.write_def(block, arguments.scratch_def)
    Path(arguments.map).write_text("\n".join([f"route {name}" for name in routes] + lines) + "\n")
    print(f"FIX ROUTE: {keepouts} obstructions for rule spacing, {len(routes)} nets to route whole, "
          f"{len(lines)} branches")


# SPLICE
# A net routed whole takes its wire from the scratch design, and a branch is appended to its net's.
def copy_wire(source, target, block, tech, append):
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    if append:
        encoder.append(target.getWire())
    else:
        encoder.begin(odb.dbWire.create(target))
    junctions = {}
    skip = False
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = []
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                raise RouteError(f"{source.getName()}: a routed wire with a non-default rule is not copied here")
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                # The encoder writes the junction's point itself, and the decoder returns it next
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
                skip = True
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type)
        elif opcode == odb.dbWireDecoder.POINT:
            if skip:
                skip = False
                continue
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            skip = False
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            copy = block.findVia(via.getName())
            if copy is None:
                copy = odb.dbVia.create(block, via.getName())
                for box in via.getBoxes():
                    odb.dbBox.create(copy, tech.findLayer(box.getTechLayer().getName()),
                                     box.xMin(), box.yMin(), box.xMax(), box.yMax())
                print(f"block via {via.getName()} created")
            junctions[decoder.getJunctionId()] = encoder.addVia(copy)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*[source.getWire().getData(index + offset) for offset in range(4)])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            # The anchor pin exists only in the scratch design
            if decoder.getBTerm().getNet().getName() == target.getName():
                encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
    encoder.end()


def splice(arguments):
    db = read(arguments.input)
    block = db.getChip().getBlock()
    tech = db.getTech()
    routed = read(arguments.routed).getChip().getBlock()
    entries = [line.split() for line in Path(arguments.map).read_text().splitlines() if line.strip()]
    report = []
    for entry in entries:
        name = entry[1]
        net = block.findNet(name)
        source = routed.findNet(entry[2] if entry[0] == "branch" else name)
        if net is None or source is None or source.getWire() is None:
            raise RouteError(f"{name}: no routed wire in {arguments.routed}")
        before = {shape_key(shape) for shape in wire_shapes(net.getWire())} if net.getWire() is not None else set()
        added = {shape_key(shape) for shape in wire_shapes(source.getWire())}
        copy_wire(source, net, block, tech, append=entry[0] == "branch")
        after = {shape_key(shape) for shape in wire_shapes(net.getWire())}
        if after != before | added:
            raise RouteError(f"{name}: the spliced wire differs from the held wire and the routed one")
        length = sum(max(box[2] - box[0], box[3] - box[1]) for kind, _, box in wire_shapes(source.getWire())
                     if kind == "rect") / 1000
        report.append(f"{entry[0]:6s} {name:40s} {len(added):4d} shapes {length:7.1f} um")
    odb.write_db(db, arguments.output)
    print("\n".join(report))
    print(f"FIX ROUTE: {len(entries)} nets spliced")


def main():
    parser = argparse.ArgumentParser(description="Routing round of a metal-only fix.")
    parser.add_argument("phase", choices=("prepare", "splice"))
    parser.add_argument("--input", required=True, help="database after the fix's edits")
    parser.add_argument("--nets", help="nets to route and to branch, from flow/spare_fix.py")
    parser.add_argument("--scratch-def", help="scratch design to write")
    parser.add_argument("--map", required=True, help="nets and branches of the scratch design")
    parser.add_argument("--routed", help="routed scratch design")
    parser.add_argument("--output", help="routed database to write")
    parser.add_argument("--min-layer", default="M2")
    parser.add_argument("--max-layer", default="M4")
    arguments = parser.parse_args()
    if arguments.phase == "prepare":
        prepare(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    try:
        main()
    except RouteError as error:
        print(f"FIX ROUTE FAIL: {error}")
        sys.exit(1)
