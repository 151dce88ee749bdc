#!/usr/bin/env python3
"""Rewrites the name lists of the four [[timing.offset]] tables of a sign-off configuration with
the first and last flops of each chain of a stitching's chain file, group by group."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("configs", nargs="+")
args = parser.parse_args()

ends = {}
chain = None
with open(args.chains) as handle:
    for line in handle:
        header = re.match(r"chain (\d+) group (\d+) ", line)
        if header:
            chain = (int(header.group(2)), int(header.group(1)))
            ends[chain] = []
        elif line.strip():
            if chain is None:
                sys.exit(f"{args.chains}: a flop before the first chain header")
            ends[chain].append(line.strip().replace("\\", ""))
groups = {}
for (group, number), flops in sorted(ends.items()):
    if not flops:
        sys.exit(f"chain {number} holds no flop")
    groups.setdefault(group, []).extend([flops[0], flops[-1]])
if sorted(groups) != [0, 1, 2, 3] or any(len(names) != 8 for names in groups.values()):
    sys.exit("the chain file does not hold four groups of four chains")


def name_list(names):
    pairs = [", ".join(f'"{name}"' for name in names[index:index + 2]) for index in range(0, 8, 2)]
    return "name = [" + ",\n        ".join(pairs) + "]\n"


for path in args.configs:
    text = open(path).read()
    tables = list(re.finditer(r'^\[\[timing\.offset\]\]\nname = \[.*?"\]\n', text, re.M | re.S))
    if len(tables) != 4:
        sys.exit(f"{path} has {len(tables)} [[timing.offset]] tables with a name list, not 4")
    for group, table in reversed(list(enumerate(tables))):
        text = text[:table.start()] + "[[timing.offset]]\n" + name_list(groups[group]) + text[table.end():]
    open(path, "w").write(text)
    print(f"{path}: chain ends of {args.chains}")
