# Activ, Metal2 and Metal3 filler in a finished GDS, drawn in its top cell only
# klayout -b -r gds_fill.py -rd input=IN.gds -rd output=OUT.gds [-rd layers=activ,metal2,metal3]
#   [-rd edge=UM] [-rd metal_edge=UM]
# edge keeps all filler that far inside the die's outline, metal_edge (if larger) keeps the Metal2
# and Metal3 filler further in: a partition's abstract leaves a strip along its edges free, where
# the top routes, and the top's wires must keep the filler rules' 0.42 um from the partition's filler.
import fnmatch
import sys
import time

import pya


def fail(message):
    print("gds_fill: error: " + message, file=sys.stderr)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name)
    return default if value in (None, "") else value


# fill rules of the SG13G2 layout rules (sections 5.6 and 5.18), distances in um
# keep-outs: (layer, datatype, distance, kind), where a "ring" keeps fill that far from both
# sides of the layer's edges, so filler may sit well inside NWell
FILL_RULES = {
    "activ": {
        "fill": (1, 22),
        "shapes": [(4.0, 4.0, 1.8), (2.0, 2.0, 1.0), (1.2, 1.2, 1.0)],
        "space": 1.0,
        "blackbox": 1.5,
        "keepouts": [
            (1, 0, 0.42, "solid"),
            (1, 2, 0.42, "solid"),
            (1, 20, 0.42, "solid"),
            (5, 0, 1.1, "solid"),
            (5, 22, 1.1, "solid"),
            (6, 0, 1.1, "solid"),
            (26, 0, 1.0, "solid"),
            (31, 0, 1.0, "ring"),
            (32, 0, 1.0, "ring"),
            (46, 21, 1.5, "solid"),
            (1, 23, 0.0, "solid"),
        ],
    }
}


def metal_rules(layer):
    """Metal2 and Metal3 share their fill rules (M2Fil and M3Fil), on their own layer numbers.
    Their filler is cut from the free room itself rather than stamped as fixed shapes: the room is
    split by a grid of 5 um cells 0.6 um apart (MFil.a2, MFil.b), and each piece keeps what is at
    least 1 um wide (MFil.a1). In the routed partition of run P13 this fills the narrow channels
    between wires that fixed shapes left open: 396,199 um2 of Metal2 against 282,388 in the close
    round's layout."""
    return {
        "fill": (layer, 22),
        "cut": (5.0, 1.0),
        "space": 0.6,
        "blackbox": 0.5,
        "keepouts": [
            (layer, 0, 0.5, "solid"),
            (layer, 2, 0.5, "solid"),
            (layer, 24, 0.5, "solid"),
            (26, 0, 1.0, "solid"),
            (layer, 23, 0.0, "solid"),
            (160, 0, 0.0, "solid"),
        ],
    }


FILL_RULES["metal2"] = metal_rules(10)
FILL_RULES["metal3"] = metal_rules(30)

# options
input_path = option("input")
output_path = option("output")
if not input_path or not output_path:
    fail("give -rd input=IN.gds -rd output=OUT.gds")

layer_names = [name.strip() for name in option("layers", "activ,metal2,metal3").split(",") if name.strip()]
for name in layer_names:
    if name not in FILL_RULES:
        fail("unknown layer '%s' (known: %s)" % (name, ", ".join(FILL_RULES)))

threads = int(option("threads", "4"))
tile_um = float(option("tile", "200"))
edge_um = float(option("edge", "1.0"))
metal_edge_um = max(edge_um, float(option("metal_edge", str(edge_um))))
blackbox_patterns = [p.strip() for p in option("blackbox", "RM_IHPSG13_1P_*").split(",") if p.strip()]

# read
start = time.time()
layout = pya.Layout()
try:
    layout.read(input_path)
except RuntimeError as error:
    fail("can't read %s: %s" % (input_path, error))
dbu = layout.dbu

