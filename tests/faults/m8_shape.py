#!/usr/bin/env python3
# ==============================================================================
# m8_shape.py
# Final GDS with one strap on M8
# ==============================================================================

import os
import sys

import klayout.db as kdb

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/final/winch_csa.gds"
M8 = (80, 0)

layout = kdb.Layout()
layout.read(LAYOUT)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("m8_shape.py: %d top cells in %s" % (len(tops), LAYOUT))

# A 20 um strap in the middle of the strip
tops[0].shapes(layout.layer(*M8)).insert(kdb.DBox(135.0, 36.0, 155.0, 36.5))

# Write beside the file and rename, so a linked build is never written through
layout.write(LAYOUT + ".fault.gds")
os.replace(LAYOUT + ".fault.gds", LAYOUT)
print("m8_shape.py: one box on %d/%d in %s" % (M8 + (tops[0].name,)))
