import argparse
import math
import os
import re
import sys
from collections import defaultdict

import odb

# partition utilization, a target with a tolerance either way
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02

# outline
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.05
MAX_CHANNEL = 30.0
PARTITIONS = 4
CHANNELS = 2

# pins, in um
CLOCK_CORNER_REACH = 60.0
PARTITION_CLOCK_OFFSET = 5.0
TAPS_PER_EDGE = 3

# tapeout checklist
DECAP_SHARE = 0.05
SPARE_REACH = 100.0

# TopMetal2 spacing (TM2.bR)
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0
WIDE_SPACING = 5.0

# Sizes arrive in um from integer database units, so a 5 um line can read 5.000000000000002.
# Comparisons against a limit in um keep this much slack.
SLACK = 1e-6

TOP_PIN_GROUPS = [
    ("FFT input pins", ("in_",), "west"),
    ("demapper output pins", ("out_",), "east"),
    ("AXI4-Lite pins", ("axi_",), "south"),
    ("test access and scan pins", ("wsp_", "scan_", "test_mode"), "south"),
    ("reset and phase pins", ("rst_n", "ctrl_rst_n", "ctrl_phase"), "south"),
]
PARTITION_NORTH_GROUPS = ("out_", "cpe_", "in_")

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_")
SPARE_KINDS = [("scan flop", 1), ("mux", 1), ("NAND2", 1), ("NOR2", 1), ("inverter", 2)]

failures = []


class Unreadable(Exception):
    pass


