import sys

import odb

# side, row and orientation of each partition, which turn its pins to the spine
SLOTS = {
    "u_part0": ("west", "south", "R0"),
    "u_part1": ("west", "north", "MX"),
    "u_part2": ("east", "south", "MY"),
    "u_part3": ("east", "north", "R180"),
}

# margins in rows and sites of the core, keep-outs in um
SOUTH_MARGIN_ROWS = 15
CHANNEL_ROWS = 7
SIDE_MARGIN_SITES = 4
MAX_CHANNEL = 30.0
KEEPOUT_X = 4.8
KEEPOUT_Y = 14.0

# pins on the track grids of the flow's make_tracks
ROW_PIN_LAYERS = ["Metal3", "Metal5"]
ROW_PIN_PITCH = 0.42
COLUMN_PIN_LAYERS = ["Metal2", "Metal4"]
COLUMN_PIN_GRID = 0.48
CLOCK_PIN_LAYER = "Metal4"
CLOCK_PIN_OFFSET = 10.08

# south edge under the spine, west to east
SOUTH_GROUPS = ["rst_n", "ctrl_rst_n", "ctrl_phase", "wsp_", "scan_en", "test_mode", "scan_in", "scan_out",
                "axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r"]


def um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def bit_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def find_partitions(block):
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getName() in SLOTS:
            partitions[inst.getName()] = inst
    missing = sorted(set(SLOTS) - set(partitions))
    if missing:
        sys.exit(f"partitions not found: {' '.join(missing)}")
    return partitions


def spine_cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            area += master.getWidth() * master.getHeight()
    return area / block.getDbUnitsPerMicron() ** 2


def ports(block, prefixes):
    names = sorted((bterm.getName() for bterm in block.getBTerms()), key=bit_order)
    ordered = []
    for prefix in prefixes:
        ordered += [name for name in names if name.startswith(prefix) and name not in ordered]
    return ordered


def pin(name, layer, x, y, size):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


def edge_pins(names, x, y_low, y_high):
    # two layers share each track, centred in the channel
    tracks = (len(names) + 1) // 2
    first = snap((y_low + y_high) / 2 - (tracks - 1) * ROW_PIN_PITCH / 2, ROW_PIN_PITCH)
    if first < y_low or first + (tracks - 1) * ROW_PIN_PITCH > y_high:
        sys.exit(f"{len(names)} pins do not fit between {y_low:.2f} and {y_high:.2f} um")
    return [pin(name, ROW_PIN_LAYERS[index % 2], x, first + (index // 2) * ROW_PIN_PITCH, (1.0, 0.2))
            for index, name in enumerate(names)]


def main(odb_path, tcl_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_x0, die_y0 = um(block, die.xMin()), um(block, die.yMin())
    die_x1, die_y1 = um(block, die.xMax()), um(block, die.yMax())
    core_x0, core_y0 = um(block, core.xMin()), um(block, core.yMin())
    core_x1, core_y1 = um(block, core.xMax()), um(block, core.yMax())
    row = block.getRows()[0]
    site_width = um(block, row.getSite().getWidth())
    row_height = um(block, row.getSite().getHeight())

    partitions = find_partitions(block)
    master = partitions["u_part0"].getMaster()
    width, height = um(block, master.getWidth()), um(block, master.getHeight())

    # two mirrored pairs, the channels between them row-aligned
    west_x = core_x0 + SIDE_MARGIN_SITES * site_width
    east_x = core_x1 - SIDE_MARGIN_SITES * site_width - width
    south_y = core_y0 + SOUTH_MARGIN_ROWS * row_height
    north_y = south_y + height + CHANNEL_ROWS * row_height
    spine_x0, spine_x1 = west_x + width, east_x
    channel = north_y - (south_y + height)
    if spine_x1 - spine_x0 < 2 * KEEPOUT_X:
        sys.exit(f"no room for the spine between {spine_x0:.2f} and {spine_x1:.2f} um")
    if north_y + height > core_y1:
        sys.exit(f"the north partitions end at {north_y + height:.2f} um, beyond the core at {core_y1:.2f} um")
    if channel > MAX_CHANNEL:
        sys.exit(f"channel of {channel:.2f} um is over {MAX_CHANNEL} um")

    lines = []
    slots = {"west": west_x, "east": east_x, "south": south_y, "north": north_y}
    for name, (side, tier, orientation) in SLOTS.items():
        lines.append(f"place_macro -macro_name {name} -location {{{slots[side]:.3f} {slots[tier]:.3f}}} "
                     f"-orientation {orientation} -exact")

    # no rows in the channels or beside the partitions
    lines.append(f"cut_rows -halo_width_x {KEEPOUT_X} -halo_width_y {KEEPOUT_Y}")

    # The south margin beside the spine is kept for the clock trunk, whose buffers the clock-tree step
    # places. Left open, it draws the port cells of the east and west channels down to the corners.
    scale = block.getDbUnitsPerMicron()
    lines.append("set block [ord::get_db_block]")
    for x0, x1 in ((core_x0, spine_x0), (spine_x1, core_x1)):
        box = [round(value * scale) for value in (x0, core_y0, x1, south_y)]
        lines.append("odb::dbBlockage_create $block " + " ".join(str(value) for value in box))

    # fft input on the west edge and output on the east edge, each at its channel
    channel_low = south_y + height + 1.0
    channel_high = north_y - 1.0
    lines += edge_pins(ports(block, ["in_"]), die_x0, channel_low, channel_high)
    lines += edge_pins(ports(block, ["out_"]), die_x1, channel_low, channel_high)

    # control, test and bus pins under the spine, two layers on each column
    south = ports(block, SOUTH_GROUPS)
    columns = (len(south) + 1) // 2
    span = spine_x1 - spine_x0 - 2 * KEEPOUT_X
    pitch = int(span / columns / COLUMN_PIN_GRID) * COLUMN_PIN_GRID
    if pitch < COLUMN_PIN_GRID:
        sys.exit(f"{len(south)} pins do not fit under the spine")
    first = snap((spine_x0 + spine_x1) / 2 - (columns - 1) * pitch / 2, COLUMN_PIN_GRID)
    for index, name in enumerate(south):
        lines.append(pin(name, COLUMN_PIN_LAYERS[index % 2], first + (index // 2) * pitch, die_y0, (0.2, 1.0)))

    lines.append(pin("clk", CLOCK_PIN_LAYER, snap(die_x0 + CLOCK_PIN_OFFSET, COLUMN_PIN_GRID), die_y0, (0.2, 1.0)))

    placed = set(ports(block, ["in_", "out_"])) | set(south) | {"clk"}
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getName() not in placed and not bterm.getSigType().isSupply()]
    if missing:
        sys.exit(f"pins with no edge: {' '.join(missing)}")

    with open(tcl_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    # figures of the floorplan
    spine_rows = (spine_x1 - spine_x0 - 2 * KEEPOUT_X) * (core_y1 - core_y0)
    cells = spine_cell_area(block)
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    print(f"die {die_width:.2f} x {die_height:.2f} um, aspect ratio {die_width / die_height:.3f}")
    print(f"partition {width:.2f} x {height:.2f} um, channels {channel:.2f} um")
    print(f"spine {spine_x1 - spine_x0:.2f} um wide, {cells:.0f} um2 of cells, "
          f"{100 * cells / spine_rows:.1f}% of its rows")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
