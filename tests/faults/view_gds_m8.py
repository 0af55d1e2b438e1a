#!/usr/bin/env python3
# ==============================================================================
# view_gds_m8.py
# Hand-off GDS with one strap on M8
# ==============================================================================

import os
import sys

import klayout.db as kdb

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa.gds"
M8 = (80, 0)

layout = kdb.Layout()
layout.read(LAYOUT)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("view_gds_m8.py: %d top cells in %s" % (len(tops), LAYOUT))

tops[0].shapes(layout.layer(*M8)).insert(kdb.DBox(20.0, 10.0, 40.0, 10.5))

layout.write(LAYOUT + ".fault.gds")
os.replace(LAYOUT + ".fault.gds", LAYOUT)
print("view_gds_m8.py: one box on %d/%d in %s" % (M8 + (tops[0].name,)))
