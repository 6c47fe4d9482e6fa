import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: late_issue_hold.py RTL_FILE OUT_DIR")
source, out_dir = sys.argv[1:]

# input_ready sees the MBIST issue hold one cycle late
text = open(source).read()
pattern = re.compile(r"^([ \t]*)input_ready([ \t]*)<= ~mbist_hold_issue &", re.MULTILINE)
text, count = pattern.subn(r"\1hold_late <= mbist_hold_issue;\n\1input_ready\2<= ~(mbist_hold_issue & hold_late) &", text)
if count != 1:
    sys.exit(f"no single input_ready assignment with the hold in {source}")
text, count = re.subn(r"^([ \t]*)logic([ \t]+)input_ready;", r"\g<0>\n\1logic\2hold_late;", text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"no input_ready declaration in {source}")

os.makedirs(out_dir, exist_ok=True)
output = os.path.join(out_dir, os.path.basename(source))
open(output, "w").write(text)
print(f"{output}: input_ready ignores mbist_hold_issue in its first cycle")
