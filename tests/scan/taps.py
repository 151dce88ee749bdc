import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

cell = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")
names = []
with open(args.netlist) as netlist:
    for line in netlist:
        match = cell.match(line)
        if match:
            names.append(match.group(2).lstrip("\\"))

if not names:
    sys.exit(f"taps: no scan flop in {args.netlist}")
if len(set(names)) != len(names):
    sys.exit(f"taps: {len(names) - len(set(names))} scan flop names repeat in {args.netlist}")

with open(args.out, "w") as out:
    out.write(f"// scan flop taps of {args.netlist}, written by tests/scan/taps.py\n")
    out.write(f"localparam int TAPS = {len(names)};\n")
    out.write("wire [TAPS-1:0] tap;\n")
    out.write("string tap_name [TAPS];\n")
    for index, name in enumerate(names):
        out.write(f"assign tap[{index}] = bench.dut.\\{name} .Q;\n")
    out.write("initial begin\n")
    for index, name in enumerate(names):
        out.write(f'  tap_name[{index}] = "{name}";\n')
    out.write("end\n")
print(f"taps: {len(names)} scan flops of {args.netlist}")
