import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)")

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--step", type=float, default=20)
args = parser.parse_args()

text = open(args.report).read()
entries = ENTRY.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit(f"congestion_map: {text.count('violation type:') - len(entries)} entries not read in {args.report}")

squares = collections.Counter()
kinds = collections.Counter()
blocked = 0
nets = collections.Counter()
for kind, sources, capacity, usage, overflow, x, y in entries:
    x, y, overflow = float(x), float(y), int(overflow)
    kinds[kind] += overflow
    if int(capacity) == 0:
        blocked += overflow
    squares[(int(x // args.step), int(y // args.step))] += overflow
    if args.box and args.box[0] <= x < args.box[2] and args.box[1] <= y < args.box[3]:
        for source in sources.split():
            name = re.sub(r"\d+", "#", re.sub(r"\\\[\d+\\\]", "[]", source.removeprefix("net:")))
            nets[name] += 1

print(f"{sum(kinds.values())} overflow in {len(entries)} gcells, {blocked} where the capacity is 0; "
      + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(kinds.items())))
if squares:
    columns = range(0, max(x for x, _ in squares) + 1)
    print("y \\ x " + " ".join(f"{int(column * args.step):6d}" for column in columns))
    for row in sorted({y for _, y in squares}, reverse=True):
        print(f"{int(row * args.step):5d} " + " ".join(f"{squares.get((column, row), 0):6d}" for column in columns))
for name, count in nets.most_common(15):
    print(f"{count:6d} {name}")
