#!/usr/bin/env python3
# ==============================================================================
# flip_macro.py
# Final DEF with one counter bank macro mirrored
# ==============================================================================

import os
import re
import sys

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/final/winch_csa.def"
MACRO = r"g_counter_bank\[0\].u_counter_bank.u_counter.u_macro"

text = open(LAYOUT).read()

# CB0 is placed FN with its pins facing CB1, so N turns them to the west
pattern = r"(- %s fakeregfile_64x64 \+ FIXED \( -?\d+ -?\d+ \) )FN " % re.escape(MACRO)
text, count = re.subn(pattern, r"\1N ", text)
if count != 1:
    sys.exit("flip_macro.py: %s not found placed FN in %s" % (MACRO, LAYOUT))

# Write beside the file and rename, so a linked build is never written through
with open(LAYOUT + ".fault", "w") as handle:
    handle.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print("flip_macro.py: %s turned from FN to N" % MACRO)
