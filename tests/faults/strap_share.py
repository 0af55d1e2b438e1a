#!/usr/bin/env python3
# ==============================================================================
# strap_share.py
# Final DEF with short M7 straps over the logic, past the track share
# ==============================================================================

import os
import re
import sys

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/final/winch_csa.def"

text = open(LAYOUT).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
right = int(die.group(3))
top = int(die.group(4))

# A 0.544 um VDD strap every 2.048 um, 4 um long, at the top of the die:
# short straps count as taking their tracks
match = re.search(r"(    - VDD .*?\n)(      \+ ROUTED )", text, re.S)
if match is None:
    sys.exit("strap_share.py: no routed VDD special net in %s" % LAYOUT)
lines = "".join("      NEW M7 544 + SHAPE STRIPE ( %d %d ) ( %d * )\n" % (x, top - 4000, x)
                for x in range(1000, right - 1000, 2048))
text = text[:match.end(1)] + match.group(2) + lines.replace("      NEW ", "", 1) + "      NEW " + text[match.end():]

# Write beside the file and rename, so a linked build is never written through
with open(LAYOUT + ".fault", "w") as handle:
    handle.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print("strap_share.py: %d short M7 straps added" % lines.count("\n"))
