import re
import sys
from collections import Counter

import odb

# ARGUMENTS
database, out_file = sys.argv[1], sys.argv[2]
depth = int(sys.argv[3])
partition_masters = set(sys.argv[4:])

# Nets with more pins are control fans (scan enable, reset, selects) that
# span units, so no label is carried over them.
max_pins = 64
rounds = 8

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


def unit_of(name):
    scopes = re.split(r"(?<!\\)\.", name)[:-1]
    return ".".join(re.sub(r"\\?\[.*", "", scope) for scope in scopes[:depth])


def hidden(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or \
        re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal()
               for iterm in net.getITerms())


# INSTANCES
cells = []
macros = []
partitions = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in partition_masters:
        partitions.append(inst)
    elif master.isBlock():
        macros.append(inst)
    elif not hidden(master):
        cells.append(inst)

index_of = {inst.getName(): number for number, inst in enumerate(cells)}
labels = [None] * len(cells)

# REGISTERS AND CLOCK TREE
# A register keeps its name through the flat synthesis. A cell that drives
# clock nets only (a buffer or a clock gate) belongs to the tree.
clock_nets = {net.getName() for net in block.getNets() if clock_net(net)}
for number, inst in enumerate(cells):
    name = inst.getName()
    unit = unit_of(name)
    clocked = any(iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal()
                  for iterm in inst.getITerms())
    outputs = [iterm.getNet() for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    if outputs and all(net.getName() in clock_nets for net in outputs):
        labels[number] = "clock"
    elif unit:
        labels[number] = unit
    elif clocked:
        labels[number] = "top"
seeds = sum(label is not None for label in labels)

# NETLIST
members = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getName() in clock_nets:
        continue
    pins = {index_of[iterm.getInst().getName()] for iterm in net.getITerms()
            if iterm.getInst().getName() in index_of}
    if 2 <= len(pins) <= max_pins:
        members.append(list(pins))
nets_of = [[] for _ in cells]
for number, pins in enumerate(members):
    for pin in pins:
        nets_of[pin].append(number)

# PROPAGATION
# Each round gives every unlabelled cell the most common unit among the
# labelled cells on its nets, so a cell takes the unit of the nearest
# registers. The clock tree label is not passed on.
history = []
for _ in range(rounds):
    updates = {}
    for number, label in enumerate(labels):
        if label is not None:
            continue
        votes = Counter()
        for net in nets_of[number]:
            for other in members[net]:
                unit = labels[other]
                if unit is not None and unit != "clock":
                    votes[unit] += 1
        if votes:
            updates[number] = votes.most_common(1)[0][0]
    if not updates:
        break
    for number, unit in updates.items():
        labels[number] = unit
    history.append(len(updates))

# OUTPUT
def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


die = block.getDieArea()
counts = Counter(label or "unassigned" for label in labels)
with open(out_file, "w") as out:
    out.write(f"design {block.getName()}\n")
    out.write(f"dbu {block.getDbUnitsPerMicron()}\n")
    out.write(f"die {box_text(die)}\n")
    out.write(f"rule {len(cells)} {seeds} {max_pins} {' '.join(str(count) for count in history)}\n")
    for unit, count in sorted(counts.items()):
        out.write(f"unit {unit} {count}\n")
    for inst in partitions:
        out.write(f"partition {inst.getMaster().getName()} {inst.getName()} {inst.getOrient()} {box_text(inst.getBBox())}\n")
    for inst in macros:
        out.write(f"macro {unit_of(inst.getName()) or 'top'} {box_text(inst.getBBox())}\n")
    for inst, label in zip(cells, labels):
        out.write(f"cell {label or 'unassigned'} {box_text(inst.getBBox())}\n")

print(f"layout_cells: {len(cells)} cells, {seeds} registers and clock cells named, "
      f"assigned per round {history}, {counts['unassigned']} unassigned")
for unit, count in counts.most_common():
    print(f"layout_cells: {unit:24s} {count}")
