import os
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: stuck_register_bit.py RTL_FILE REGISTER BIT OUT_DIR")
source, register, bit, out_dir = sys.argv[1:]

# Every nonblocking assignment to the whole register gets the bit masked off
text = open(source).read()
pattern = re.compile(r"^([ \t]*" + re.escape(register) + r"[ \t]*<=[ \t]*)(.*);$", re.MULTILINE)
text, count = pattern.subn(lambda m: f"{m.group(1)}({m.group(2)}) & ~(1 << {int(bit)});", text)
if count == 0:
    sys.exit(f"no assignment to {register} in {source}")

os.makedirs(out_dir, exist_ok=True)
output = os.path.join(out_dir, os.path.basename(source))
open(output, "w").write(text)
print(f"{output}: bit {bit} of {register} held at 0 in {count} assignments")
