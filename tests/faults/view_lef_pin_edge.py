#!/usr/bin/env python3
# ==============================================================================
# view_lef_pin_edge.py
# Hand-off LEF with one west pin on the north edge
# ==============================================================================

import os
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa.lef"
PIN = "cpl_valid"
NORTH_X = 145.8

text = open(LEF).read()
height = float(re.search(r"^\s*SIZE [\d.]+ BY ([\d.]+)", text, re.M).group(1))
pin = re.search(r"^  PIN %s\n.*?^  END %s$" % (PIN, PIN), text, re.S | re.M)
if not pin:
    sys.exit("view_lef_pin_edge.py: no pin %s in %s" % (PIN, LEF))

# Turn the pin through a right angle into the middle of the north edge
def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    depth, width = x2 - x1, y2 - y1
    return "RECT  %.3f %.3f %.3f %.3f ;" % (NORTH_X, height - depth, NORTH_X + width, height)

body = re.sub(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ;", moved, pin.group(0))
open(LEF + ".fault", "w").write(text[:pin.start()] + body + text[pin.end():])
os.replace(LEF + ".fault", LEF)
print("view_lef_pin_edge.py: %s moved to the north edge of %s" % (PIN, LEF))
