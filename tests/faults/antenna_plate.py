# deliberate test bug: one gate with no diode under a 30 x 30 um Metal1 plate (a Metal1 ratio of about 6,900 against
# 200), placed 50 um beyond the east edge of the layout's top cell, so that it touches nothing else
import sys

import klayout.db as kdb

path = sys.argv[1] if len(sys.argv) > 1 else "build/lane/6_final.gds"
layout = kdb.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"error: {path} has {len(tops)} top cells")
top = tops[0]
plate = layout.create_cell("antenna_plate_fault")


def box(layer, datatype, left, bottom, right, top_edge):
    plate.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(left, bottom, right, top_edge))


box(1, 0, 0.0, 0.0, 1.0, 1.0)       # Activ
box(5, 0, 0.435, -0.5, 0.565, 2.0)  # GatPoly across it: a gate of 0.13 x 1.0 um
box(6, 0, 0.41, 1.5, 0.59, 1.68)    # Cont on the poly outside Activ
box(8, 0, 0.3, 1.4, 30.3, 31.4)     # Metal1 plate over the contact
edge = top.dbbox()
top.insert(kdb.DCellInstArray(plate.cell_index(), kdb.DTrans(edge.right + 50.0, edge.bottom)))
layout.write(path)
print(f"planted one gate of 0.13 um2 under a Metal1 plate of 900 um2 in {top.name} of {path}")
