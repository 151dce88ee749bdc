#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = [("internal", "switching", "leakage"), ("clock", "sequential", "combinational", "macro", "pad")]
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}
HOLD_DEPTH = 3


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_pad(cell):
    return cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Filler") or cell.startswith("sg13g2_Corner") \
        or cell.startswith("bondpad")


def read_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    recorded = report.get("figures")
    if not isinstance(recorded, dict):
        fail(f"{path} has no figures")
    figures = {}
    for name in ["power"] + [name for group in GROUPS for name in group]:
        key = f"{name}_power_mw" if name != "power" else "power_mw"
        value = recorded.get(key)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {key}")
        figures[name] = float(value)
    for group in GROUPS:
        total = sum(figures[name] for name in group)
        if abs(total - figures["power"]) > 0.01 * figures["power"]:
            fail(f"{' + '.join(group)} in {path} make {total:.3f} mW, not the total {figures['power']:.3f} mW")
    for key in ("workload_ns", "workload_energy_nj"):
        if not isinstance(recorded.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
        figures[key] = float(recorded[key])
    return report, figures


# every row must be whole, since a table cut short would still add up to a smaller chip
def read_instances(path):
    instances = {}
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has columns {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number")
            # internal power may be slightly negative where a pin's table says so
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} has an undefined power")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12) + 1e-15:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if fields[0] in instances:
                fail(f"{path} lists {fields[0]} twice")
            instances[fields[0]] = (fields[1], values[3] * 1e3)
    if not instances:
        fail(f"{path} has no rows")
    return instances


def read_netlist(path):
    cells = {}
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.rstrip().endswith("endmodule"):
        fail(f"{path} does not end with endmodule")
    for statement in text.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"no instances in {path}")
    return cells


def connectivity(cells):
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    return driver, loads


# Every cell reached from a clock pad through the inputs of cells that are not registers,
# SRAMs or pads. Clock gates are reached at their CLK pin and the group multiplexers at
# their data pins, so enables and selects do not pull logic in.
def clock_network(cells, loads):
    sources = [pins.get("p2c") for name, (cell, pins) in cells.items()
               if cell == "sg13g2_IOPadIn" and name in ("u_pad_clk", "u_pad_scan_clk", "u_pad_spi_sclk")]
    if len(sources) != 3 or None in sources:
        fail("the netlist lacks one of the clock pads u_pad_clk, u_pad_scan_clk, u_pad_spi_sclk")
    network = set()
    pending = list(sources)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if is_register(cell) or is_pad(cell) or cell.startswith("RM_") or name in network:
                continue
            if "gcp" in cell and pin != "CLK":
                continue
            if cell.startswith("sg13g2_mux2") and pin == "S":
                continue
            network.add(name)
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUTS and out_net not in seen:
                    seen.add(out_net)
                    pending.append(out_net)
    return network


# The hold multiplexer of a register is every cell on a path of at most HOLD_DEPTH logic
# cells from the register's own Q (or a buffered or inverted copy) to its D pin, where each
# cell on the path drives nothing but the next one, and an inverter of Q whose loads all lie
# on such paths. Buffers on either end are walked through, not counted.
def hold_multiplexers(cells, driver, loads, registers):
    found = {}
    for name in registers:
        cell, pins = cells[name]
        q_net, d_net = pins.get("Q"), pins.get("D")
        if not q_net or not d_net:
            continue
        own = {q_net}
        inverters = []
        pending = [q_net]
        while pending:
            net = pending.pop()
            for load, _ in loads.get(net, []):
                load_cell, load_pins = cells[load]
                if is_buffer(load_cell) or load_cell.startswith("sg13g2_inv"):
                    out = load_pins.get("X") or load_pins.get("Y")
                    if out and out not in own:
                        own.add(out)
                        pending.append(out)
                        if load_cell.startswith("sg13g2_inv"):
                            inverters.append((load, out))
        net = d_net
        while net in driver and is_buffer(cells[driver[net]][0]) and len(loads.get(net, [])) == 1:
            net = cells[driver[net]][1].get("A")
        members = set()

        def search(net, path):
            source = driver.get(net)
            if source is None or len(path) >= HOLD_DEPTH or len(loads.get(net, [])) != 1:
                return
            source_cell, source_pins = cells[source]
            if is_register(source_cell) or is_buffer(source_cell) or source_cell.startswith("RM_") or is_pad(source_cell):
                return
            inputs = [input_net for pin, input_net in source_pins.items() if pin not in OUTPUTS]
            if any(input_net in own for input_net in inputs):
                members.update(path + [source])
            for input_net in inputs:
                search(input_net, path + [source])

        search(net, [])
        for inverter, out in inverters:
            if members and all(load in members for load, _ in loads.get(out, [])):
                members.add(inverter)
        if members:
            found[name] = members
    return found


