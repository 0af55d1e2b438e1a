#!/usr/bin/env python3
# ==============================================================================
# macro_strap_pin_edge.py
# Final DEF with an M5 supply strap 0.3 um inside a macro's pin edge
# ==============================================================================

import os
import re
import sys

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/final/winch_csa.def"
MACRO = r"g_counter_bank\[1\].u_counter_bank.u_counter.u_macro"

text = open(LAYOUT).read()
placed = re.search(r"- %s fakeregfile_64x64 \+ FIXED \( (-?\d+) (-?\d+) \) N " % re.escape(MACRO), text)
if placed is None:
    sys.exit("macro_strap_pin_edge.py: %s not found unflipped in %s" % (MACRO, LAYOUT))
x = int(placed.group(1)) + 300 + 60
y = int(placed.group(2))

# A 0.12 um VDD strap whose west side is 0.3 um inside the west pin edge
match = re.search(r"(    - VDD .*?\n)(      \+ ROUTED )", text, re.S)
if match is None:
    sys.exit("macro_strap_pin_edge.py: no routed VDD special net in %s" % LAYOUT)
line = "M5 120 + SHAPE STRIPE ( %d %d ) ( %d %d )\n      NEW " % (x, y + 1000, x, y + 20000)
text = text[:match.end()] + line + text[match.end():]

# Write beside the file and rename, so a linked build is never written through
with open(LAYOUT + ".fault", "w") as handle:
    handle.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print("macro_strap_pin_edge.py: M5 strap at x %.3f um" % (x / 1000.0))
