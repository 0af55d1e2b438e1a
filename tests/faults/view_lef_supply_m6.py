#!/usr/bin/env python3
# ==============================================================================
# view_lef_supply_m6.py
# Hand-off LEF with an M6 shape in the VDD pin
# ==============================================================================

import os
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa.lef"
PIN = "VDD"
SHAPE = "      LAYER M6 ;\n        RECT  0 36.36 0.024 36.648 ;\n"

text = open(LEF).read()
pin = re.search(r"^  PIN %s\n.*?^    PORT\n" % PIN, text, re.S | re.M)
if not pin:
    sys.exit("view_lef_supply_m6.py: no PORT of %s in %s" % (PIN, LEF))

# An M6 strap end on the west edge, as the router writes it
open(LEF + ".fault", "w").write(text[:pin.end()] + SHAPE + text[pin.end():])
os.replace(LEF + ".fault", LEF)
print("view_lef_supply_m6.py: one M6 shape added to %s in %s" % (PIN, LEF))
