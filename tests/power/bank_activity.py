#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
REGISTER = re.compile(r"^(u_core\.\S+)\$_(S?DFFE?)_(\w+)_$")
INDEX = re.compile(r"\[(\d+)\]")
SLICE_BITS = 8


def fail(message):
    print(f"FAIL bank activity: {message}")
    sys.exit(1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_registers(path):
    registers = []
    gated_clocks = set()
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.rstrip().endswith("endmodule"):
        fail(f"{path} does not end with endmodule")
    statements = text.split(";")
    for statement in statements:
        found = INSTANCE.match(statement)
        if not found:
            continue
        cell, name, body = found.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body) if net}
        if cell.startswith("sg13g2_slgcp"):
            gated_clocks.add(pins.get("GCLK"))
            continue
        register = REGISTER.match(name.lstrip("\\"))
        if register:
            registers.append({"name": register.group(1), "instance": name.lstrip("\\"), "kind": register.group(2),
                              "pins": pins})
    if not registers:
        fail(f"no registers of u_core in {path}")
    return registers, gated_clocks


# A register's word is its RTL variable with generate indices kept and the bit index split off.
# The bank folds every index, so all bytes of a generated buffer make one bank.
def describe(register, gated_clocks):
    name = register["name"]
    tail = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    word, bit = tail.group(1), int(tail.group(2)) if tail.group(2) else None
    bank = INDEX.sub("[*]", word)
    parts = bank.split(".")
    unit = parts[1] if len(parts) > 2 else "core"
    if register["pins"].get("CLK") in gated_clocks:
        kind = "gated"
    elif "E" in register["kind"]:
        kind = "enable"
    else:
        kind = "none"
    return word, bit, bank, unit, kind


# a dumped vector leaves out leading digits, which repeat an x or z and are 0 otherwise
def extend(value, width):
    if len(value) >= width:
        return value[len(value) - width:]
    return value.rjust(width, value[0] if value[0] in "xz" else "0")


