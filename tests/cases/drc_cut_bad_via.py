"""A bad input for the cut-window DRC check: the chip's GDS with a 3 x 3 TopVia2 array of the
design drawn over the first bond pad's own cuts, 0.04 um off their grid.
The check must fail on it with TV2.a and TV2.b. Writes the GDS and prints the window around it
as x0,y0,x1,y1 in um.

usage: drc_cut_bad_via.py CHIP.gds OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
pads = sorted((inst for inst in top.each_inst() if inst.cell.name.startswith("bondpad_")),
              key=lambda inst: (inst.bbox().left, inst.bbox().bottom))
if not pads:
    sys.exit("no bond pad in " + sys.argv[1])
pad = pads[0]
topvia2 = layout.layer(133, 0)
# one of the pad's own cuts near its centre, in the chip's coordinates
centre = pad.bbox().center()
cuts = db.Region(top.begin_shapes_rec_touching(topvia2, pad.bbox())) & db.Region(pad.bbox())
if cuts.is_empty():
    sys.exit("the bond pad draws no TopVia2")
anchor = min((polygon.bbox() for polygon in cuts.each()), key=lambda b: b.center().sq_distance(centre))
step = int(round(1.96 / layout.dbu))
offset = int(round(0.04 / layout.dbu))
side = int(round(0.90 / layout.dbu))
for i in range(3):
    for j in range(3):
        x = anchor.left - offset + i * step
        y = anchor.bottom - offset + j * step
        top.shapes(topvia2).insert(db.Box(x, y, x + side, y + side))
layout.write(sys.argv[2])
box = pad.bbox().enlarged(int(round(20 / layout.dbu))).to_dtype(layout.dbu)
print(f"{box.left:.3f},{box.bottom:.3f},{box.right:.3f},{box.top:.3f}")
