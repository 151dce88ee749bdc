import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--fill-inset", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layout from the DEF, with the LEF files named here rather than relative to the DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = args.map
lefdef.read_lef_with_def = False
lefdef.lef_files = args.lef
lefdef.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} from {args.def_file}")

# every cell that the kit draws takes its layout from the kit's GDS, in place of its LEF view
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in args.gds:
    layout.read(path)

# the kit's libraries hold more cells than the design uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()
         and not (allowed and allowed.fullmatch(cell.name))]
if empty:
    print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# seal ring at the die's origin
seal_layout = db.Layout()
seal_layout.read(args.seal)
seal_top = seal_layout.top_cell()
seal = layout.create_cell("prospero_sealring")
seal.copy_tree(seal_top)
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

# Activ and GatPoly fill in tiles wherever no cell, macro or pad stands, inside the seal ring and
# 3 um clear of it, whose corners reach further into the die than its sides.
# Each tile of 12.0 x 18.0 um holds a column of three 5.0 um Activ squares and a 4.8 x 17.0 um
# GatPoly bar 1.1 um beside them, near the widest shapes and least spaces of the kit's fill rules,
# because the core covers only 47% of the pad-limited die and the rest must bring Activ and
# GatPoly to their global densities. With the core at 1,670 um a bar of 4.0 um left GatPoly at
# 14.97% of the die against 15% (run-15).
dbu = layout.dbu
die = top.bbox()
inset = int(args.fill_inset / dbu)
area = db.Region(db.Box(die.left + inset, die.bottom + inset, die.right - inset, die.top - inset))
occupied = db.Region()
for instance in top.each_inst():
    if instance.cell.name in drawn:
        occupied.insert(instance.bbox())
keep_out = int(1.6 / dbu)
sealed = db.Region(seal.begin_shapes_rec(layout.layer(1, 0))) + db.Region(seal.begin_shapes_rec(layout.layer(8, 0)))
free = area - occupied.sized(keep_out) - sealed.sized(int(3.0 / dbu))

def um(value):
    return int(round(value / dbu))

tile_width = um(12.0)
tile_height = um(18.0)
activ_square = um(5.0)
activ_pitch = um(6.0)
poly_box = db.Box(um(5.0 + 1.1), 0, um(5.0 + 1.1 + 4.8), um(17.0))
activ_layer = layout.layer(1, 22)
poly_layer = layout.layer(5, 22)
fill_cell = layout.create_cell("prospero_fill_tile")
for row in range(3):
    fill_cell.shapes(activ_layer).insert(db.Box(0, row * activ_pitch, activ_square, row * activ_pitch + activ_square))
fill_cell.shapes(poly_layer).insert(poly_box)
fill_top = layout.create_cell("prospero_fill")
remaining = db.Region()
fill_top.fill_region(free, fill_cell.cell_index(), db.Box(0, 0, tile_width, tile_height),
                     db.Vector(tile_width, 0), db.Vector(0, tile_height), db.Point(0, 0), remaining,
                     db.Vector(0, 0), None)

# Strips too narrow for a whole tile, such as the halos round the macros, take single Activ
# squares first and GatPoly bars of 5.0 x 1.4 um in what is left. Each shape stands 0.1 um up in
# its box and leaves 1.1 um to the box's right and top edges, so that it keeps every space to the
# shapes of the boxes around it.
square_cell = layout.create_cell("prospero_fill_square")
square_cell.shapes(activ_layer).insert(db.Box(0, um(0.1), um(5.0), um(5.1)))
rest = db.Region()
fill_top.fill_region(remaining, square_cell.cell_index(), db.Box(0, 0, um(6.1), um(6.2)),
                     db.Vector(um(6.1), 0), db.Vector(0, um(6.2)), db.Point(0, 0), rest,
                     db.Vector(0, 0), None)
bar_cell = layout.create_cell("prospero_fill_bar")
bar_cell.shapes(poly_layer).insert(db.Box(0, um(0.1), um(5.0), um(1.5)))
fill_top.fill_region(rest, bar_cell.cell_index(), db.Box(0, 0, um(6.1), um(2.6)), db.Point(0, 0))
top.insert(db.CellInstArray(fill_top.cell_index(), db.Trans()))
print(f"gds: {fill_top.child_instances()} arrays of fill tiles")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"gds: wrote {args.out}")
