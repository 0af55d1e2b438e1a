#!/usr/bin/env python3
# ==============================================================================
# view_lef_obs_supply.py
# Hand-off LEF with the M7 obstruction over the supply pins
# ==============================================================================

import os
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa.lef"
OBSTRUCTION = re.compile(r"^(    LAYER M7 ;\n)((?:     RECT  [^\n]*;\n)+)", re.M)

text = open(LEF).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
obstruction = text.index("\n  OBS\n") if "\n  OBS\n" in text else -1
found = OBSTRUCTION.search(text, obstruction) if size and obstruction >= 0 else None
if not found:
    sys.exit("view_lef_obs_supply.py: no M7 obstruction in %s" % LEF)

# One rectangle over the whole outline, as the router writes it before the cut
whole = "     RECT  0 0 %s %s ;\n" % size.groups()
open(LEF + ".fault", "w").write(text[:found.start(2)] + whole + text[found.end(2):])
os.replace(LEF + ".fault", LEF)
print("view_lef_obs_supply.py: %d M7 obstruction rectangles of %s made one over the outline" % (
    found.group(2).count("RECT"), LEF))
