"""Writes the small GDS cases of tests/cases/drc (run with $PYTHON_EXE)."""
import os

import klayout.db as db

HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "drc")
METAL2 = (10, 0)
ACTIV = (1, 0)
TOPMETAL2 = (134, 0)


def case(name, top_shapes, block_shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("xpic_top")
    block = layout.create_cell("xpic_part")
    for cell, shapes in ((top, top_shapes), (block, block_shapes)):
        for (layer, datatype), box in shapes:
            cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(100, 0))))
    layout.write(os.path.join(HERE, name + ".gds"))


# two Metal2 wires 1 um apart at the top, a TopMetal2 stripe in the block under a top strap
good_top = [(METAL2, (0, 0, 20, 0.5)), (METAL2, (0, 1.5, 20, 2.0)), (TOPMETAL2, (90, 40, 200, 53.5))]
good_block = [(TOPMETAL2, (0, 43, 90, 50))]
case("top_good", good_top, good_block)

# Metal2 wires 0.1 um apart (M2.b)
case("top_metal2_space", [(METAL2, (0, 0, 20, 0.5)), (METAL2, (0, 0.6, 20, 1.1))] + good_top[2:], good_block)

# an Activ sliver inside the block, which the block's own run judges
case("top_block_inside", good_top, good_block + [(ACTIV, (10, 10, 10.05, 12))])

# a block stripe 1 um beside the top's strap (TM2.b)
case("top_block_stripe", good_top, [(TOPMETAL2, (0, 54.5, 90, 61.5))])
