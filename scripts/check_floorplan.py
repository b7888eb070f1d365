import re
import sys

import odb

# partition targets
UTILIZATION = 0.52
# placement leaves room for the clock tree, repairs, hold cells and spares, which add up to a quarter
UTILIZATION_GROWTH = 1.25
PIN_SIDE_KEEPOUT = 10.0
OTHER_KEEPOUT = 4.0
# least space between two SRAMs, for the kit's M1.b and NW.b1 at their edges
SRAM_GAP = 1.92
SCAN_CHAINS = {"xpic_part": 4, "xpic_top": 4}
TOP_LAYER = {"xpic_part": "Metal5", "xpic_top": "TopMetal1"}
TOP_SIDES = {"in_": "west", "out_": "east", "axi_": "south", "wsp_": "south", "scan_": "south",
             "test_mode": "south", "rst_n": "south", "ctrl_rst_n": "south", "ctrl_phase": "south"}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [um(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(area, margin):
    return [area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin]


def side(block, bterm):
    die = box(block, block.getDieArea())
    pin = box(block, bterm.getBBox())
    distances = {"west": pin[0] - die[0], "east": die[2] - pin[2], "south": pin[1] - die[1], "north": die[3] - pin[3]}
    return min(distances, key=distances.get)


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def check_macros(block):
    core = box(block, block.getCoreArea())
    macros = {inst.getName().split(".")[0]: inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    # name: orientation, row edge, neighbour on the outer side
    expected = {"u_hest0": ("MX", "south", None), "u_hest1": ("MX", "south", "u_hest0"),
                "u_wt0": ("R0", "north", None), "u_wt1": ("R0", "north", "u_wt0"),
                "u_rxbuf": ("MX", "west", None)}
    for name, (orientation, edge, neighbour) in expected.items():
        inst = macros.get(name)
        check(inst is not None, f"{name} is in the design")
        if inst is None:
            continue
        area = box(block, inst.getBBox())
        check(inst.getOrient() == orientation and inst.isFixed(), f"{name} fixed in {orientation}, pins towards the logic")
        if neighbour is None:
            check(abs(area[0] - core[0]) < 0.01, f"{name} flush with the outer side of its row")
        else:
            gap = area[0] - box(block, macros[neighbour].getBBox())[2]
            check(abs(gap - SRAM_GAP) < 0.01, f"{name} {gap:.2f} um from {neighbour}, planned {SRAM_GAP}")
        on_edge = {"south": abs(area[1] - core[1]) < 0.01, "north": abs(area[3] - core[3]) < 0.01,
                   "west": abs((area[1] + area[3]) - (core[1] + core[3])) < 2.0}
        check(on_edge[edge], f"{name} on the {edge} row")
        below = PIN_SIDE_KEEPOUT if orientation == "R0" else OTHER_KEEPOUT
        above = PIN_SIDE_KEEPOUT if orientation == "MX" else OTHER_KEEPOUT
        halo = [max(area[0] - OTHER_KEEPOUT, core[0]), max(area[1] - below, core[1]),
                min(area[2] + OTHER_KEEPOUT, core[2]), min(area[3] + above, core[3])]
        intruders = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(box(block, cell.getBBox()), halo)]
        check(not intruders, f"{name} keep-out clear of cells ({len(intruders)} inside)")
    boxes = {name: box(block, inst.getBBox()) for name, inst in macros.items()}
    outside = [name for name, area in boxes.items()
               if area[0] < core[0] or area[1] < core[1] or area[2] > core[2] or area[3] > core[3]]
    check(not outside, f"macros inside the core ({len(outside)} outside: {' '.join(outside)})")
    names = sorted(boxes)
    touching = [f"{a}/{b}" for index, a in enumerate(names) for b in names[index + 1:] if overlaps(boxes[a], boxes[b])]
    check(not touching, f"macros overlap nothing ({' '.join(touching)})")
    close = [f"{a}/{b}" for index, a in enumerate(names) for b in names[index + 1:]
             if overlaps(grown(boxes[a], SRAM_GAP - 0.005), boxes[b])]
    check(not close, f"macros at least {SRAM_GAP} um apart ({' '.join(close)})")
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros.values())


def check_supplies(block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not open_pins, f"every supply pin on a supply net ({len(open_pins)} open: {' '.join(open_pins[:4])})")


def check_utilization(block, macro_area):
    core = block.getCoreArea()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                    and "decap" not in inst.getMaster().getName())
    utilization = cell_area / (core.dx() * core.dy() - macro_area)
    check(UTILIZATION / UTILIZATION_GROWTH <= utilization <= UTILIZATION + 0.005,
          f"utilization {100 * utilization:.1f}% of the core less SRAMs, target {100 * UTILIZATION:.0f}%")


