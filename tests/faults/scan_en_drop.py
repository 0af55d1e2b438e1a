#!/usr/bin/env python3
# ==============================================================================
# scan_en_drop.py
# Shift testbench that drops scan_en for one cycle
# ==============================================================================

import os
import sys

BENCH = "tests/scan/scan_shift_tb.sv"
WAIT = "      if (step > 0)\n        @(negedge clk);\n"

text = open(BENCH).read()
if text.count(WAIT) != 1:
    sys.exit("scan_en_drop.py: shift loop not found once in %s" % BENCH)

# Low for one cycle half way through the shift, from one falling edge to
# the next
drop = WAIT + "      scan_en = (step != longest);\n"
open(BENCH + ".fault", "w").write(text.replace(WAIT, drop))
os.replace(BENCH + ".fault", BENCH)
print("scan_en_drop.py: scan_en low for one cycle half way through the shift in %s" % BENCH)
