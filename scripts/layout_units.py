import collections
import os
import re
import sys

import odb

# Units of the legend, in order, by the leading part of the instance name.
# The execute unit is split so that the multiplier and divider show apart.
GROUPS = (
    ("multiplier", ("u_execute.u_multiplier",)),
    ("divider", ("u_execute.u_divider",)),
    ("check, adder, sequencer", ("u_execute",)),
    ("operand buffer A", ("u_buffer_a",)),
    ("operand buffer B", ("u_buffer_b",)),
    ("result buffer", ("u_result_buffer",)),
    ("issue queues", ("g_thread[0]", "g_thread[1]")),
    ("select, scoreboard, completion", ("u_select", "u_scoreboard", "u_completion")),
    ("register port, MBIST, resets", ("u_cfg_port", "u_regs", "u_mbist", "u_reset_core", "u_reset_cfg")),
)
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
USED_SPARES = "spare cells used by an ECO"
UNASSIGNED = "buffers of wide nets, tie cells"
# Nets wider than this (scan enable, resets, select lines) would pull every
# cell on them into one unit
MAX_NET_PINS = 24


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unit_of(name):
    name = name.replace("\\", "")
    for label, prefixes in GROUPS:
        for prefix in prefixes:
            if name.startswith(prefix + "."):
                return label
    return None


if len(sys.argv) != 3:
    fail("usage: openroad -python layout_units.py DATABASE OUT_TSV")
database_path, out_path = sys.argv[1:]

if not os.path.isfile(database_path):
    fail(f"{database_path}: no such file")
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
if db.getChip() is None:
    fail(f"{database_path}: no design")
block = db.getChip().getBlock()

# USED SPARES
# SPARES_USED names an ECO's list of the spares that it used, one instance at
# the start of a line, as the floorplan check reads it
used = set()
used_path = os.environ.get("SPARES_USED", "")
if used_path:
    if not os.path.isfile(used_path):
        fail(f"SPARES_USED names {used_path}, which cannot be read")
    with open(used_path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                name = line.split()[0]
                if block.findInst(name) is None or not name.startswith("spare_g"):
                    fail(f"{used_path} names {name}, which is no spare of {database_path}")
                used.add(name)
    if not used:
        fail(f"{used_path} lists no spare")

scale = float(block.getDbUnitsPerMicron())


def box(shape):
    return (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)


# CELLS AND MACROS
macros = []
cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        match = re.search(r"u_bank_([a-z][0-9])\.", inst.getName())
        if match is None:
            fail(f"macro {inst.getName()} has no bank in its name")
        macros.append((match.group(1).upper(), box(inst.getBBox())))
    elif master.getType() == "CORE" or master.getType().startswith("CORE_TIE"):
        cells[inst.getName()] = inst
if len(macros) != 10:
    fail(f"{len(macros)} macros found, not 10")

# CLOCK TREE
# A buffer or load cell whose every connected input lies on a clock net.
# Clock gates have enable inputs and stay with their unit.
unit = {}
for name, inst in cells.items():
    inputs = [term.getNet() for term in inst.getITerms()
              if term.getNet() is not None and term.isInputSignal()]
    if name in used:
        unit[name] = USED_SPARES
    elif name.startswith("spare_g"):
        unit[name] = SPARES
    elif inputs and all(net.getSigType() == "CLOCK" for net in inputs):
        unit[name] = CLOCK_TREE
    else:
        found = unit_of(name)
        if found:
            unit[name] = found

# NEIGHBOURS THROUGH SIGNAL NETS
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [term.getInst().getName() for term in net.getITerms()]
    members = [name for name in members if name in cells]
    if len(members) < 2 or len(members) > MAX_NET_PINS:
        continue
    weight = 1.0 / (len(members) - 1)
    for name in members:
        for other in members:
            if other != name:
                neighbours[name].append((other, weight))

# UNIT BY MAJORITY OF LABELLED NEIGHBOURS
# Synthesis kept names on flops only, so the logic between them takes the
# unit that most of its neighbours have, one ring of cells a round
for _ in range(200):
    found = {}
    for name in cells:
        if name in unit:
            continue
        votes = collections.Counter()
        for other, weight in neighbours[name]:
            label = unit.get(other)
            if label and label not in (CLOCK_TREE, SPARES, USED_SPARES):
                votes[label] += weight
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)

# PINS
pins = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            pins.append((term.getName(), box(shape)))
if not pins:
    fail(f"{database_path}: no placed pins")

# OUTLINE
outline = [(point.getX() / scale, point.getY() / scale) for point in block.getDieAreaPolygon().getPoints()]

with open(out_path, "w") as out:
    out.write("outline\t" + "\t".join(f"{x:.3f}\t{y:.3f}" for x, y in outline) + "\n")
    for label, _ in GROUPS:
        out.write(f"group\t{label}\n")
    out.write(f"group\t{CLOCK_TREE}\n")
    out.write(f"group\t{SPARES}\n")
    if used:
        out.write(f"group\t{USED_SPARES}\n")
    for label, (x0, y0, x1, y1) in sorted(macros):
        out.write(f"macro\t{label}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")
    for name, inst in cells.items():
        x0, y0, x1, y1 = box(inst.getBBox())
        out.write(f"cell\t{unit.get(name, UNASSIGNED)}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")
    for name, (x0, y0, x1, y1) in pins:
        out.write(f"pin\t{name}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")

counts = collections.Counter(unit.get(name, UNASSIGNED) for name in cells)
for label, count in counts.most_common():
    print(f"{label}: {count} cells")
print(f"{len(cells)} cells, {len(macros)} macros, {len(pins)} pin shapes in {out_path}")