def table(title, rows, total):
    print(title)
    width = max(len(row[0]) for row in rows)
    for label, cells, power in rows:
        count = f"{cells:>8}" if cells is not None else " " * 8
        print(f"  {label:<{width}}  {count}  {power:9.3f} mW  {100.0 * power / total:6.2f}%")
    print(f"  {'total':<{width}}  {' ' * 8}  {sum(row[2] for row in rows):9.3f} mW")
    print()


# registers behind a gate may hang from buffers that the clock tree put after it
def gated_leaves(cells, loads, gates):
    nets = set()
    pending = [cells[gate][1].get("GCLK") for gate in gates]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for load, _ in loads.get(net, []):
            cell, pins = cells[load]
            if is_buffer(cell) or cell.startswith("sg13g2_inv"):
                for pin, out in pins.items():
                    if pin in OUTPUTS:
                        pending.append(out)
    return nets


# The clock network by part. Cells behind a bank's gate and cells on branches that reach only
# SRAM clock pins are found by walking the tree down from the group selectors.
def clock_parts(cells, loads, clock):
    parts = defaultdict(set)
    selectors = [f"u_core.u_clock_groups.u_mux{group}.u_mux" for group in range(4)]
    sinks = {}

    def reach(name):
        if name in sinks:
            return sinks[name]
        found = set()
        for pin, net in cells[name][1].items():
            if pin not in OUTPUTS:
                continue
            for load, _ in loads.get(net, []):
                load_cell = cells[load][0]
                if load_cell.startswith("RM_"):
                    found.add("sram")
                elif is_register(load_cell):
                    found.add("register")
                elif load in clock and load not in selectors:
                    found |= reach(load)
        sinks[name] = found
        return found

    tree = set()
    pending = [name for name in selectors if name in cells]
    behind = set()
    while pending:
        name = pending.pop()
        for pin, net in cells[name][1].items():
            if pin not in OUTPUTS:
                continue
            for load, _ in loads.get(net, []):
                if load in clock and load not in tree:
                    tree.add(load)
                    pending.append(load)
                    if "gcp" in cells[load][0] or name in behind:
                        behind.add(load)
    for name in clock | {name for name, (cell, _) in cells.items() if "gcp" in cell}:
        cell = cells[name][0]
        if name.startswith("clk_trunk_buffer_"):
            part = "trunk"
        elif name.startswith("clock_leaf_pad"):
            part = "leaf buffers of the functional ECO pass"
        elif "gcp" in cell and name in tree:
            part = "gates"
        elif name in behind:
            part = "buffers behind gates"
        elif name in tree and reach(name) == {"sram"}:
            part = "SRAM branches"
        elif name in tree:
            part = "group trees"
        else:
            part = "selectors, stagger steps, scan and SPI clocks"
        parts[part].add(name)
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    report, figures = read_report(args.report)
    instances = read_instances(args.instances)
    cells = read_netlist(args.netlist)

    # the table must hold every instance of the netlist and come to the report's total
    absent = [name for name in cells if name not in instances]
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in the table, first {sorted(absent)[0]}")
    total = sum(power for _, power in instances.values())
    if abs(total - figures["power"]) > 0.005 * figures["power"]:
        fail(f"the table's instances add up to {total:.3f} mW, and the report gives {figures['power']:.3f} mW")

    driver, loads = connectivity(cells)
    clock = clock_network(cells, loads)
    registers = [name for name, (cell, _) in cells.items() if is_register(cell)]
    enabled = [name for name in registers if "$_DFFE_" in name or "$_SDFFE_" in name]
    others = sorted(set(registers) - set(enabled))
    hold = hold_multiplexers(cells, driver, loads, enabled)
    feedback = hold_multiplexers(cells, driver, loads, others)
    hold_cells = set().union(*hold.values()) if hold else set()
    feedback_cells = (set().union(*feedback.values()) if feedback else set()) - hold_cells
    gates = [name for name, (cell, _) in cells.items() if cell.startswith("sg13g2_slgcp")]
    gated_nets = gated_leaves(cells, loads, gates)
    by_clocking = defaultdict(lambda: [0, 0.0])
    for name in registers:
        if name.startswith("spare_"):
            clocking = "spare, clock tied"
        elif cells[name][1].get("CLK") in gated_nets:
            clocking = "behind a clock gate"
        elif name in hold:
            clocking = "inferred enable"
        elif "$_DFFE_" in name or "$_SDFFE_" in name:
            clocking = "inferred enable, no hold multiplexer found"
        else:
            clocking = "no enable"
        by_clocking[clocking][0] += 1
        by_clocking[clocking][1] += instances[name][1]

    by_unit = defaultdict(lambda: [0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0])
    for name, (cell, power) in instances.items():
        if name.startswith("u_core.u_clock_groups.") or name.startswith("u_core.u_spi_clock_mux."):
            unit = "clock groups and multiplexers"
        elif is_pad(cell) or name.startswith("u_pad_"):
            unit = "pads"
        else:
            found = re.match(r"u_core\.(u_\w+)\.", name)
            unit = found.group(1) if found else "core level"
        by_unit[unit][0] += 1
        by_unit[unit][1] += power

        if name in clock or "gcp" in cell:
            kind = "clock tree"
        elif is_register(cell):
            kind = "registers"
        elif name in hold_cells:
            kind = "hold multiplexers of enabled registers"
        elif name in feedback_cells:
            kind = "Q-to-D feedback of other registers"
        elif cell.startswith("RM_"):
            kind = "SRAMs"
        elif is_pad(cell):
            kind = "pads"
        else:
            kind = "other logic"
        by_kind[kind][0] += 1
        by_kind[kind][1] += power

    parts = clock_parts(cells, loads, clock)
    clock_total = sum(instances[name][1] for names in parts.values() for name in names)
    if abs(clock_total - figures["clock"]) > 0.0005 * figures["clock"]:
        fail(f"the clock network's parts add up to {clock_total:.4f} mW, and the report's clock group is "
             f"{figures['clock']:.4f} mW")

    # groups of the report
    print(f"sign-off {report.get('name', '')}: {report.get('verdict', 'no verdict')}, "
          f"workload {figures['workload_ns']:.1f} ns, {figures['workload_energy_nj']:.1f} nJ")
    print()
    for group in GROUPS:
        table("power by group", [(name, None, figures[name]) for name in group], figures["power"])

    rows = sorted(((unit, count, power) for unit, (count, power) in by_unit.items()), key=lambda row: -row[2])
    table("power by unit", rows, total)

    order = ["clock tree", "registers", "hold multiplexers of enabled registers", "Q-to-D feedback of other registers",
             "SRAMs", "pads", "other logic"]
    table("power by kind", [(kind, by_kind[kind][0], by_kind[kind][1]) for kind in order], total)

    order = ["trunk", "group trees", "gates", "buffers behind gates", "leaf buffers of the functional ECO pass",
             "SRAM branches", "selectors, stagger steps, scan and SPI clocks"]
    table("clock network by part", [(part, len(parts[part]), sum(instances[name][1] for name in parts[part]))
                                    for part in order], clock_total)

    order = ["behind a clock gate", "inferred enable", "inferred enable, no hold multiplexer found", "no enable",
             "spare, clock tied"]
    table("registers by clocking", [(clocking, by_clocking[clocking][0], by_clocking[clocking][1]) for clocking in order],
          total)

    print(f"{len(gates)} clock gates; {len(enabled)} registers with an inferred enable")
    print(f"hold multiplexers found for {len(hold)} of {len(enabled)} enabled registers, {len(hold_cells)} cells; "
          f"Q-to-D feedback for {len(feedback)} of {len(others)} other registers, {len(feedback_cells)} cells")
    print(f"clock tree {len(clock)} cells, of which {sum(1 for name in clock if 'gcp' in cells[name][0])} clock gates")
    print(f"against the report's groups: clock tree {by_kind['clock tree'][1]:.3f} and clock {figures['clock']:.3f} mW, "
          f"registers {by_kind['registers'][1]:.3f} and sequential {figures['sequential']:.3f} mW")



if __name__ == "__main__":
    main()
