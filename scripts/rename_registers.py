#!/usr/bin/env python3
# ==============================================================================
# rename_registers.py
# Netlist copy with spare flops renamed to their RTL registers
# ==============================================================================

"""Writes a copy of a netlist in which each spare flop that an ECO uses
carries the name of the RTL register that it implements, so that the
equivalence check pairs the two by name. Each map line holds the spare
instance and the register's instance name; every name must be found once."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pairs = []
    for line in open(args.map):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"rename_registers.py: cannot read '{line.strip()}'")
        pairs.append(words)
    if not pairs:
        sys.exit(f"rename_registers.py: {args.map} names no register")

    for spare, register in pairs:
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match[1]}\\{register} {match[2]}", text)
        if count != 1:
            sys.exit(f"rename_registers.py: {spare} found {count} times in {args.netlist}")
        if text.count(f"\\{register} ") != 1:
            sys.exit(f"rename_registers.py: {register} is already in {args.netlist}")
        print(f"rename_registers.py: {spare} is {register}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