top_name = option("top")
if top_name:
    if not layout.has_cell(top_name):
        fail("top cell '%s' is not in %s" % (top_name, input_path))
    top = layout.cell(top_name)
    if top.parent_cells() > 0:
        fail("cell '%s' is not a top cell in %s" % (top_name, input_path))
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells (%s), name one with -rd top=CELL"
             % (input_path, len(tops), ", ".join(c.name for c in tops)))
    top = tops[0]

if top.bbox().empty():
    fail("top cell '%s' is empty" % top.name)
print("gds_fill: %s, top cell %s, read in %.0f s" % (input_path, top.name, time.time() - start))


def layer_index(layer, datatype):
    return layout.layer(pya.LayerInfo(layer, datatype))


# die outline
# the prBoundary in the top cell itself, since every standard cell holds one too
die = pya.Region()
for datatype in (0, 4):
    die = pya.Region(top.shapes(layer_index(189, datatype)))
    if not die.is_empty():
        break
if die.is_empty():
    die = pya.Region(top.bbox())
die.merge()
die_box = die.bbox()
# a single tile leaves _tile unset in the tiling scripts
tile_um = min(tile_um, max(die_box.width(), die_box.height()) * dbu / 2)
print("gds_fill: die %s um, %.0f um2" % (die_box.to_dtype(dbu), die.area() * dbu * dbu))

# black boxes
# a macro is never filled over, and neither is any cell that holds one (a partition in the top)
blackbox_cells = set()
for cell in layout.each_cell():
    if any(fnmatch.fnmatchcase(cell.name, p) for p in blackbox_patterns):
        blackbox_cells.add(cell.cell_index())
holders = set()
for cell_index in blackbox_cells:
    holders.update(layout.cell(cell_index).each_parent_cell())
while holders:
    cell_index = holders.pop()
    if cell_index in blackbox_cells or cell_index == top.cell_index():
        continue
    blackbox_cells.add(cell_index)
    holders.update(layout.cell(cell_index).each_parent_cell())

blackboxes = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in blackbox_cells:
        blackboxes.insert(instance.bbox())
blackboxes.merge()
print("gds_fill: %d black-box instances in the top cell" % sum(
    1 for instance in top.each_inst() if instance.cell_index in blackbox_cells))


def to_dbu(value_um):
    return int(round(value_um / dbu))


# the kit's 5 nm grid; the fill cell's origin lies anywhere, so each shape is snapped to it, and
# the room and spaces grow by a grid step to keep the rules
GRID = to_dbu(0.005)


def fill_tile(region, rule, pattern_layout, holder, patterns):
    """Fills one tile, biggest shapes first, and returns the boxes placed."""
    placed = pya.Region()
    space = to_dbu(rule["space"])
    remaining = region
    for pattern, (width, height, pitch_space) in zip(patterns, rule["shapes"]):
        if remaining.is_empty():
            break
        box = pya.Box(0, 0, to_dbu(width), to_dbu(height))
        step_x = pya.Vector(box.width() + to_dbu(pitch_space), 0)
        step_y = pya.Vector(0, box.height() + to_dbu(pitch_space))
        holder.fill_region_multi(remaining, pattern.cell_index(), box, step_x, step_y,
                                 pya.Vector(space, space))
        # copy the shapes out, since a region on an iterator reads them only when used
        boxes = pya.Region()
        boxes.insert(holder.begin_shapes_rec(pattern_layout.layer(1, 0)))
        holder.clear_insts()
        if boxes.is_empty():
            continue
        boxes = boxes.snapped(GRID, GRID)
        placed += boxes
        remaining = remaining - boxes.sized(space + GRID)
    return placed


def cut_tile(region, rule, tile):
    """Cuts the room into pieces of a global grid of cells, opened to the minimum width; a piece
    that the opening leaves nearer another than the fill space is dropped."""
    size_um, width_um = rule["cut"]
    size = to_dbu(size_um)
    pitch = size + to_dbu(rule["space"])
    half_width = to_dbu(width_um) // 2 + GRID
    grid = pya.Region()
    left = die_box.left + (tile.left - die_box.left) // pitch * pitch
    bottom = die_box.bottom + (tile.bottom - die_box.bottom) // pitch * pitch
    for x in range(left, tile.right, pitch):
        for y in range(bottom, tile.top, pitch):
            grid.insert(pya.Box(x, y, x + size, y + size))
    pieces = (region & grid).sized(-half_width).sized(half_width) & region
    pieces.merge()
    close = pieces.space_check(to_dbu(rule["space"])).polygons()
    return pieces - pieces.interacting(close)