def figure(what, value, limit, passed):
    print(f"{what:<52} {value:>22}  {limit:<22} {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append(what)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(um(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def is_decap(master):
    return master.getName().startswith("sg13g2_decap")


def is_fill(master):
    return master.isFiller() and not is_decap(master)


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def master_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def load(layout, lefs):
    for path in [*lefs, layout]:
        if not os.path.isfile(path):
            raise Unreadable(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if layout.endswith(".odb"):
        odb.read_db(db, layout)
    elif layout.endswith(".def"):
        if not lefs:
            raise Unreadable("a DEF needs the LEF files (--lef)")
        for lef in lefs:
            odb.read_lef(db, lef)
        if db.getTech() is None:
            raise Unreadable("no technology in the LEF files")
        odb.read_def(db.getTech(), layout)
    else:
        raise Unreadable(f"{layout} is neither an .odb nor a .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"no design in {layout}")
    die = chip.getBlock().getDieArea()
    if die.dx() <= 0 or die.dy() <= 0:
        raise Unreadable(f"no die area in {layout}")
    return chip.getBlock()


# partition utilization
# Antenna diodes count as repair cells, fill and decap do not.
def check_utilization(block):
    core = box(block, block.getCoreArea())
    srams = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            footprint = box(block, inst.getBBox())
            clipped = (max(footprint[0], core[0]), max(footprint[1], core[1]),
                       min(footprint[2], core[2]), min(footprint[3], core[3]))
            if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
                srams += area(clipped)
    cells = sum(master_area(block, inst.getMaster()) for inst in standard_cells(block)
                if not inst.getMaster().isFiller())
    free = area(core) - srams
    if free <= 0:
        figure("utilization of the core less SRAMs", "no free core", "", False)
        return
    utilization = cells / free
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    figure("utilization of the core less SRAMs", f"{100 * utilization:.2f}%",
           f"{100 * low:.0f}% to {100 * high:.0f}%", low <= utilization <= high)


def check_decap(block):
    cells = 0.0
    decap = 0.0
    for inst in standard_cells(block):
        master = inst.getMaster()
        if is_fill(master):
            continue
        cells += master_area(block, master)
        if is_decap(master):
            decap += master_area(block, master)
    share = decap / cells if cells else 0.0
    figure("decap share of the standard-cell area", f"{100 * share:.2f}%",
           f">= {100 * DECAP_SHARE:.0f}%", share >= DECAP_SHARE)


# pin edges
def touched_edges(block, rect):
    die = box(block, block.getDieArea())
    tolerance = um(block, 1)
    edges = []
    if rect[0] - die[0] <= tolerance:
        edges.append("west")
    if die[2] - rect[2] <= tolerance:
        edges.append("east")
    if rect[1] - die[1] <= tolerance:
        edges.append("south")
    if die[3] - rect[3] <= tolerance:
        edges.append("north")
    return edges


def signal_pins(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_group(block, label, bterms, edge):
    placed = 0
    for bterm in bterms:
        rect = bterm.getBBox()
        if rect.dx() > 0 and touched_edges(block, box(block, rect)) == [edge]:
            placed += 1
    figure(f"{label} on the {edge} edge", f"{placed} of {len(bterms)}", "all, at least 1",
           placed == len(bterms) and placed > 0)


def check_top_pins(block):
    pins = {bterm.getName(): bterm for bterm in signal_pins(block)}
    grouped = set()
    for label, prefixes, edge in TOP_PIN_GROUPS:
        names = [name for name in sorted(pins) if name.startswith(prefixes) and name not in grouped]
        grouped.update(names)
        pin_group(block, label, [pins[name] for name in names], edge)
    others = sorted(set(pins) - grouped - {"clk"})
    figure("signal pins outside the groups", str(len(others)), "0", not others)

    die = box(block, block.getDieArea())
    clk = pins.get("clk")
    if clk is None or clk.getBBox().dx() == 0:
        figure("clk from the southwest corner", "not placed", f"<= {CLOCK_CORNER_REACH:.0f} um", False)
    else:
        rect = box(block, clk.getBBox())
        reach = math.hypot((rect[0] + rect[2]) / 2 - die[0], (rect[1] + rect[3]) / 2 - die[1])
        on_edge = set(touched_edges(block, rect)) & {"south", "west"}
        figure("clk from the southwest corner", f"{reach:.2f} um" + ("" if on_edge else ", off the edge"),
               f"<= {CLOCK_CORNER_REACH:.0f} um", reach <= CLOCK_CORNER_REACH and bool(on_edge))

    # supply taps
    middle = (die[1] + die[3]) / 2
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        north = south = 0
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer() is None or shape.getTechLayer().getName() != "TopMetal2":
                    continue
                rect = box(block, shape)
                if (rect[1] + rect[3]) / 2 > middle:
                    north += 1
                else:
                    south += 1
        figure(f"{bterm.getName()} TopMetal2 taps north and south", f"{north} + {south}",
               f"{TAPS_PER_EDGE} + {TAPS_PER_EDGE}", north == TAPS_PER_EDGE and south == TAPS_PER_EDGE)


def check_partition_pins(block):
    pins = signal_pins(block)
    die = box(block, block.getDieArea())
    pin_group(block, "signal pins", pins, "east")

    clk = block.findBTerm("clk")
    if clk is None or clk.getBBox().dx() == 0:
        figure("clk from the middle of the east edge", "not placed", f"<= {PARTITION_CLOCK_OFFSET:.0f} um", False)
        return
    rect = box(block, clk.getBBox())
    clock_y = (rect[1] + rect[3]) / 2
    offset = abs(clock_y - (die[1] + die[3]) / 2)
    figure("clk from the middle of the east edge", f"{offset:.2f} um", f"<= {PARTITION_CLOCK_OFFSET:.0f} um",
           offset <= PARTITION_CLOCK_OFFSET)

    wrong_side = 0
    for bterm in pins:
        if bterm.getName() == "clk":
            continue
        rect = box(block, bterm.getBBox())
        north = (rect[1] + rect[3]) / 2 > clock_y
        if north != bterm.getName().startswith(PARTITION_NORTH_GROUPS):
            wrong_side += 1
    figure("pins on the wrong side of clk", str(wrong_side), "0", wrong_side == 0)


# outline of the top
def check_aspect_ratio(block):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = max(width, height) / min(width, height)
    figure("die aspect ratio", f"{ratio:.3f} ({width:.0f} x {height:.0f})",
           f"{ASPECT_RATIO - ASPECT_TOLERANCE:.2f} to {ASPECT_RATIO + ASPECT_TOLERANCE:.2f}",
           abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE)


def check_channels(block):
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: inst.getName())
    figure("partition instances", str(len(partitions)), str(PARTITIONS), len(partitions) == PARTITIONS)
    rows = [box(block, row.getBBox()) for row in block.getRows()]
    channels = 0
    for index, first in enumerate(partitions):
        a = box(block, first.getBBox())
        for second in partitions[index + 1:]:
            b = box(block, second.getBBox())
            across = min(a[2], b[2]) - max(a[0], b[0])
            along = min(a[3], b[3]) - max(a[1], b[1])
            # a gap is facing where the two outlines overlap in one direction
            if across > 0 and along <= 0:
                gap = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                width = -along
            elif along > 0 and across <= 0:
                gap = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                width = -across
            else:
                continue
            # a gap that holds rows is the spine, not a plain channel
            if any(min(gap[2], row[2]) > max(gap[0], row[0]) and min(gap[3], row[3]) > max(gap[1], row[1])
                   for row in rows):
                continue
            channels += 1
            figure(f"channel {first.getName()}/{second.getName()}", f"{width:.2f} um",
                   f"<= {MAX_CHANNEL:.0f} um", width <= MAX_CHANNEL + SLACK)
    figure("plain channels between partitions", str(channels), str(CHANNELS), channels == CHANNELS)


# spare clusters
def spare_kind(master):
    name = master.getName()
    if master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None:
        return "scan flop"
    for prefix, kind in (("sg13g2_mux2_", "mux"), ("sg13g2_nand2_", "NAND2"), ("sg13g2_nor2_", "NOR2"),
                         ("sg13g2_inv_", "inverter")):
        if name.startswith(prefix):
            return kind
    return None


def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    return any(other.isOutputSignal() and other.getInst().getMaster().getName().startswith("sg13g2_tie")
               for other in net.getITerms())


def centre(block, inst):
    rect = box(block, inst.getBBox())
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def spare_clusters(block):
    clusters = defaultdict(list)
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters[(int(match.group(1)), int(match.group(2)))].append(inst)
    complete = []
    incomplete = []
    for key in sorted(clusters):
        counts = defaultdict(int)
        members = []
        for inst in clusters[key]:
            kind = spare_kind(inst.getMaster())
            if kind is None or not inst.isPlaced():
                continue
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if inputs and all(tied(iterm) for iterm in inputs):
                counts[kind] += 1
                members.append(centre(block, inst))
        if all(counts[kind] >= needed for kind, needed in SPARE_KINDS):
            complete.append(members)
        else:
            incomplete.append("spare_%d_%d" % key)
    return complete, incomplete


def farthest(x, y, members):
    return max(math.hypot(x - mx, y - my) for mx, my in members)


def check_spares(block):
    complete, incomplete = spare_clusters(block)
    total = len(complete) + len(incomplete)
    figure("complete spare clusters", f"{len(complete)} of {total}", "all, at least 1",
           not incomplete and complete)
    if incomplete:
        print("      incomplete: " + " ".join(incomplete[:8]))
    if not complete:
        figure("distance from a cell to a spare cluster", "no cluster", f"<= {SPARE_REACH:.0f} um", False)
        return

    # Clusters are bucketed by centroid. A cluster in ring r of buckets around a cell lies at least
    # (r - 1) buckets away, and its farthest member no nearer than its centroid.
    size = SPARE_REACH / 2
    buckets = defaultdict(list)
    for members in complete:
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        buckets[(int(cx // size), int(cy // size))].append(members)
    die = box(block, block.getDieArea())
    rings = int(max(die[2] - die[0], die[3] - die[1]) // size) + 2

    worst, worst_cell, worst_logic = 0.0, "", 0.0
    for inst in standard_cells(block):
        x, y = centre(block, inst)
        bx, by = int(x // size), int(y // size)
        best = math.inf
        for ring in range(rings + 1):
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for members in buckets.get((i, j), ()):
                        best = min(best, farthest(x, y, members))
            if best <= ring * size:
                break
        if best > worst:
            worst, worst_cell = best, f"{inst.getName()} at ({x:.1f}, {y:.1f})"
        if not inst.getMaster().isFiller():
            worst_logic = max(worst_logic, best)
    figure("distance from a cell to a spare cluster", f"{worst:.2f} um", f"<= {SPARE_REACH:.0f} um",
           worst <= SPARE_REACH)
    print(f"      farthest: {worst_cell}, {worst_logic:.2f} um without fill and decap")


# TopMetal2 spacing
def layer_shapes(block, layer):
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via_boxes = []
                    sbox.getViaBoxes(via_boxes)
                    shapes += [box(block, shape) for shape in via_boxes if shape.getTechLayer() == layer]
                elif sbox.getTechLayer() == layer:
                    shapes.append(box(block, sbox))
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    if not segment.shape.isVia() and segment.shape.getTechLayer() == layer:
                        shapes.append(box(block, segment.shape))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            shapes += [box(block, shape) for shape in bpin.getBoxes() if shape.getTechLayer() == layer]
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            shapes.append(box(block, fill.getRect()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        geometry = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                geometry += list(mpin.getGeometry())
        for shape in geometry:
            if shape.getTechLayer() == layer:
                shapes.append(box(block, placed(inst, shape)))
    return shapes


# The transform's own apply() takes no Rect from Python in this release, so macro shapes are turned here.
ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MYR90": lambda x, y: (-y, -x), "MXR90": lambda x, y: (y, x),
}


def placed(inst, shape):
    turn = ORIENTATIONS[str(inst.getOrient())]
    master = inst.getMaster()
    outline = [turn(x, y) for x in (0, master.getWidth()) for y in (0, master.getHeight())]
    corners = [turn(x, y) for x in (shape.xMin(), shape.xMax()) for y in (shape.yMin(), shape.yMax())]
    dx = inst.getBBox().xMin() - min(x for x, _ in outline)
    dy = inst.getBBox().yMin() - min(y for _, y in outline)
    return odb.Rect(min(x for x, _ in corners) + dx, min(y for _, y in corners) + dy,
                    max(x for x, _ in corners) + dx, max(y for _, y in corners) + dy)


def joined(shapes):
    # Pieces of one line that abut end to end are joined first, because the run is measured on the line.
    for start, end, low, high in ((0, 2, 1, 3), (1, 3, 0, 2)):
        result = []
        for shape in sorted(shapes, key=lambda shape: (shape[low], shape[high], shape[start])):
            last = result[-1] if result else None
            if last and last[low] == shape[low] and last[high] == shape[high] and shape[start] <= last[end]:
                merged = list(last)
                merged[end] = max(last[end], shape[end])
                result[-1] = tuple(merged)
            else:
                result.append(shape)
        shapes = result
    return shapes


def is_wide(shape):
    return min(shape[2] - shape[0], shape[3] - shape[1]) > WIDE_LINE + SLACK


def check_topmetal2(block):
    layer = block.getDataBase().getTech().findLayer("TopMetal2")
    if layer is None:
        figure("TopMetal2 in the technology", "missing", "present", False)
        return
    shapes = joined(layer_shapes(block, layer))

    # neighbours within the spacing are found through buckets of the grown shapes
    size = 100.0
    buckets = defaultdict(list)
    for index, shape in enumerate(shapes):
        for i in range(int((shape[0] - WIDE_SPACING) // size), int((shape[2] + WIDE_SPACING) // size) + 1):
            for j in range(int((shape[1] - WIDE_SPACING) // size), int((shape[3] + WIDE_SPACING) // size) + 1):
                buckets[(i, j)].append(index)
    pairs = set()
    for members in buckets.values():
        for first in range(len(members)):
            for second in range(first + 1, len(members)):
                pairs.add((members[first], members[second]))

    wide = sum(1 for shape in shapes if is_wide(shape))
    closest, violations = math.inf, 0
    for first, second in pairs:
        a, b = shapes[first], shapes[second]
        if not is_wide(a) and not is_wide(b):
            continue
        across = min(a[2], b[2]) - max(a[0], b[0])
        along = min(a[3], b[3]) - max(a[1], b[1])
        # touching or overlapping shapes are one line, and diagonal ones have no parallel run
        if across >= 0 and along >= 0:
            continue
        if across > PARALLEL_RUN + SLACK and along < 0:
            spacing = -along
        elif along > PARALLEL_RUN + SLACK and across < 0:
            spacing = -across
        else:
            continue
        closest = min(closest, spacing)
        if spacing < WIDE_SPACING - SLACK:
            violations += 1
    if closest < math.inf:
        value = f"{closest:.2f} um"
    else:
        value = "no facing pair" if wide else "no wide line"
    figure("TopMetal2 space beside a wide line over 50 um", value, f">= {WIDE_SPACING:.0f} um", violations == 0)
    if violations:
        print(f"      pairs closer than {WIDE_SPACING:.0f} um: {violations}, wide shapes: {wide}")


def main():
    parser = argparse.ArgumentParser(description="layout figures of xpic_part and xpic_top")
    parser.add_argument("layout", help="database (.odb), or DEF with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    arguments = parser.parse_args()
    try:
        block = load(arguments.layout, arguments.lef)
        design = block.getName()
        print(f"{design}: {arguments.layout}")
        if design == "xpic_part":
            check_utilization(block)
            check_partition_pins(block)
            check_decap(block)
            check_spares(block)
            check_topmetal2(block)
        elif design == "xpic_top":
            check_aspect_ratio(block)
            check_channels(block)
            check_top_pins(block)
            check_spares(block)
            check_topmetal2(block)
        else:
            raise Unreadable(f"unknown design {design}")
    except Unreadable as error:
        print(f"ERROR {error}")
        sys.exit(2)
    print(f"{design}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
