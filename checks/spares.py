#!/usr/bin/env python3
"""Spare cells in a routed DEF: their count per region of the core, their ties and their outputs."""

import argparse
import collections
import math
import sys

PITCH = 200.0
OPEN_SHARE = 0.25
DENSE_RULES = [
    (10, ["u_core.u_health_monitor"]),
    (55, ["u_core.u_replay_engine", "u_core.u_request_tracker", "u_core.u_a_egress", "u_core.u_b_egress"]),
]
CLUSTER = collections.Counter({
    "sg13g2_dfrbpq_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_4": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_2": 2, "sg13g2_tielo": 1, "sg13g2_tiehi": 1,
})
TIE_OUTPUT = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
TIE_HIGH = {"sg13g2_buf_4", "sg13g2_nor2_1"}
SHARE_PERCENT = (1.0, 2.0)
REGIONS = 4
SCAN_PINS = {"SCD", "SCE"}


class Unreadable(Exception):
    pass


def read_lef(paths):
    pins = {}
    classes = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not pins:
        raise Unreadable("no cell views in the LEF files")
    return pins, classes


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "blockages": [], "units": 1000}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                add_component(design, statement)
            elif section == "NETS":
                add_net(design, statement)
            elif section == "BLOCKAGES" and "PLACEMENT" in statement and "RECT" in statement:
                at = statement.index("RECT")
                design["blockages"].append([int(statement[at + i]) for i in (2, 3, 6, 7)])
            statement = []
    if not design["rows"] or not design["components"]:
        raise Unreadable(f"{path} has no rows or no components")
    return design


def add_component(design, words):
    name, master = words[1], words[2]
    location = None
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            location = (int(words[at + 2]), int(words[at + 3]))
    design["components"][name] = (master, location)


def add_net(design, words):
    name = words[1]
    pins = []
    at = 2
    while at < len(words) and words[at] == "(":
        pins.append((words[at + 1], words[at + 2]))
        at += 4
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    design["nets"][name] = (pins, use)


def cluster_of(name):
    return "_".join(name.split("_")[:2])