def read_header(dump, scope):
    prefix = scope + "."
    path = []
    variables = {}
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            full = ".".join(path + [words[4]])
            if full.startswith(prefix):
                span = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                msb, lsb = (int(span.group(1)), int(span.group(2))) if span else (0, 0)
                variables["u_core." + full[len(prefix):]] = (words[3], int(words[2]), msb, lsb)
        elif words[0] == "$enddefinitions":
            return variables
    fail("the dump ends inside its header")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--instances")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    registers, gated_clocks = read_registers(args.netlist)

    # the registers' own power in a sign-off table of instances, where one is given
    power = {}
    if args.instances:
        names = {register["instance"] for register in registers}
        try:
            table = open(args.instances)
        except OSError as error:
            fail(f"cannot read {args.instances}: {error}")
        with table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:1] != ["instance"] or "total_w" not in header:
                fail(f"{args.instances} has no columns instance and total_w")
            column = header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in names:
                    power[fields[0]] = float(fields[column]) * 1e3
        absent = names - set(power)
        if absent:
            fail(f"{len(absent)} registers are not in {args.instances}, first {sorted(absent)[0]}")

    banks = {}
    words = defaultdict(list)
    for register in registers:
        word, bit, bank, unit, kind = describe(register, gated_clocks)
        entry = banks.setdefault(bank, {"unit": unit, "bits": [], "kinds": defaultdict(int), "power": 0.0})
        entry["bits"].append((word, bit))
        entry["power"] += power.get(register["instance"], 0.0)
        entry["kinds"][kind] += 1
        words[word].append((bank, bit, kind == "none"))

    # slices of eight bits in the bank's order: generate indices, then bit index
    slice_of = {}
    slice_count = 0
    for bank, entry in banks.items():
        ordered = sorted(entry["bits"], key=lambda item: (natural_key(item[0]), item[1] or 0))
        entry["slices"] = []
        for start in range(0, len(ordered), SLICE_BITS):
            members = ordered[start:start + SLICE_BITS]
            for member in members:
                slice_of[member] = slice_count
            entry["slices"].append((slice_count, len(members)))
            slice_count += 1

    try:
        dump = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error}")
    with dump:
        variables = read_header(dump, args.scope)

        clock_name = "u_core." + args.clock
        if clock_name not in variables:
            fail(f"no clock {args.clock} under {args.scope}")
        clock_id = variables[clock_name][0]

        # each dump identifier maps to the register bits it carries, by position in its value
        watched = defaultdict(list)
        widths = {}
        missing = []
        for word, bits in words.items():
            if word not in variables:
                missing.append(word)
                continue
            code, width, msb, lsb = variables[word]
            widths[code] = width
            for bank, bit, free in bits:
                number = 0 if bit is None else bit
                position = msb - number if msb >= lsb else number - msb
                if position < 0 or position >= width:
                    missing.append(f"{word}[{number}]")
                    continue
                watched[code].append((position, bank, slice_of[(word, bit)], free))
        if missing:
            fail(f"{len(missing)} register words are not in the dump, first {', '.join(sorted(missing)[:5])}")

        bank_last = {bank: -1 for bank in banks}
        bank_changes = defaultdict(int)
        free_last = {bank: -1 for bank in banks}
        free_changes = defaultdict(int)
        slice_last = [-1] * slice_count
        slice_changes = [0] * slice_count
        values = {}
        clock_value = None
        cycles = 0
        pending = []

        def settle():
            nonlocal clock_value, cycles
            for code, value in pending:
                if code != clock_id:
                    continue
                if value == "1" and clock_value == "0":
                    cycles += 1
                clock_value = value
            # An unknown bit keeps its last known value, and a change is counted only between two
            # known values, so that the count stays a lower bound.
            for code, value in pending:
                if code not in watched:
                    continue
                value = extend(value, widths[code])
                old = values.get(code)
                if old is None:
                    values[code] = value
                    continue
                if "x" in value or "z" in value:
                    value = "".join(new if new in "01" else last for new, last in zip(value, old))
                values[code] = value
                for position, bank, slice_index, free in watched[code]:
                    if old[position] == value[position]:
                        continue
                    if old[position] not in "01":
                        continue
                    if bank_last[bank] != cycles:
                        bank_last[bank] = cycles
                        bank_changes[bank] += 1
                    if slice_last[slice_index] != cycles:
                        slice_last[slice_index] = cycles
                        slice_changes[slice_index] += 1
                    if free and free_last[bank] != cycles:
                        free_last[bank] = cycles
                        free_changes[bank] += 1
            pending.clear()

        for line in dump:
            if not line or line[0] in "$\n ":
                continue
            head = line[0]
            if head == "#":
                settle()
            elif head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in watched or code == clock_id:
                    pending.append((code, head.lower()))
            elif head in "bB":
                value, code = line[1:].split()
                if code in watched:
                    pending.append((code, value.lower()))
        settle()

    # a dump cut short would pass for a quieter run
    if abs(cycles - args.cycles) > 1:
        fail(f"the dump holds {cycles} rising edges of {args.clock}, and the run {args.cycles} cycles")

    rows = []
    for bank, entry in banks.items():
        bits = len(entry["bits"])
        change = bank_changes[bank] / cycles
        weighted = sum(slice_changes[index] * size for index, size in entry["slices"]) / (cycles * bits)
        kinds = entry["kinds"]
        if len(kinds) == 1:
            kind = next(iter(kinds))
        else:
            kind = ", ".join(f"{name} {count}" for name, count in sorted(kinds.items()))
        # the hold share counts only the bits without an enable, where a bank mixes them
        hold = f"{100.0 * (1.0 - free_changes[bank] / cycles):.3f}" if "none" in kinds else ""
        rows.append((entry["unit"], bank, bits, kind, change, weighted, hold, entry["power"]))
    rows.sort(key=lambda row: (row[0], natural_key(row[1])))

    print(f"{cycles} core cycles, {len(registers)} registers in {len(banks)} banks")
    header = ["unit", "bank", "bits", "kind", "any_bit_percent", "slice_percent", "hold_percent"]
    if args.instances:
        header.append("registers_mw")
    lines = ["\t".join(header)]
    for unit, bank, bits, kind, change, weighted, hold, bank_power in rows:
        line = f"{unit}\t{bank}\t{bits}\t{kind}\t{100.0 * change:.3f}\t{100.0 * weighted:.3f}\t{hold}"
        lines.append(line + (f"\t{bank_power:.4f}" if args.instances else ""))
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
