#!/usr/bin/env python3
# ==============================================================================
# view_liberty_setup.py
# SS hand-off Liberty with one setup arc 8 ps short
# ==============================================================================

import os
import re
import sys

LIBERTY = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa_SS.lib"
PIN = "cmd_valid"
SHORTER = 8.0

text = open(LIBERTY).read()
pin = re.search(r'pin\("%s"\) \{' % PIN, text)
setup = re.compile(r'\n\s*timing\(\) \{\n\s*related_pin : "clk";\n\s*timing_type : setup_rising;')
arc = setup.search(text, pin.end()) if pin else None
if not arc:
    sys.exit("view_liberty_setup.py: no setup arc of %s in %s" % (PIN, LIBERTY))

# The whole timing group, up to its closing brace
depth, index = 0, arc.start()
while True:
    brace = re.compile(r"[{}]").search(text, index)
    depth += 1 if brace.group(0) == "{" else -1
    index = brace.end()
    if depth == 0:
        break

# Every constraint value of the group, an optimistic arc that keeps its shape
def shorter(match):
    numbers = ",".join("%g" % (float(value) - SHORTER) for value in match.group(1).split(","))
    return '"%s"' % numbers

group = re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)+)"', shorter, text[arc.start():index])
open(LIBERTY + ".fault", "w").write(text[:arc.start()] + group + text[index:])
os.replace(LIBERTY + ".fault", LIBERTY)
print("view_liberty_setup.py: setup arc of %s in %s made %g ps shorter" % (PIN, LIBERTY, SHORTER))
