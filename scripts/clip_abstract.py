#!/usr/bin/env python3
# ==============================================================================
# clip_abstract.py
# Abstract LEF clipped to the outline, supply pins on M7
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOP_LAYER = "M7"
SUPPLY_USES = ("POWER", "GROUND")
RECT = re.compile(r"^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s*$")


def fail(message):
    sys.exit("clip_abstract: %s" % message)


def clip(match, width, height, size_words):
    """The rectangle cut to the outline, or None when nothing is left."""
    indent = match.group(1)
    words = list(match.groups()[1:])
    values = [float(word) for word in words]
    limits = ((0.0, width), (0.0, height), (0.0, width), (0.0, height))
    clipped = False
    for index, (low, high) in enumerate(limits):
        if values[index] < low:
            values[index], words[index], clipped = low, "0", True
        elif values[index] > high:
            values[index], words[index], clipped = high, size_words[index % 2], True
    if values[0] >= values[2] or values[1] >= values[3]:
        return None, clipped
    return "%sRECT  %s ;" % (indent, " ".join(words)), clipped


def main():
    parser = argparse.ArgumentParser(description="Clip the abstract LEF to its outline")
    parser.add_argument("lef", type=Path)
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    size = next((re.match(r"^\s*SIZE (\S+) BY (\S+) ;", line) for line in lines
                 if re.match(r"^\s*SIZE ", line)), None)
    if not size:
        fail("no SIZE in %s" % args.lef)
    size_words = size.groups()
    width, height = (float(word) for word in size_words)

    # Walk pins and obstructions, one layer group at a time
    output = []
    section = None
    supply = False
    dropped_layer = False
    kept = Counter()
    dropped = Counter()
    clipped_count = 0
    emptied = 0
    port_shapes = 0
    for line in lines:
        words = line.split()
        if line.startswith("  PIN "):
            section, supply, dropped_layer = words[1], False, False
        elif line.startswith("  OBS"):
            section, supply, dropped_layer = "OBS", False, False
        elif section and line.startswith("  END"):
            section = None

        if section is None:
            output.append(line)
            continue
        if words[:1] == ["USE"] and words[1].rstrip(";") in SUPPLY_USES:
            supply = True
        if words[:1] == ["PORT"]:
            port_shapes = 0
        if words == ["END"] and supply and not port_shapes:
            fail("a PORT of %s keeps no %s shape" % (section, TOP_LAYER))
        if words[:1] == ["LAYER"]:
            dropped_layer = supply and words[1] != TOP_LAYER
            if dropped_layer:
                continue
        if words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
            fail("%s in %s, which this script does not clip" % (words[0], section))
        if words[:1] == ["RECT"]:
            if dropped_layer:
                dropped[section] += 1
                continue
            match = RECT.match(line)
            if not match:
                fail("unread rectangle in %s: %s" % (section, line.strip()))
            text, clipped = clip(match, width, height, size_words)
            clipped_count += clipped
            if text is None:
                emptied += 1
                continue
            if supply:
                kept[section] += 1
                port_shapes += 1
            line = text
        output.append(line)

    for name in sorted(set(kept) | set(dropped)):
        if not kept[name]:
            fail("supply pin %s has no %s shape" % (name, TOP_LAYER))
        print("clip_abstract: %s keeps %d %s shapes, %d on other layers dropped" % (
            name, kept[name], TOP_LAYER, dropped[name]))
    if not kept:
        fail("no supply pin in %s" % args.lef)
    print("clip_abstract: %d rectangles clipped to 0 0 %s %s, %d outside it dropped" % (
        clipped_count, size_words[0], size_words[1], emptied))
    args.lef.write_text("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
