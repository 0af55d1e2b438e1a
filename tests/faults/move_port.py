#!/usr/bin/env python3
# ==============================================================================
# move_port.py
# Final DEF with one north port on the south edge
# ==============================================================================

import os
import re
import sys

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/final/winch_csa.def"
PORT = "chan_valid[0]"

text = open(LAYOUT).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
bottom, top = int(die.group(2)), int(die.group(4))

# Mirror the pin's position about the middle of the strip
pattern = r"(- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) \w+ ;)" % re.escape(PORT)
match = re.search(pattern, text)
if match is None:
    sys.exit("move_port.py: %s not found placed in %s" % (PORT, LAYOUT))
north = int(match.group(2))
south = bottom + top - north
text = text[:match.start()] + match.group(1) + str(south) + match.group(3) + text[match.end():]

# Write beside the file and rename, so a linked build is never written through
with open(LAYOUT + ".fault", "w") as handle:
    handle.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print("move_port.py: %s moved from y %d to y %d" % (PORT, north, south))