def check(design, pins, classes):
    failures = []
    scale = design["units"]
    components = design["components"]

    # core from the rows, which the flow cut around the macros
    row_height = None
    row_spans = collections.defaultdict(list)
    for words in design["rows"]:
        x, y = int(words[3]), int(words[4])
        count, step = int(words[7]), int(words[11])
        row_spans[y].append((x, x + count * step))
    ys = sorted(row_spans)
    row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 3780
    core_x0 = min(a for spans in row_spans.values() for a, _ in spans)
    core_x1 = max(b for spans in row_spans.values() for _, b in spans)
    core_y0, core_y1 = ys[0], ys[-1] + row_height

    # the grid of tiles, centred on the core
    pitch = PITCH * scale
    tiles = int((core_x1 - core_x0) // pitch)
    grid_x0 = core_x0 + ((core_x1 - core_x0) - tiles * pitch) / 2
    grid_y0 = core_y0 + ((core_y1 - core_y0) - tiles * pitch) / 2

    # spans under placement blockages; the rows already stop short of the macros and their halos
    blocked = collections.defaultdict(list)
    for box in design["blockages"]:
        for y in ys:
            if y + row_height > box[1] and y < box[3]:
                blocked[y].append((box[0], box[2]))

    def open_share(x0, y0, x1, y1):
        total = 0
        for y in ys:
            if y < y0 or y + row_height > y1:
                continue
            for a, b in row_spans[y]:
                low, high = max(a, x0), min(b, x1)
                if high <= low:
                    continue
                covered = 0
                for c, d in sorted(blocked[y]):
                    c, d = max(c, low), min(d, high)
                    if d > c:
                        covered += d - c
                total += high - low - covered
        return total * row_height / ((x1 - x0) * (y1 - y0))

    # spare clusters and the placed cells around them
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    placed = 0
    for name, (master, location) in components.items():
        kind = classes.get(master, "")
        if not name.startswith("spare_") and location and kind.startswith("CORE") and "SPACER" not in kind:
            placed += 1
    if not spares:
        failures.append("no cell named spare_ in the design")
        return failures, []
    clusters = collections.defaultdict(list)
    for name, (master, location) in spares.items():
        clusters[cluster_of(name)].append((name, master, location))
    for cluster, cells in sorted(clusters.items()):
        content = collections.Counter(master for _, master, _ in cells)
        if content != CLUSTER:
            failures.append(f"{cluster} holds {dict(content)}, not the cluster of the specification")
        if any(location is None for _, _, location in cells):
            failures.append(f"{cluster} has unplaced cells")
    spare_count = sum(1 for master, _ in spares.values() if master not in TIE_OUTPUT)
    share = 100.0 * spare_count / placed if placed else 0.0
    report = [f"{len(clusters)} clusters, {spare_count} spare cells and {len(spares) - spare_count} tie cells, "
              f"{share:.2f}% of {placed} placed cells"]
    if not SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1]:
        failures.append(f"spare cells are {share:.2f}% of the placed cells, outside {SHARE_PERCENT[0]} to {SHARE_PERCENT[1]}%")

    # cluster centres by tile and by region
    centres = {}
    for cluster, cells in clusters.items():
        spots = [location for _, _, location in cells if location]
        if spots:
            centres[cluster] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def tile_of(x, y, size):
        return (math.floor((x - grid_x0) / size), math.floor((y - grid_y0) / size))

    found = collections.Counter(tile_of(x, y, pitch) for x, y in centres.values())
    expected = collections.Counter()
    for column in range(tiles):
        for line in range(tiles):
            x0, y0 = grid_x0 + column * pitch, grid_y0 + line * pitch
            if open_share(x0, y0, x0 + pitch, y0 + pitch) >= OPEN_SHARE:
                expected[(column, line)] += 1
    dense = set()
    for threshold, prefixes in DENSE_RULES:
        counts = collections.Counter()
        for name, (master, location) in components.items():
            if location and any(name.startswith(prefix + ".") for prefix in prefixes):
                counts[tile_of(*location, pitch / 2)] += 1
        dense.update(tile for tile, count in counts.items() if count >= threshold)
    for column, line in dense:
        if not (0 <= column < 2 * tiles and 0 <= line < 2 * tiles):
            continue
        x0, y0 = grid_x0 + column * pitch / 2, grid_y0 + line * pitch / 2
        if open_share(x0, y0, x0 + pitch / 2, y0 + pitch / 2) >= OPEN_SHARE:
            expected[(column // 2, line // 2)] += 1
    for tile in sorted(expected):
        if found[tile] < expected[tile]:
            failures.append(f"tile {tile} at ({(grid_x0 + tile[0] * pitch) / scale:.0f}, "
                            f"{(grid_y0 + tile[1] * pitch) / scale:.0f}) um holds {found[tile]} clusters, not {expected[tile]}")
    side = tiles // REGIONS if tiles >= REGIONS else 1
    for line in reversed(range(REGIONS)):
        cells = []
        for column in range(REGIONS):
            region = [(c, r) for c in range(column * side, (column + 1) * side) for r in range(line * side, (line + 1) * side)]
            cells.append(f"{sum(found[t] for t in region):3d}/{sum(expected[t] for t in region):<3d}")
        report.append("clusters found/expected, region row " + str(line) + ": " + " ".join(cells))
    dense_found = sum(1 for x, y in centres.values() if tile_of(x, y, pitch / 2) in dense)
    report.append(f"{len(dense)} dense tiles of {PITCH / 2:.0f} um, {dense_found} clusters centred in them")

    # ties, outputs, and nets shared with the rest of the design
    for net, (members, use) in design["nets"].items():
        spare_members = [(inst, pin) for inst, pin in members if inst.startswith("spare_")]
        if not spare_members:
            continue
        others = [(inst, pin) for inst, pin in members if not inst.startswith("spare_")]
        for inst, pin in spare_members:
            master = spares.get(inst, (None,))[0]
            if master is None:
                failures.append(f"{inst}/{pin} on net {net} is no component")
                continue
            direction = pins.get(master, {}).get(pin)
            if direction is None:
                failures.append(f"{inst}/{pin} is no pin of {master}")
                continue
            where = f"{inst}/{pin} is on"
            if use == "CLOCK" or any(other_pin == "CLK" for _, other_pin in others):
                failures.append(f"{where} clock net {net}")
            elif any(other_pin in SCAN_PINS for _, other_pin in others) or net.startswith("scan"):
                failures.append(f"{where} scan net {net}")
            elif others:
                failures.append(f"{where} functional net {net} with {len(others)} other pins, {others[0][0]}/{others[0][1]} first")
            if direction == "OUTPUT" and master not in TIE_OUTPUT and len(members) > 1:
                failures.append(f"{inst}/{pin} drives net {net}, which must stay open")
            if direction == "INPUT":
                drivers = [(i, p) for i, p in spare_members if spares.get(i, (None,))[0] in TIE_OUTPUT]
                if len(drivers) != 1 or cluster_of(drivers[0][0]) != cluster_of(inst):
                    failures.append(f"{inst}/{pin} on net {net} is not tied to a tie cell of {cluster_of(inst)}")
                else:
                    level = TIE_OUTPUT[spares[drivers[0][0]][0]]
                    wanted = "high" if master in TIE_HIGH else "low"
                    if level != wanted:
                        failures.append(f"{inst}/{pin} is tied {level}, not {wanted}")
    connected = {(inst, pin) for members, _ in design["nets"].values() for inst, pin in members}
    for name, (master, _) in spares.items():
        for pin, direction in pins.get(master, {}).items():
            if direction == "INPUT" and (name, pin) not in connected:
                failures.append(f"{name}/{pin} is unconnected")
    return failures, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    try:
        pins, classes = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        failures, report = check(design, pins, classes)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"FAIL spares: {error}")
        return 1
    for line in report:
        print("  " + line)
    for line in failures[:40]:
        print("FAIL spares: " + line)
    if len(failures) > 40:
        print(f"FAIL spares: {len(failures) - 40} more")
    if failures:
        return 1
    print(f"PASS spares: {report[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
