import re
import shutil
import sys
from pathlib import Path

good = Path(sys.argv[1])
bad = Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)
for view in good.glob("dxu_*.lib"):
    shutil.copy(view, bad / view.name)


def shifted(text, pattern, values_count, delta):
    changed, count = re.subn(r'values\("([-0-9.,]+)"\)',
                             lambda m: 'values("%s")' % ",".join("%.5f" % (float(value) + delta) for value in m.group(1).split(",")),
                             pattern)
    if count != values_count:
        sys.exit(f"found {count} tables, not {values_count}")
    return text.replace(pattern, changed)


# LEF: cfg_ack ten M4 tracks higher on the east edge
lef = (good / "dxu.lef").read_text()
pin = re.search(r"  PIN cfg_ack\n.*?  END cfg_ack\n", lef, re.S)
if not pin:
    sys.exit("dxu.lef has no pin cfg_ack")
def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return "RECT  %g %g %g %g ;" % (x0, y0 + 0.48, x1, y1 + 0.48)
moved_pin, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, pin.group(0))
if count != 1:
    sys.exit(f"cfg_ack has {count} rectangles, not one")
(bad / "dxu.lef").write_text(lef.replace(pin.group(0), moved_pin))

# Late func view at SS: the setup of fil_valid 20 ps short
late = "dxu_func_slow_late.lib"
lib = (good / late).read_text()
arc = re.search(r'pin\("fil_valid"\) \{.*?timing_type : setup_rising;.*?\n      \}\n', lib, re.S)
if not arc:
    sys.exit(f"{late} has no setup arc on fil_valid")
setup = arc.group(0)[arc.group(0).index("timing_type : setup_rising"):]
(bad / late).write_text(lib.replace(arc.group(0), shifted(arc.group(0), setup, 2, -20.0)))

# Early func view at FF: the clock-to-output of cmp_valid 20 ps late
early = "dxu_func_fast_early.lib"
lib = (good / early).read_text()
arc = re.search(r'pin\("cmp_valid"\) \{.*?timing_type : rising_edge;.*?\n      \}\n', lib, re.S)
if not arc:
    sys.exit(f"{early} has no clock-to-output arc on cmp_valid")
# From release 1.4 the pin also has the reset's combinational arc ahead of
# its clock-to-output, so the tables are taken from the rising_edge group alone
group = arc.group(0)[arc.group(0).rindex("timing()", 0, arc.group(0).index("timing_type : rising_edge")):]
tables = re.findall(r" *cell_(?:rise|fall)\(\w+\) \{\n.*?\n.*?\n *\}\n", group)
if len(tables) != 2:
    sys.exit(f"the clock-to-output of cmp_valid in {early} has {len(tables)} delay tables, not two")
output = group
for table in tables:
    output = shifted(output, table, 1, 20.0)
(bad / early).write_text(lib.replace(group, output))

print(f"views with cfg_ack moved 0.48 um, the setup of fil_valid 20 ps short in {late}"
      f" and the clock-to-output of cmp_valid 20 ps late in {early} written to {bad}")