def check_pins(block, design):
    die = box(block, block.getDieArea())
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or (name == "clk" and design == "xpic_top"):
            continue
        expected = "east"
        if design == "xpic_top":
            expected = next((edge for prefix, edge in TOP_SIDES.items() if name.startswith(prefix)), "south")
        if bterm.getBBox().dx() == 0 or side(block, bterm) != expected:
            misplaced.append(name)
    check(not misplaced, f"signal pins on their edges ({len(misplaced)} misplaced: {' '.join(misplaced[:8])})")
    clk = box(block, block.findBTerm("clk").getBBox())
    if design == "xpic_part":
        middle = (die[1] + die[3]) / 2
        check(abs((clk[1] + clk[3]) / 2 - middle) < 5.0, "clk at the middle of the spine edge")
    else:
        check(clk[0] - die[0] < 60 and clk[1] - die[1] < 60, "clk at the southwest corner")


def check_layers(block, design, values):
    tech = block.getDataBase().getTech()
    top = TOP_LAYER[design]
    check(values.get("MAX_ROUTING_LAYER") == top, f"MAX_ROUTING_LAYER is {top}")
    limit = layer_number(tech, top)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                if bterm.getSigType() not in ("POWER", "GROUND") and layer.getRoutingLevel() > limit:
                    check(False, f"pin {bterm.getName()} on {layer.getName()}, above {top}")
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                if decoder.getLayer().getRoutingLevel() > limit:
                    check(False, f"net {net.getName()} routed on {decoder.getLayer().getName()}, above {top}")
                    break
            operation = decoder.next()


def scan_loads(net, seen=None):
    # SCD pins and ports behind the buffers that repair and stitching put on a chain net
    seen = seen if seen is not None else set()
    flops, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            flops.append(iterm.getInst())
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and iterm.isInputSignal():
            output = iterm.getInst().findITerm("X").getNet()
            if output is not None and output.getName() not in seen:
                seen.add(output.getName())
                more_flops, more_ports = scan_loads(output, seen)
                flops += more_flops
                ports += more_ports
    return flops, ports


def check_scan(block, design):
    chains = 0
    stitched = set()
    offset = 16 if design == "xpic_top" else 0
    for index in range(offset, offset + SCAN_CHAINS[design]):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        while True:
            flops, ports = scan_loads(net)
            if len(flops) != 1 or flops[0].getName() in stitched:
                break
            stitched.add(flops[0].getName())
            length += 1
            net = flops[0].findITerm("Q").getNet()
        if length and f"scan_out[{index}]" in ports:
            chains += 1
        print(f"      chain {index}: {length} flops")
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    check(chains == SCAN_CHAINS[design], f"{chains} scan chains from scan_in to scan_out, target {SCAN_CHAINS[design]}")
    check(len(stitched) == len(flops) and flops, f"{len(stitched)} of {len(flops)} scan flops on a chain")


def main(odb_path, config_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    design = block.getName()
    values = settings(config_path)
    if design == "xpic_part":
        macro_area = check_macros(block)
        check_utilization(block, macro_area)
    check_supplies(block)
    check_pins(block, design)
    check_layers(block, design, values)
    check_scan(block, design)
    print(f"{design}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
