import argparse
import csv
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--workload", required=True)
parser.add_argument("--voltages", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--out", required=True, help="picture name stem, _vdd.png and _vss.png are added")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--die", type=float, default=2440.0)
parser.add_argument("--pixel", type=float, default=10.0)
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--load-factor", type=float, default=1.25)
args = parser.parse_args()

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": args.supply, "VSS": 0.0}


def fail(message):
    print(f"FAIL IR map {args.workload}: {message}")
    sys.exit(1)


def read_rail(rail):
    path = os.path.join(args.voltages, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    pins = []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{path} starts with {header}, not the solver's columns")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                fail(f"line {number} of {path} not understood: {row}")
            if not (math.isfinite(volts) and 0.0 <= x <= args.die and 0.0 <= y <= args.die):
                fail(f"line {number} of {path} lies off the die or has no voltage: {row}")
            drop = RAILS[rail] - volts if RAILS[rail] > 0 else volts
            pins.append((x, y, drop, instance, terminal))
    if not pins:
        fail(f"{path} holds no pin")
    return path, pins


def label(shapes, text, x, y):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.size = 60.0
    shapes.insert(shape)


rails = {rail: read_rail(rail) for rail in RAILS}

# one colour scale for both rails of a workload, rounded up to a whole tenth of a millivolt
scale_mv = max(max(pin[2] for pin in pins) for _, pins in rails.values()) * 1000.0
scale_mv = max(0.1, math.ceil(scale_mv * 10.0) / 10.0)

COLOURS = [(0.0, 0x1a3fbf), (0.25, 0x19b5d6), (0.5, 0x3cc43c), (0.75, 0xf0d020), (1.0, 0xd62020)]
WIDTH = 680
HEIGHT = 580
over = False

for rail, (path, pins) in rails.items():
    worst = max(pins, key=lambda pin: pin[2])
    mean = sum(pin[2] for pin in pins) / len(pins)
    worst_pct = 100.0 * worst[2] / args.supply
    scaled_pct = worst_pct * args.load_factor
    verdict = "within" if scaled_pct <= args.limit_pct else "over"
    over = over or verdict == "over"

    # highest drop of the pins in each pixel; pixels without a pin stay masked
    count = int(math.ceil(args.die / args.pixel))
    grid = [None] * (count * count)
    for x, y, drop, _, _ in pins:
        column = min(count - 1, int(x / args.pixel))
        row = min(count - 1, int(y / args.pixel))
        index = row * count + column
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    cell_view = view.create_layout(True)
    layout = view.cellview(cell_view).layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    view.select_cell(top.cell_index(), cell_view)

    image = lay.Image(count, count, db.DCplxTrans(args.pixel, 0, False, db.DVector(0, 0)),
                      [0.0 if value is None else value * 1000.0 for value in grid])
    mapping = image.data_mapping
    mapping.clear_colormap()
    for position, colour in COLOURS:
        mapping.add_colormap_entry(position, colour)
    image.data_mapping = mapping
    image.min_value = 0.0
    image.max_value = scale_mv
    for index, value in enumerate(grid):
        if value is None:
            image.set_mask(index % count, index // count, False)
    view.insert_image(image)

    # colour bar beside the die
    bar_x = args.die + 80.0
    bar_steps = 100
    bar_pixel = args.die / bar_steps
    bar = lay.Image(5, bar_steps, db.DCplxTrans(bar_pixel, 0, False, db.DVector(bar_x, 0)),
                    [scale_mv * (index // 5) / (bar_steps - 1) for index in range(5 * bar_steps)])
    bar.data_mapping = mapping
    bar.min_value = 0.0
    bar.max_value = scale_mv
    view.insert_image(bar)

    outline = layout.layer(1, 0)
    marks = layout.layer(2, 0)
    labels = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(0, 0, args.die, args.die))
    top.shapes(outline).insert(db.DBox(bar_x, 0, bar_x + 5 * bar_pixel, args.die))

    for fraction in (0.0, 0.5, 1.0):
        label(top.shapes(labels), f"{fraction * scale_mv:.1f} mV", bar_x + 140.0, fraction * args.die)

    # supply feeds and the worst pin
    for x, y, _, _, terminal in pins:
        if terminal == "pad":
            top.shapes(marks).insert(db.DBox(x - 25.0, y - 25.0, x + 25.0, y + 25.0))
    x, y = worst[0], worst[1]
    top.shapes(marks).insert(db.DPolygon([db.DPoint(x - 40.0, y - 40.0), db.DPoint(x + 40.0, y + 40.0),
                                          db.DPoint(x + 40.0, y - 40.0), db.DPoint(x - 40.0, y + 40.0)]))
    top.shapes(marks).insert(db.DBox(x - 8.0, y - 60.0, x + 8.0, y + 60.0))
    top.shapes(marks).insert(db.DBox(x - 60.0, y - 8.0, x + 60.0, y + 8.0))

    label(top.shapes(labels), f"{rail}, {args.workload} workload", 0.0, args.die + 200.0)
    label(top.shapes(labels), f"worst {worst[2] * 1000.0:.2f} mV ({worst_pct:.3f}%) at ({x:.0f}, {y:.0f}) um, "
          f"{scaled_pct:.3f}% at {args.load_factor:g} x load", 0.0, args.die + 80.0)
    label(top.shapes(labels), f"drawn by flow/ir_map.py from {rail}.voltage.csv", 0.0, -130.0)

    view.add_missing_layers()
    # outlines hollow, marks solid, all in black
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 0 if properties.source_layer == 2 else 1
        properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_box(db.DBox(-60.0, -160.0, args.die + 600.0, args.die + 300.0))

    picture = f"{args.out}_{rail.lower()}.png"
    view.save_image(picture, WIDTH, HEIGHT)
    print(f"IR map {args.workload} {rail}: worst {worst[2] * 1000.0:.2f} mV ({worst_pct:.3f}% of {args.supply:g} V) "
          f"at ({x:.1f}, {y:.1f}) um on {worst[3]}/{worst[4]}, mean {mean * 1000.0:.2f} mV over {len(pins)} pins; "
          f"{scaled_pct:.3f}% at {args.load_factor:g} times the load, {verdict} {args.limit_pct:g}%; "
          f"{picture} from {path}")

if over:
    fail(f"a rail is over {args.limit_pct:g}% at {args.load_factor:g} times the load")
