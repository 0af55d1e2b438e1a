#!/usr/bin/env python3
# ==============================================================================
# view_liberty_output.py
# SS hand-off Liberty with one clock-to-output arc 10 ps short
# ==============================================================================

import os
import re
import sys

LIBERTY = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa_SS.lib"
PIN = "s_axil_rdata[30]"
SHORTER = 10.0

text = open(LIBERTY).read()
pin = re.search(r'pin\("%s"\) \{' % re.escape(PIN), text)
end = text.find("\n    pin(", pin.end()) if pin else -1
if not pin or end < 0:
    sys.exit("view_liberty_output.py: no pin %s in %s" % (PIN, LIBERTY))

# The late group of the arc is the one without an sdf_cond
groups = [match for match in re.finditer(r"\n\s*timing\(\) \{", text[:end]) if match.start() > pin.end()]
found = None
for match in groups:
    depth, index = 0, match.end() - 1
    while True:
        brace = re.compile(r"[{}]").search(text, index)
        depth += 1 if brace.group(0) == "{" else -1
        index = brace.end()
        if depth == 0:
            break
    group = text[match.start():index]
    if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
        found = (match.start(), index, group)
        break
if not found:
    sys.exit("view_liberty_output.py: no late clock-to-output arc of %s in %s" % (PIN, LIBERTY))

# Its delay tables, an optimistic arc that keeps its shape
def shorter(match):
    return '"%s"' % ",".join("%g" % (float(value) - SHORTER) for value in match.group(1).split(","))

start, stop, group = found
tables = re.compile(r"(cell_rise|cell_fall)\(\w+\) \{.*?\}", re.S)
group = tables.sub(lambda table: re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', shorter, table.group(0)), group)
open(LIBERTY + ".fault", "w").write(text[:start] + group + text[stop:])
os.replace(LIBERTY + ".fault", LIBERTY)
print("view_liberty_output.py: late clock-to-output arc of %s in %s made %g ps shorter" % (PIN, LIBERTY, SHORTER))
