#!/usr/bin/env python3
# ==============================================================================
# break_chain.py
# Routed DEF with one scan flop cut out of its chain
# ==============================================================================

import os
import re
import sys

# Release 2.1's routed DEF and chain list, or others named on the command line
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/route/winch_csa_detail_route.def"
CHAINS = sys.argv[2] if len(sys.argv) > 2 else "build/place/winch_csa_scan_chains.txt"
CHAIN = 3
POSITION = 100

# Flops of the chain, in shift order
flops = []
current = None
for line in open(CHAINS):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if words[0] == "chain":
        current = int(words[1])
    elif current == CHAIN:
        flops.append(words[0])
if len(flops) <= POSITION:
    sys.exit("break_chain.py: chain %d has %d flops in %s" % (CHAIN, len(flops), CHAINS))

# The SI of one flop moves to the net on the SI of the flop before it, which
# leaves the chain one flop shorter than its list
skipped, moved = ["( %s SI )" % re.sub(r"([\[\]])", r"\\\1", name) for name in flops[POSITION - 1:POSITION + 1]]
text = open(LAYOUT).read()
for token in (skipped, moved):
    if text.count(token) != 1:
        sys.exit("break_chain.py: %s found %d times in %s" % (token, text.count(token), LAYOUT))
text = text.replace(" " + moved, "", 1)
text = text.replace(skipped, skipped + " " + moved, 1)

# Write beside the file and rename, so a linked build is never written through
with open(LAYOUT + ".fault", "w") as handle:
    handle.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print("break_chain.py: chain %d skips %s" % (CHAIN, flops[POSITION - 1]))
