#!/usr/bin/env python3
# ==============================================================================
# view_liberty_arc.py
# SS hand-off Liberty without one setup arc
# ==============================================================================

import os
import re
import sys

LIBERTY = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa_SS.lib"
PIN = "cpl_ready"

text = open(LIBERTY).read()
pin = re.search(r'pin\("%s"\) \{' % PIN, text)
setup = re.compile(r'\n\s*timing\(\) \{\n\s*related_pin : "clk";\n\s*timing_type : setup_rising;')
arc = setup.search(text, pin.end()) if pin else None
if not arc:
    sys.exit("view_liberty_arc.py: no setup arc of %s in %s" % (PIN, LIBERTY))

# Cut the whole timing group, up to its closing brace
depth, index = 0, arc.start()
while True:
    brace = re.compile(r"[{}]").search(text, index)
    depth += 1 if brace.group(0) == "{" else -1
    index = brace.end()
    if depth == 0:
        break
open(LIBERTY + ".fault", "w").write(text[:arc.start()] + text[index:])
os.replace(LIBERTY + ".fault", LIBERTY)
print("view_liberty_arc.py: setup arc of %s dropped from %s" % (PIN, LIBERTY))
