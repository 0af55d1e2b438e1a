#!/usr/bin/env python3
# ==============================================================================
# unreset_output.py
# Final netlist with the register of cmd_ready never reset
# ==============================================================================

import os
import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/final/winch_csa.v"
PORT = "cmd_ready"
FLOATING = "cmd_ready_floating_d"
REPEATERS = ("BUF", "INV", "HB")
FLOPS = ("DFF", "SDF")
OUTPUTS = ("Y", "QN", "Q")

text = open(NETLIST).read()

# Driver of every net
drivers = {}
for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    for pin in OUTPUTS:
        if pin in pins:
            drivers[pins[pin].strip()] = (match.group(1), pins, match.span(3))

# Back from the port through repeaters to its register
net = PORT
for _ in range(16):
    cell, pins, span = drivers[net]
    if not cell.startswith(REPEATERS):
        break
    net = pins["A"].strip()
if not cell.startswith(FLOPS):
    sys.exit("unreset_output.py: %s is driven by %s, not a register" % (PORT, cell))

# Its D is left undriven, so the register keeps its unknown start value
body = text[span[0]:span[1]]
body, count = re.subn(r"\.D\([^()]*\)", ".D(%s)" % FLOATING, body)
if count != 1:
    sys.exit("unreset_output.py: no D pin on the register of %s" % PORT)
text = text[:span[0]] + body + text[span[1]:]
first_wire = text.index("\n wire ")
text = text[:first_wire] + "\n wire %s;" % FLOATING + text[first_wire:]

# Write beside the file and rename, so a linked build is never written through
with open(NETLIST + ".fault", "w") as handle:
    handle.write(text)
os.replace(NETLIST + ".fault", NETLIST)
print("unreset_output.py: D of the %s register (%s) left undriven" % (PORT, cell))
