import argparse
import sys

import numpy
import odb

# CLUSTER
# Masters in placement order. Every input goes to the cluster's tie cells and every output stays open.
CLUSTER = [
    ("nand2", "NAND2x1_ASAP7_75t_L", 1),
    ("nor2", "NOR2x1_ASAP7_75t_L", 1),
    ("inv", "INVx2_ASAP7_75t_L", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("xnor2", "XNOR2x2_ASAP7_75t_L", 1),
    ("ao22", "AO22x1_ASAP7_75t_L", 1),
    ("buf", "BUFx8_ASAP7_75t_L", 1),
    ("flop", "SDFHx1_ASAP7_75t_L", 1),
]
TIE = "TIELOx1_ASAP7_75t_L"

# Busy units, by instance prefix, that get one more cluster at the centre of their cells
BUSY_UNITS = ["u_merge_table.", "u_rsp_ingress.", "u_req_issue.", "u_cfg_regs."]

# A cluster is three rows of 3 um, so the reach is kept 5 um inside the 20 um goal for the
# cluster's spread, the sampling and the legalizer's moves.
REACH = 15.0
CLUSTER_WIDTH = 2.4
SAMPLE = 1.0


def main():
    parser = argparse.ArgumentParser(description="Place spare clusters on a globally placed database.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.input)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # ROW SEGMENTS
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.yMin(), box.yMax(), box.xMin(), box.xMax(), row))
    rows.sort(key=lambda entry: (entry[0], entry[2]))
    if not rows:
        sys.exit("spares: the database has no rows")
    site_width = rows[0][4].getSite().getWidth()
    row_height = rows[0][1] - rows[0][0]

    def nearest_free(x, y):
        best = None
        for bottom, top, left, right, _row in rows:
            px = min(max(x, left + CLUSTER_WIDTH * micron / 2), right - CLUSTER_WIDTH * micron / 2)
            if right - left < CLUSTER_WIDTH * micron:
                continue
            py = min(max(y, bottom + row_height), top - row_height)
            py = (bottom + top) // 2 if bottom + 3 * row_height > top else py
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, int(px), int((bottom + top) // 2))
        return best[1], best[2]

    # FREE SITES
    # A grid of 1 um squares over the core, marked where a row has room for a cluster. Every free
    # square is a point to reach, so that a cell placed later by the tree or the repairs is
    # reached as well.
    core = block.getCoreArea()
    step = int(SAMPLE * micron)
    columns = (core.xMax() - core.xMin()) // step + 1
    lines = (core.yMax() - core.yMin()) // step + 1
    free = numpy.zeros((lines, columns), dtype=bool)
    fits = numpy.zeros((lines, columns), dtype=bool)
    for bottom, top, left, right, _row in rows:
        line = ((bottom + top) // 2 - core.yMin()) // step
        first = -(-(left - core.xMin()) // step)
        last = (right - core.xMin()) // step
        free[line, first:last + 1] = True
        margin = int(-(-CLUSTER_WIDTH * micron // 2) // step) + 1
        if last - first > 2 * margin:
            fits[line, first + margin:last - margin + 1] = True
    fits &= numpy.roll(fits, 1, axis=0) & numpy.roll(fits, -1, axis=0)

    # GREEDY COVER
    # The next cluster goes where it reaches the most free squares that no cluster reaches yet,
    # within REACH along the axes (Manhattan distance), until every free square is reached.
    reach = int(round(REACH / SAMPLE))

    def reached(mask):
        padded = numpy.pad(mask.astype(numpy.int32), reach)
        sums = numpy.concatenate([numpy.zeros((padded.shape[0], 1), numpy.int32), padded.cumsum(axis=1)], axis=1)
        total = numpy.zeros(mask.shape, numpy.int32)
        for dy in range(-reach, reach + 1):
            half = reach - abs(dy)
            rows_slice = sums[reach + dy:reach + dy + mask.shape[0]]
            total += rows_slice[:, reach + half + 1:reach + half + 1 + mask.shape[1]] - \
                rows_slice[:, reach - half:reach - half + mask.shape[1]]
        return total

    def diamond(line, column):
        ys, xs = numpy.ogrid[:lines, :columns]
        return numpy.abs(ys - line) + numpy.abs(xs - column) <= reach

    def cover(seeds):
        picks = [seed for seed in seeds if fits[seed]]
        count = numpy.zeros(free.shape, numpy.int32)
        for pick in picks:
            count += diamond(*pick)
        open_squares = free & (count == 0)
        while open_squares.any():
            counts = numpy.where(fits, reached(open_squares), -1)
            pick = numpy.unravel_index(numpy.argmax(counts), counts.shape)
            if counts[pick] <= 0:
                sys.exit(f"spares: {int(open_squares.sum())} free squares cannot be reached")
            picks.append(pick)
            count += diamond(*pick)
            open_squares &= ~diamond(*pick)

        # A cluster whose squares are all reached by others is dropped, the latest first.
        for pick in list(reversed(picks)):
            mask = diamond(*pick) & free
            if (count[mask] >= 2).all():
                picks.remove(pick)
                count -= diamond(*pick)
        return picks

    # LATTICE
    # Points REACH apart in rows REACH apart, every other one taken and the rows offset by one,
    # tile the plane with diamonds of radius REACH. Lattice points on a free square seed the
    # greedy cover, which then reaches the channels between macros. Twelve offsets are tried and
    # the cover with the fewest clusters is kept.
    best = None
    for phase_x in range(4):
        for phase_y in range(3):
            seeds = []
            for line in range(phase_y * reach // 3 - reach, lines + reach, reach):
                for column in range(phase_x * reach // 2 - 2 * reach, columns + reach, reach):
                    if (line // reach + column // reach) % 2 == 0 and 0 <= line < lines and 0 <= column < columns:
                        seeds.append((line, column))
            picks = cover(seeds)
            if best is None or len(picks) < len(best[0]):
                best = (picks, phase_x, phase_y)
    picks, phase_x, phase_y = best
    anchors = [(core.xMin() + column * step + step // 2, core.yMin() + line * step + step // 2) for line, column in picks]
    print(f"cover: {len(anchors)} clusters at lattice offset {phase_x} {phase_y}, {int(free.sum())} free squares of 1 um")
    cover_count = len(anchors)

    # BUSY UNITS
    for prefix in BUSY_UNITS:
        xs, ys = [], []
        for inst in block.getInsts():
            if inst.getName().startswith(prefix) and not inst.getMaster().isBlock():
                x, y = inst.getLocation()
                xs.append(x)
                ys.append(y)
        if not xs:
            sys.exit(f"spares: no cell of {prefix} found")
        anchors.append(nearest_free(sum(xs) // len(xs), sum(ys) // len(ys)))
        print(f"busy unit {prefix} at {anchors[-1][0] / micron:.2f} {anchors[-1][1] / micron:.2f} um, {len(xs)} cells")

    # CREATE CLUSTERS
    masters = {}
    for _kind, name, _count in CLUSTER + [("tie", TIE, 1)]:
        master = db.findMaster(name)
        if master is None:
            sys.exit(f"spares: master {name} not found")
        masters[name] = master
    total_area = 0.0
    total_cells = 0
    for number, (ax, ay) in enumerate(sorted(anchors, key=lambda a: (a[1], a[0]))):
        prefix = f"spare_{number:03d}"
        ties = {}
        for tie_kind in ("logic", "flop"):
            tie = odb.dbInst_create(block, masters[TIE], f"{prefix}_tie_{tie_kind}")
            net = odb.dbNet_create(block, f"{prefix}_tie_{tie_kind}_net")
            output = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0]
            output.connect(net)
            ties[tie_kind] = (tie, net)
        members = [ties["logic"][0], ties["flop"][0]]
        for kind, name, count in CLUSTER:
            for index in range(count):
                inst = odb.dbInst_create(block, masters[name], f"{prefix}_{kind}_{index}")
                net = ties["flop" if kind == "flop" else "logic"][1]
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        iterm.connect(net)
                members.append(inst)

        block.globalConnect(False, False)

        # Ties, nets and gates are dont_touch, so that no repair takes them. The tree builder stops
        # on a dont_touch flop (ODB-0370), so flops stay free.
        for inst in members:
            if not inst.getMaster().isSequential():
                inst.setDoNotTouch(True)
        for _tie, net in ties.values():
            net.setDoNotTouch(True)

        # Three rows centred on the anchor, each filled from the left up to the cluster width
        bottom_at = min(rows, key=lambda r: abs((r[0] + r[1]) // 2 - ay) + (0 if r[2] <= ax <= r[3] else 10 ** 9))[0]
        line = -1
        x = None
        left = ax - int(CLUSTER_WIDTH * micron / 2)
        for inst in members:
            width = inst.getMaster().getWidth()
            if x is None or x + width > left + CLUSTER_WIDTH * micron:
                line += 1
                x = left
            bottom = bottom_at + (line - 1) * row_height
            segment = [r for r in rows if r[0] == bottom and r[2] <= x and x + width <= r[3]]
            if not segment:
                segment = [r for r in rows if r[0] == bottom_at and r[2] <= ax <= r[3]]
            bottom, _top, row_left, _right, row = segment[0]
            x -= (x - row_left) % site_width
            inst.setOrient(row.getOrient())
            inst.setLocation(int(x), bottom)
            inst.setPlacementStatus("PLACED")
            x += width
            total_area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / micron ** 2
            total_cells += 1
        print(f"{prefix} at {ax / micron:8.2f} {ay / micron:8.2f} um, {len(members)} cells")

    odb.write_db(db, arguments.output)

    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.getName().startswith(("FILLER", "DECAP")):
            cell_area += master.getWidth() * master.getHeight() / micron ** 2
    print(f"spares: {len(anchors)} clusters ({cover_count} to reach every free square, {len(BUSY_UNITS)} in busy units), "
          f"{total_cells} cells, {total_area:.1f} um2, {100 * total_area / cell_area:.2f}% of {cell_area:.1f} um2 of cells")


if __name__ == "__main__":
    main()
