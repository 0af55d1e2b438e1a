#!/usr/bin/env python3
# ==============================================================================
# clip_abstract.py
# Abstract LEF clipped to the outline, M7 supply pins left open
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOP_LAYER = "M7"
SUPPLY_USES = ("POWER", "GROUND")
RECT = re.compile(r"^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s*$")
DATABASE_UNITS = 1000


def fail(message):
    sys.exit("clip_abstract: %s" % message)


# ------------------------------------------------------------------------------
# Spacing of the top layer
# ------------------------------------------------------------------------------

def layer_spacing(tech_lef, layer, width):
    """Spacing that a wire of this width needs on the layer, in um."""
    text = Path(tech_lef).read_text()
    body = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (layer, layer), text, re.S | re.M)
    if not body:
        fail("no layer %s in %s" % (layer, tech_lef))
    body = re.sub(r"#[^\n]*", "", body.group(1))
    spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]

    # Widest row of the parallel run table at or below the width, at its
    # longest run, since the straps run the full height
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
    if table:
        rows = re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1))
        if not rows:
            fail("unread spacing table of %s in %s" % (layer, tech_lef))
        fitting = [[float(value) for value in values.split()] for row_width, values in rows
                   if float(row_width) <= width + 1e-9]
        if fitting:
            spacings.append(max(fitting[-1]))
    if not spacings:
        fail("no spacing of %s in %s" % (layer, tech_lef))
    return max(spacings)


# ------------------------------------------------------------------------------
# Obstruction cut around the supply pins
# ------------------------------------------------------------------------------

def units(word):
    return round(float(word) * DATABASE_UNITS)


def microns(value):
    return ("%.3f" % (value / DATABASE_UNITS)).rstrip("0").rstrip(".")


def subtract(box, hole):
    """The parts of box outside hole, as up to four boxes."""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    parts = []
    if hx1 > x1:
        parts.append((x1, y1, hx1, y2))
    if hx2 < x2:
        parts.append((hx2, y1, x2, y2))
    left, right = max(x1, hx1), min(x2, hx2)
    if hy1 > y1:
        parts.append((left, y1, right, hy1))
    if hy2 < y2:
        parts.append((left, hy2, right, y2))
    return parts


def cut_obstructions(lines, layer, holes):
    """The obstruction rectangles of the layer with the holes taken out."""
    output = []
    section = None
    current = None
    pieces = 0
    for line in lines:
        words = line.split()
        if line.startswith("  OBS"):
            section = "OBS"
        elif section and line.startswith("  END"):
            section = None
        if section == "OBS" and words[:1] == ["LAYER"]:
            current = words[1]
        if section != "OBS" or current != layer or words[:1] != ["RECT"]:
            output.append(line)
            continue
        match = RECT.match(line)
        boxes = [tuple(units(word) for word in match.groups()[1:])]
        for hole in holes:
            boxes = [part for box in boxes for part in subtract(box, hole)]
        for box in sorted(boxes):
            output.append("%sRECT  %s ;" % (match.group(1), " ".join(microns(value) for value in box)))
        pieces += len(boxes)
    return output, pieces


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
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the spacing rules")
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
    supply_shapes = []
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
                supply_shapes.append(tuple(units(word) for word in text.split()[1:5]))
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

    # The chip reaches the supply pins on the top layer, so its obstruction
    # is cut around each pin by the spacing that the pin's width needs. No
    # other metal of the block lies that close to a pin, and the gap is too
    # narrow for a wire of the chip, so signal routing stays out of the block.
    outline = (0, 0, units(size_words[0]), units(size_words[1]))
    holes = []
    spacings = set()
    for x1, y1, x2, y2 in supply_shapes:
        width = min(x2 - x1, y2 - y1) / DATABASE_UNITS
        spacing = units(layer_spacing(args.tech_lef, TOP_LAYER, width))
        spacings.add(spacing)
        holes.append((max(x1 - spacing, outline[0]), max(y1 - spacing, outline[1]),
                      min(x2 + spacing, outline[2]), min(y2 + spacing, outline[3])))
    output, pieces = cut_obstructions(output, TOP_LAYER, holes)
    if not pieces:
        fail("no %s obstruction to cut" % TOP_LAYER)
    print("clip_abstract: %s obstruction cut around %d supply pin shapes, %s um clear, %d rectangles left" % (
        TOP_LAYER, len(holes), " ".join(microns(value) for value in sorted(spacings)), pieces))
    args.lef.write_text("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