class FillReceiver(pya.TileOutputReceiver):

    def __init__(self, rule, target):
        self.rule = rule
        self.target = target
        self.count = 0
        self.area = 0
        self.pattern_layout = pya.Layout()
        self.pattern_layout.dbu = dbu
        self.holder = self.pattern_layout.create_cell("holder")
        self.patterns = []
        for width, height, _ in rule.get("shapes", []):
            pattern = self.pattern_layout.create_cell("pattern_%gx%g" % (width, height))
            pattern.shapes(self.pattern_layout.layer(1, 0)).insert(
                pya.Box(0, 0, to_dbu(width), to_dbu(height)))
            self.patterns.append(pattern)

    def put(self, ix, iy, tile, region, dbu_, clip):
        # clip to the tile less half a fill space, rounded up to the grid, so that fill of
        # neighbouring tiles keeps its distance without the tiles sharing a pattern origin, and
        # filler cut at a tile's edge stays on the grid
        half = (to_dbu(self.rule["space"]) // 2 // GRID + 1) * GRID
        inner = pya.Region(tile.enlarged(-half, -half))
        region = (region & inner).merged().sized(-GRID)
        if region.is_empty():
            return
        if "cut" in self.rule:
            boxes = cut_tile(region, self.rule, tile)
        else:
            boxes = fill_tile(region, self.rule, self.pattern_layout, self.holder, self.patterns)
        self.count += boxes.count()
        self.area += boxes.area()
        self.target.insert(boxes)


def keepout_script(rule):
    terms = []
    for position, (layer, datatype, distance, kind) in enumerate(rule["keepouts"]):
        name = "k%d" % position
        if kind == "ring":
            terms.append("(%s.sized(%d) - %s.sized(%d))" % (name, to_dbu(distance), name, -to_dbu(distance)))
        elif distance > 0:
            terms.append("%s.sized(%d)" % (name, to_dbu(distance)))
        else:
            terms.append(name)
    terms.append("old.sized(%d)" % to_dbu(rule["space"]))
    terms.append("blocked")
    return "var keep = %s; _output(out, (room & _tile) - keep)" % " + ".join(terms)


def border_um(rule):
    largest = max([distance for _, _, distance, _ in rule["keepouts"]] + [rule["space"], rule["blackbox"]])
    return largest + 1.0


# fill
filled = {}
for name in layer_names:
    rule = FILL_RULES[name]
    begin = time.time()
    fill_layer = layer_index(*rule["fill"])

    room = die.sized(-to_dbu(metal_edge_um if name.startswith("metal") else edge_um))
    blocked = blackboxes.sized(to_dbu(rule["blackbox"]))

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.tile_origin(die_box.left * dbu, die_box.bottom * dbu)
    processor.tile_border(border_um(rule), border_um(rule))
    processor.input("room", room)
    processor.input("blocked", blocked)
    for position, (layer, datatype, _, _) in enumerate(rule["keepouts"]):
        iterator = pya.RecursiveShapeIterator(layout, top, layer_index(layer, datatype))
        processor.input("k%d" % position, iterator)
    processor.input("old", pya.RecursiveShapeIterator(layout, top, fill_layer))

    added = pya.Region()
    receiver = FillReceiver(rule, added)
    processor.output("out", receiver)
    processor.queue(keepout_script(rule))
    processor.execute("fill " + name)

    top.shapes(fill_layer).insert(added)
    filled[name] = added
    print("gds_fill: %-6s %8d shapes, %10.0f um2 added, %.0f s"
          % (name, receiver.count, receiver.area * dbu * dbu, time.time() - begin))


# write
layout.write(output_path)
print("gds_fill: wrote %s in %.0f s" % (output_path, time.time() - start))
