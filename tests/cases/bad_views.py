import re
import shutil
import sys
from pathlib import Path

good = Path(sys.argv[1])
bad = Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)

# LEF: cfg_ack ten M4 tracks higher on the east edge
lef = (good / "dxu.lef").read_text()
pin = re.search(r"  PIN cfg_ack\n.*?  END cfg_ack\n", lef, re.S)
if not pin:
    sys.exit("dxu.lef has no pin cfg_ack")
def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return "RECT  %g %g %g %g ;" % (x0, y0 + 0.48, x1, y1 + 0.48)
shifted, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, pin.group(0))
if count != 1:
    sys.exit(f"cfg_ack has {count} rectangles, not one")
(bad / "dxu.lef").write_text(lef.replace(pin.group(0), shifted))

# Liberty: the setup of fil_valid at SS 20 ps short
lib = (good / "dxu_slow.lib").read_text()
arc = re.search(r'pin\("fil_valid"\) \{.*?timing_type : setup_rising;.*?\n      \}\n', lib, re.S)
if not arc:
    sys.exit("dxu_slow.lib has no setup arc on fil_valid")
setup = arc.group(0)[arc.group(0).index("timing_type : setup_rising"):]
shortened, count = re.subn(r'values\("([-0-9.]+)"\)', lambda m: 'values("%.5f")' % (float(m.group(1)) - 20.0), setup)
if count != 2:
    sys.exit(f"the setup arc of fil_valid has {count} values, not two")
(bad / "dxu_slow.lib").write_text(lib.replace(arc.group(0), arc.group(0).replace(setup, shortened)))

shutil.copy(good / "dxu_fast.lib", bad / "dxu_fast.lib")
print(f"views with cfg_ack moved 0.48 um and the SS setup of fil_valid 20 ps short written to {bad}")
