#!/usr/bin/env python3
# ============================================================================
# sweep_order.py
# Counter sweep order with sweep_index_q bit 1 inverted
# ============================================================================
"""Steps the counter bank's reset sweep as the RTL writes it, and as it runs
with bit 1 of sweep_index_q inverted at every reader (the drawn mutant).

The sweep takes no input but core_rst, which restarts it at index 0, so one
run from the release of the reset gives every sweep. Both must write each of
the 64 entries exactly once and end at the same edge.
"""

import sys


def sweep(mask):
    stored = 0
    written = []
    busy = True
    edges = 0
    while busy and edges < 256:
        seen = stored ^ mask
        written.append(seen)
        stored = (seen + 1) & 63
        busy = seen != 63
        edges += 1
    return written, edges


original, original_edges = sweep(0)
changed, changed_edges = sweep(2)
print("original:", original)
print("changed: ", changed)
same_set = sorted(original) == sorted(changed) == list(range(64))
same_end = original_edges == changed_edges == 64
print(f"entries written once each: {same_set}, sweep edges {original_edges} and {changed_edges}")
sys.exit(0 if same_set and same_end else 1)
