"""Planted fault for scripts/eco_splice_nets.py compare: a copy of the
routed nets' DEF with the first point of the first net's wiring moved by one
database unit, as a splice that lost or bent a wire would leave it.

  eco_splice_moved_point.py ROUTED_NETS.def BAD.def
"""

import re
import sys

source, bad = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()
for i, line in enumerate(lines):
    match = re.search(r"\+ ROUTED \S+ \( (\d+) ", line)
    if match:
        x = int(match.group(1))
        lines[i] = line[:match.start(1)] + str(x + 1) + line[match.end(1):]
        break
else:
    sys.exit(source + ": no routed wiring to move")
with open(bad, "w") as handle:
    handle.writelines(lines)
print("moved the first point of line %d from x %d to %d" % (i + 1, x, x + 1))
