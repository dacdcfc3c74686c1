# -----------------------------------------------------------------------------
# cut_first_wire.py  DEF copy with the first wire of each named net removed
# -----------------------------------------------------------------------------

import re
import sys

source_def, net_file, output = sys.argv[1:4]
names = open(net_file).read().split()
if not names:
    sys.exit("cut_first_wire.py: no net named, nothing to cut")

text = open(source_def).read()
for name in names:
    pattern = re.compile(r"(\n\s*- " + re.escape(name) + r" [^;]*?\+ ROUTED )(\S+ \( [^)]*\) \( [^)]*\))(\s*\n\s*NEW )")
    text, count = pattern.subn(r"\1", text, count=1)
    if count != 1:
        sys.exit(f"cut_first_wire.py: no first wire found for {name}")
open(output, "w").write(text)
print(f"cut_first_wire.py: first wire of {len(names)} nets removed")
