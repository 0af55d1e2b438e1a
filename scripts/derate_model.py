#!/usr/bin/env python3
# ==============================================================================
# derate_model.py
# Design derates on the timing model's delay arcs
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

GLOBAL_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+(\d+(?:\.\d+)?)\s*$", re.M)
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
DELAY_TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{")
VALUES = re.compile(r"values\s*\(([^;]*?)\)\s*;", re.S)
NOTE = "/* Clock-to-output and combinational delays carry the derates -early %s -late %s. */"


def fail(message):
    sys.exit("derate_model: %s" % message)


def read_derates(path):
    found = dict((side, value) for side, value in GLOBAL_DERATE.findall(Path(path).read_text()))
    if set(found) != {"early", "late"}:
        fail("%s has no global early and late derate" % path)
    return found


def closing(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces after offset %d" % start)


def number(value):
    return ("%.2f" % value).rstrip("0").rstrip(".")


def scaled_values(match, factor):
    rows = re.findall(r'"([^"]*)"', match.group(1))
    if not rows:
        fail("a delay table without values")
    text = match.group(0)
    for row in rows:
        new = ",".join(number(float(value) * factor) for value in row.split(","))
        text = text.replace('"%s"' % row, '"%s"' % new, 1)
    return text


def scale_group(group, factor):
    """Every cell_rise and cell_fall table of one timing group, times factor."""
    output, position, tables = [], 0, 0
    for match in DELAY_TABLE.finditer(group):
        if match.start() < position:
            continue
        end = closing(group, match.start())
        body = VALUES.sub(lambda values: scaled_values(values, factor), group[match.start():end], count=1)
        output += [group[position:match.start()], body]
        position = end
        tables += 1
    output.append(group[position:])
    return "".join(output), tables


def derate(path, derates):
    text = Path(path).read_text()
    note = NOTE % (derates["early"], derates["late"])
    if "carry the derates" in text:
        fail("%s is already derated" % path)

    # The writer puts the early times of an arc in the group that has an
    # sdf_cond and the late times in the one without
    output, position = [], 0
    counts = {"early": 0, "late": 0}
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = closing(text, match.start())
        group = text[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind:
            fail("%s: a timing group without timing_type near offset %d" % (path, match.start()))
        if kind.group(1) not in DELAY_ARCS:
            if DELAY_TABLE.search(group) and not kind.group(1).endswith("clock_tree_path"):
                fail("%s: delay tables under timing_type %s" % (path, kind.group(1)))
            continue
        side = "early" if re.search(r"\bsdf_cond\s*:", group) else "late"
        group, tables = scale_group(group, float(derates[side]))
        if tables == 0:
            fail("%s: a %s arc without delay tables near offset %d" % (path, kind.group(1), match.start()))
        output += [text[position:match.start()], group]
        position = end
        counts[side] += 1
    output.append(text[position:])
    if counts["late"] == 0 or counts["early"] == 0:
        fail("%s: %d early and %d late delay arcs, expected both" % (path, counts["early"], counts["late"]))

    text = "".join(output)
    header = re.search(r"^\s*library\s*\([^)]*\)\s*\{\n", text, re.M)
    if not header:
        fail("%s has no library group" % path)
    text = text[:header.end()] + "  " + note + "\n" + text[header.end():]
    Path(path).write_text(text)
    print("derate_model: %s, %d early arcs times %s, %d late arcs times %s" % (
        path, counts["early"], derates["early"], counts["late"], derates["late"]))


def main():
    parser = argparse.ArgumentParser(description="Apply the design derates to a timing model's delay arcs")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written from")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    derates = read_derates(args.sdc)
    for path in args.liberty:
        derate(path, derates)


if __name__ == "__main__":
    main()
