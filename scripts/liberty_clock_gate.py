#!/usr/bin/env python3
"""Clock gate arcs without conditions"""

import re
import sys

# Drop the when condition of the clock gates' clock-to-output arcs, keeping those of the power and pulse width
# groups, so that the timer passes the clock edge whatever the enable and test enable are held at
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
out = []
depth = 0
timing_depth = None
timing_type = ""
dropped = 0
for line in lines:
    if re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and timing_depth is None:
        timing_depth = depth
        timing_type = ""
    if timing_depth is not None and re.match(r"\s*timing_type\s*:", line):
        timing_type = line.split(":")[1].strip(" ;\n")
    condition = re.match(r'(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', line)
    if timing_depth is not None and condition and timing_type.startswith("combinational"):
        out.append(condition.group(1) + "\n")
        dropped += 1
    else:
        out.append(line)
    depth += line.count("{") - line.count("}")
    if timing_depth is not None and depth <= timing_depth:
        timing_depth = None
if not dropped:
    print(f"liberty: FAIL, no clock gate condition in a timing group of {source}")
    sys.exit(1)
open(target, "w").writelines(out)
print(f"liberty: {dropped} clock gate conditions dropped from {source}")
