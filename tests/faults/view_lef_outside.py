#!/usr/bin/env python3
# ==============================================================================
# view_lef_outside.py
# Hand-off LEF with the M7 obstruction past the outline
# ==============================================================================

import os
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa.lef"
OBSTRUCTION = re.compile(r"^  OBS\n.*?^    LAYER M7 ;\n     RECT  (\S+) \S+ (\S+) \S+ ;$", re.S | re.M)

text = open(LEF).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
found = OBSTRUCTION.search(text)
if not size or not found:
    sys.exit("view_lef_outside.py: no M7 obstruction in %s" % LEF)

# 23 nm past the north and south edges, as the router writes it
height = float(size.group(2))
rect = found.group(0).rindex("RECT")
longer = "RECT  %s -0.023 %s %.3f ;" % (found.group(1), found.group(2), height + 0.023)
open(LEF + ".fault", "w").write(text[:found.start() + rect] + longer + text[found.end():])
os.replace(LEF + ".fault", LEF)
print("view_lef_outside.py: first M7 obstruction of %s stretched past the outline" % LEF)
