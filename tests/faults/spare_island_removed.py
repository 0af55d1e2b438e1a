#!/usr/bin/env python3
# ==============================================================================
# spare_island_removed.py
# Final DEF with one spare island taken out
# ==============================================================================

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import spare_islands  # noqa: E402

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/final/winch_csa.def"
LEF_DIR = Path(sys.argv[2] if len(sys.argv) > 2 else "build/platform/asap7_m7/lef")

text = open(LAYOUT).read()
sizes = spare_islands.cell_sizes(sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef")))
components = spare_islands.read_components(LAYOUT)
islands = spare_islands.islands_of(components, sizes)

# The island that alone reaches the most registers, so that the layout
# without it must miss the reach
sole = {index: 0 for index in islands}
for name, cell, x, y in components:
    if spare_islands.NAME.match(name) or not cell.startswith(("SDF", "DFF")):
        continue
    width, height = sizes[cell]
    px, py = x + width / 2, y + height / 2
    reaching = [index for index, cells in islands.items()
                if max(abs(px - c[2]) + abs(py - c[3]) for c in cells) <= spare_islands.REACH_UM]
    if len(reaching) == 1:
        sole[reaching[0]] += 1
island = max(sole, key=sole.get)
if sole[island] == 0:
    sys.exit("spare_island_removed.py: every register is reached by two islands or more")

prefix = "spare_i%02d_" % island
lines = text.split("\n")
kept = []
removed = 0
inside = False
for line in lines:
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    if inside and line.lstrip().startswith("- " + prefix):
        removed += 1
        continue
    kept.append(line)
text = "\n".join(kept)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - removed), text,
              count=1, flags=re.M)

# Write beside the file and rename, so a linked build is never written through
with open(LAYOUT + ".fault", "w") as handle:
    handle.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print("spare_island_removed.py: island %02d removed (%d cells), the only reach of %d registers"
      % (island, removed, sole[island]))
