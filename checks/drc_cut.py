"""The kit's DRC decks on windows cut from the chip's GDS around the kit's pads and SRAMs.

Sign-off takes the kit's pads, bond pads and SRAMs as black boxes, so a shape of the design that
merges with a shape drawn inside one of them (a via cut over the cell's own cuts, for one) is not
seen there. This check cuts a window around each group of such cells, with all that lies in it at
every level of the hierarchy, and runs the kit's main deck and its extra rules (sg13g2_maximal) on
each window, flat, without the density rules, which a window cannot judge.

A window with markers is run again with only the kit's cells in it. A marker that the kit's
cells raise alone, at the same place and under the same rule, is listed as the kit's and not
counted; every other marker in a window fails the check. The windows are the kit's cells grown by
REACH, in tiles of TILE; each is cut MARGIN wider than it is, and a marker counts in the window
that holds its centre, so that no marker of the band along a cut edge, where the cut itself makes
shapes narrow, is counted, and none inside is lost. A window that cannot be run, or a report that
cannot be read, fails the check.

usage: drc_cut.py --gds CHIP.gds --out DIR [--jobs N] [--window x0,y0,x1,y1 ...]
"""
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# the kit's cells that sign-off takes as black boxes
KIT_CELLS = re.compile(r"sg13g2_IOPad\w*|sg13g2_Corner|sg13g2_Filler[0-9]+|bondpad_\w+|RM_IHPSG13_\w+")
# how far a window reaches beyond its cells, and the band along its cut edge whose markers are left out
REACH = 20.0
MARGIN = 10.0
TILE = 610.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--deck-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/drc"))
parser.add_argument("--window", action="append", default=[],
                    help="a window of its own, x0,y0,x1,y1 in um, in place of those of the kit's cells")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
runner = Path(args.deck_dir) / "run_drc.py"
if not runner.is_file():
    print(f"FAIL drc-cut: the kit's DRC runner {runner} is missing")
    sys.exit(1)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
kit_instances = [inst for inst in top.each_inst() if KIT_CELLS.fullmatch(inst.cell.name)]
if not kit_instances:
    print(f"FAIL drc-cut: no cell of the kit's pads or SRAMs in {args.gds}")
    sys.exit(1)

# windows: the kit's cells, each grown by REACH, merged where they touch
if args.window:
    windows = [db.Box(*[int(round(float(v) / dbu)) for v in w.split(",")]) for w in args.window]
else:
    grown = db.Region()
    for inst in kit_instances:
        grown.insert(inst.bbox().enlarged(int(REACH / dbu)))
    grown.merge()
    # in tiles of a quarter of the die's side, so that the ring of pads is not one window
    windows = []
    side = int(TILE / dbu)
    for y in range(die.bottom, die.top, side):
        for x in range(die.left, die.right, side):
            piece = grown & db.Region(db.Box(x, y, x + side, y + side))
            windows.extend(polygon.bbox() for polygon in piece.merged().each())
    windows.sort(key=lambda b: (b.bottom, b.left))
print(f"drc-cut: {args.gds}, {len(kit_instances)} kit cells, {len(windows)} windows")


def cut(name, box, kit_only):
    """a GDS of the window alone; with kit_only, of the kit's cells in it alone"""
    source = layout
    source_top = top
    if kit_only:
        source = db.Layout()
        source.dbu = dbu
        source_top = source.create_cell(top.name)
        for inst in kit_instances:
            if inst.bbox().overlaps(box):
                target = source.cell(inst.cell.name)
                if target is None:
                    target = source.create_cell(inst.cell.name)
                    target.copy_tree(inst.cell)
                array = inst.cell_inst.dup()
                array.cell_index = target.cell_index()
                source_top.insert(array)
    clipped = source.clip(source_top.cell_index(), box)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(clipped)
    path = out / f"{name}.gds"
    source.write(str(path), options)
    return path, source.cell(clipped).name


