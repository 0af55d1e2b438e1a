#!/usr/bin/env python3
# ==============================================================================
# splice_grid.py
# Put another grid's supply wires into a layout DEF
# ==============================================================================
#
# A grid trial builds a grid on the floorplan, as the floorplan stage does,
# and the drop is then solved on the final layout with that grid in place of
# its own: the supply wires, the supply pins and the via definitions are
# taken from the grid's DEF, everything else from the layout's.

import argparse
import re
import sys


def fail(message):
    sys.exit("splice_grid: " + message)


def section(text, name):
    match = re.search(r"^%s \d+ ;\n.*?^END %s\n" % (name, name), text, re.M | re.S)
    if not match:
        fail("no %s section" % name)
    return match


def entries(body):
    """(name, text) of each '- NAME ... ;' entry of a section"""
    return re.findall(r"(^    - (\S+).*?;\n)", body, re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Splice a grid into a layout DEF")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = open(args.layout).read()
    grid = open(args.grid).read()

    # Via definitions of both, the grid's where a name is in both
    vias = {name: text for text, name in entries(section(layout, "VIAS").group(0))}
    vias.update({name: text for text, name in entries(section(grid, "VIAS").group(0))})
    match = section(layout, "VIAS")
    layout = layout[:match.start()] + "VIAS %d ;\n%sEND VIAS\n" % (
        len(vias), "".join(vias.values())) + layout[match.end():]

    # Signal pins of the layout, supply pins of the grid
    def supply(text):
        return re.search(r"\+ NET (VDD|VSS)\b", text) is not None

    match = section(layout, "PINS")
    pins = [text for text, _ in entries(match.group(0)) if not supply(text)]
    supplies = [text for text, _ in entries(section(grid, "PINS").group(0)) if supply(text)]
    if not supplies:
        fail("no supply pins in %s" % args.grid)
    layout = layout[:match.start()] + "PINS %d ;\n%sEND PINS\n" % (
        len(pins) + len(supplies), "".join(pins + supplies)) + layout[match.end():]

    match = section(layout, "SPECIALNETS")
    layout = layout[:match.start()] + section(grid, "SPECIALNETS").group(0) + layout[match.end():]

    with open(args.out, "w") as out:
        out.write(layout)
    print("splice_grid: %d vias, %d signal pins, %d supply pins" % (len(vias), len(pins), len(supplies)))


if __name__ == "__main__":
    main()
