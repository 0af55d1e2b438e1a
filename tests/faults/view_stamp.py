#!/usr/bin/env python3
# ==============================================================================
# view_stamp.py
# TT hand-off Liberty headed by another tool's line
# ==============================================================================

import os
import sys

LIBERTY = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa_TT.lib"

lines = open(LIBERTY).read().split("\n")
if not lines or not lines[0].startswith("/*"):
    sys.exit("view_stamp.py: %s does not start with a comment line" % LIBERTY)

lines[0] = "/* written by another tool */"
open(LIBERTY + ".fault", "w").write("\n".join(lines))
os.replace(LIBERTY + ".fault", LIBERTY)
print("view_stamp.py: first line of %s replaced" % LIBERTY)