def run(path, cell_name, run_dir):
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, str(runner), f"--path={path}", f"--topcell={cell_name}",
               f"--run_dir={run_dir}", "--run_mode=flat", "--no_density", "--mp=1", "--density_thr=1"]
    with open(run_dir / "run.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    reports = sorted(run_dir.glob("*.lyrdb"))
    return status, reports


def markers(reports):
    """(rule, box) of every marker, in um, and the number of markers without a shape"""
    found = []
    unread = 0
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        names = {category.rdb_id(): category.name() for category in database.each_category()}
        for item in database.each_item():
            rule = names.get(item.category_id(), "?")
            box = db.DBox()
            for value in item.each_value():
                if value.is_polygon():
                    box += value.polygon().bbox()
                elif value.is_edge_pair():
                    box += value.edge_pair().bbox()
                elif value.is_box():
                    box += value.box()
                elif value.is_edge():
                    box += value.edge().bbox()
                elif value.is_path():
                    box += value.path().bbox()
                elif value.is_text():
                    box += value.text().bbox()
            if box.empty():
                unread += 1
            else:
                found.append((rule, box))
    return found, unread


def key(rule, box):
    return (rule, round(box.left, 2), round(box.bottom, 2), round(box.right, 2), round(box.top, 2))


def window_job(index, box, cuts):
    name = f"window_{index:02d}"
    inner = box.to_dtype(dbu)
    result = {"name": name, "box": inner, "errors": [], "drawn": [], "own": [], "kit": []}
    sets = {}
    for kind in ("drawn", "kit"):
        # the kit's cells alone need a run only where the drawn window has markers
        if kind == "kit" and not sets.get("drawn"):
            break
        path, cell_name = cuts[kind]
        status, reports = run(path, cell_name, out / name / kind)
        # the kit's runner exits 1 when it finds markers, so a run is judged by its logs: each deck
        # must have ended, and their reports must be there, merged into one or not
        ended = []
        for deck, line in (("main", "KLayout DRC run for tables 'main' completed"),
                           ("sg13g2_maximal", "KLayout DRC run for maximum ruleSet completed")):
            logs = list((out / name / kind).glob(f"*_{deck}.log"))
            if logs and any(line in log.read_text(errors="replace") for log in logs):
                ended.append(deck)
        if len(ended) != 2 or not reports:
            result["errors"].append(f"{kind}: the main or the extra rules did not end with a report "
                                    f"(exit {status}, ended: {ended}, see {out / name / kind / 'run.log'})")
            return result
        found, unread = markers(reports)
        if unread:
            result["errors"].append(f"{kind}: {unread} marker values of an unknown kind")
        sets[kind] = [(rule, b) for rule, b in found if inner.contains(b.center())]
    result["drawn"] = sets.get("drawn", [])
    kit_keys = {key(rule, b) for rule, b in sets.get("kit", [])}
    result["own"] = [(rule, b) for rule, b in result["drawn"] if key(rule, b) not in kit_keys]
    result["kit"] = [(rule, b) for rule, b in result["drawn"] if key(rule, b) in kit_keys]
    return result


# the layout is shared, so windows are cut in turn, then run side by side, one thread each
cuts = []
for i, box in enumerate(windows):
    clip = box.enlarged(int(MARGIN / dbu)) & die
    cuts.append({kind: cut(f"window_{i:02d}_{kind}", clip, kind == "kit") for kind in ("drawn", "kit")})
results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    futures = [pool.submit(window_job, i, box, cuts[i]) for i, box in enumerate(windows)]
    for future in futures:
        results.append(future.result())

failed = False
rules_own = collections.Counter()
rules_kit = collections.Counter()
for result in results:
    b = result["box"]
    own = collections.Counter(rule for rule, _ in result["own"])
    kit = collections.Counter(rule for rule, _ in result["kit"])
    rules_own.update(own)
    rules_kit.update(kit)
    line = f"  {result['name']} ({b.left:.1f}, {b.bottom:.1f}) to ({b.right:.1f}, {b.top:.1f}) um: " \
           f"{sum(own.values())} markers of the design, {sum(kit.values())} of the kit's cells alone"
    print(line)
    for rule, count in sorted(own.items()):
        places = [f"({bx.center().x:.3f}, {bx.center().y:.3f})" for r, bx in result["own"] if r == rule][:3]
        print(f"    {rule}: {count}, at {'; '.join(places)}")
    for error in result["errors"]:
        print(f"    ERROR {error}")
        failed = True
print(f"drc-cut: the kit's cells alone: {dict(sorted(rules_kit.items()))}")
if failed:
    print("FAIL drc-cut: a window could not be judged")
    sys.exit(1)
if rules_own:
    print(f"FAIL drc-cut: {sum(rules_own.values())} markers: {dict(sorted(rules_own.items()))}")
    sys.exit(1)
print(f"PASS drc-cut: no marker of the design's shapes in {len(results)} windows")
