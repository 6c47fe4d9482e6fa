#!/usr/bin/env python3
# Usage: virus_power_split.py INSTANCES.tsv NETLIST.v MACRO_MW LIBERTY...
import gzip
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 5:
    fail("usage: virus_power_split.py INSTANCES.tsv NETLIST.v MACRO_MW LIBERTY...")
instances_path, netlist_path, macro_mw = sys.argv[1], sys.argv[2], float(sys.argv[3])

# PIN DIRECTIONS
outputs = defaultdict(set)
cells = set()
for path in sys.argv[4:]:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    try:
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells.add(cell)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

# NETLIST
# Cells of a flat netlist keep their RTL path only where synthesis kept a name
# (flops, clock gates, macros), so every other cell is given the unit that
# most of its loads belong to, and failing that the unit of its drivers.
try:
    text = open(netlist_path).read()
except OSError as error:
    fail(f"cannot read {netlist_path}: {error}")
body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
driver = {}
loads = defaultdict(list)
inputs_of = defaultdict(list)
cell_of = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
        continue
    found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not found:
        fail(f"cannot read the netlist statement {statement[:60]}")
    cell, name, connections = found.groups()
    name = name.lstrip("\\")
    if cell not in cells:
        fail(f"{name} is a {cell}, which no Liberty file given defines")
    cell_of[name] = cell
    for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
        for net in re.findall(r"\\\S+|[^\s{},]+", nets):
            if pin in outputs[cell]:
                driver[net] = name
            else:
                loads[net].append(name)
                inputs_of[name].append(net)
fanout = defaultdict(list)
for net, sinks in loads.items():
    if net in driver:
        fanout[driver[net]] += sinks

# UNITS
CLOCK = ("clkbuf_", "clkload", "clk_delay_buffer", "clk_sram_buffer")
PHYSICAL = ("FILLER", "TAP_", "PHY_")  # physical only, absent from the netlist


def named_unit(name):
    if name.startswith(CLOCK):
        return "clock tree"
    if name.startswith(PHYSICAL):
        return "fill and taps"
    if "." not in name:
        return None
    parts = name.split(".")
    unit = ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
    if unit == "u_execute" and parts[1] in ("u_multiplier", "u_divider"):
        return "u_execute." + parts[1]
    return unit


unit_of = {name: named_unit(name) for name in cell_of}


def resolve(start, neighbours):
    # Iterative depth-first walk, so that long buffer chains need no recursion
    stack = [start]
    visiting = set()
    while stack:
        name = stack[-1]
        if unit_of.get(name) is not None:
            stack.pop()
            continue
        pending = [next_name for next_name in neighbours(name)
                   if unit_of.get(next_name) is None and next_name not in visiting]
        if pending and name not in visiting:
            visiting.add(name)
            stack += pending
            continue
        votes = Counter(unit_of[next_name] for next_name in neighbours(name)
                        if unit_of.get(next_name) not in (None, "unattributed"))
        unit_of[name] = votes.most_common(1)[0][0] if votes else "unattributed"
        stack.pop()


for name in cell_of:
    resolve(name, lambda name: fanout[name])
for name in [name for name, unit in unit_of.items() if unit == "unattributed"]:
    unit_of[name] = None
for name in [name for name, unit in unit_of.items() if unit is None]:
    resolve(name, lambda name: [driver[net] for net in inputs_of[name] if net in driver])

# POWER
power = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
macros = []
total = 0.0
with open(instances_path) as table:
    header = table.readline().split()
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path} has the columns {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{instances_path} line {number}: {len(fields)} fields")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, instance_total = (float(field) * 1000 for field in fields[2:])
        unit = unit_of.get(name) or named_unit(name)
        if unit is None:
            fail(f"{instances_path} line {number}: {name} is not in {netlist_path}")
        if cell.startswith("fakeregfile"):
            macros.append((name, switching + internal + leakage))
            unit = "SRAM macros"
            internal += macro_mw
            instance_total += macro_mw
        entry = power[unit]
        entry[0] += internal
        entry[1] += switching
        entry[2] += instance_total
        entry[3] += 1
        total += instance_total
if len(power) < 2 or len(macros) != 10:
    fail(f"{len(macros)} macros in {instances_path}, expected 10")

print(f"{'unit':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'total mW':>9} {'share':>6}")
for unit, (internal, switching, unit_total, count) in sorted(power.items(), key=lambda item: -item[1][2]):
    print(f"{unit:<28} {count:>7} {internal:>9.3f} {switching:>9.3f} {unit_total:>9.3f} {unit_total / total:>6.1%}")
print(f"{'all':<28} {sum(entry[3] for entry in power.values()):>7} {'':>9} {'':>9} {total:>9.3f}")
print()
print(f"{'macro':<40} {'pins mW':>8} {'total mW':>9}")
for name, pins in sorted(macros):
    print(f"{name:<40} {pins:>8.3f} {pins + macro_mw:>9.3f}")
