import sys

import odb

# keep-outs around the SRAMs, in um
PIN_SIDE_KEEPOUT = 10.0
OTHER_KEEPOUT = 4.0

# The kit's SRAM layout draws Metal1 to 0.06 um from its outline and Metal3 and NWell up to it, so
# two SRAMs side by side break M1.b and join their wells. Four Metal2 tracks between them keep
# their pins on the track grid and leave more than NW.b1's 1.8 um between the NWells.
SRAM_GAP = 1.92

# spine-edge pins on Metal3, four tracks apart
PIN_LAYER = "Metal3"
PIN_PITCH = 1.68
PIN_SIZE = (1.0, 0.2)

# north of clk, from the channel side down
NORTH_GROUPS = ["out_", "cpe_", "in_"]
# south of clk, from the centre down to the die edge
SOUTH_GROUPS = ["pe_", "res_", "cfg_", "bist_", "rst_n", "wsp_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]


def um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName().split(".")[0]] = inst
    return macros


def bit_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def group_pins(block, groups):
    names = sorted((bterm.getName() for bterm in block.getBTerms()), key=bit_order)
    ordered = []
    for prefix in groups:
        ordered += [name for name in names if name.startswith(prefix) and name not in ordered]
    return ordered


def main(odb_path, tcl_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_x0, core_y0 = um(block, core.xMin()), um(block, core.yMin())
    core_x1, core_y1 = um(block, core.xMax()), um(block, core.yMax())
    macros = find_macros(block)
    lines = []

    # estimate row on the die edge, pins up
    # weight row on the channel edge, pins down
    # receive buffer on the outer side at mid-height, pins towards the weight row
    slots = []
    x = core_x0
    for name in ["u_hest0", "u_hest1"]:
        width, height = size(block, macros[name])
        slots.append((name, x, core_y0, width, height, "MX"))
        x += width + SRAM_GAP
    x = core_x0
    for name in ["u_wt0", "u_wt1"]:
        width, height = size(block, macros[name])
        slots.append((name, x, core_y1 - height, width, height, "R0"))
        x += width + SRAM_GAP
    width, height = size(block, macros["u_rxbuf"])
    slots.append(("u_rxbuf", core_x0, snap((core_y0 + core_y1 - height) / 2, 0.01), width, height, "MX"))

    for name, x, y, width, height, orientation in slots:
        lines.append(f"place_macro -macro_name {{{macros[name].getName()}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation} -exact")

    # keep-outs, the pin side wider
    lines.append("")
    lines.append("set block [ord::get_db_block]")
    scale = block.getDbUnitsPerMicron()
    for name, x, y, width, height, orientation in slots:
        bottom = PIN_SIDE_KEEPOUT if orientation == "R0" else OTHER_KEEPOUT
        top = PIN_SIDE_KEEPOUT if orientation == "MX" else OTHER_KEEPOUT
        box = [max(x - OTHER_KEEPOUT, core_x0), max(y - bottom, core_y0),
               min(x + width + OTHER_KEEPOUT, core_x1), min(y + height + top, core_y1)]
        lines.append("odb::dbBlockage_create $block " + " ".join(str(round(value * scale)) for value in box))

    # pins on the spine edge, clk at its middle
    lines.append("")
    die_x1 = um(block, die.xMax())
    middle = snap((um(block, die.yMin()) + um(block, die.yMax())) / 2, 0.42)
    lines.append(pin("clk", die_x1, middle))
    north = group_pins(block, NORTH_GROUPS)
    south = group_pins(block, SOUTH_GROUPS)
    for index, name in enumerate(reversed(north)):
        lines.append(pin(name, die_x1, middle + (index + 1) * PIN_PITCH))
    for index, name in enumerate(south):
        lines.append(pin(name, die_x1, middle - (index + 1) * PIN_PITCH))

    placed = set(north) | set(south) | {"clk"}
    missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
    if missing:
        sys.exit(f"pins with no group: {' '.join(missing)}")

    with open(tcl_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def size(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()), um(block, master.getHeight())


def pin(name, x, y):
    return (f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
