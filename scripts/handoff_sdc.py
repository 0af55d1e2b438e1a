#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py
# Stand-alone hand-off SDC from a mode's constraints
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

RULE = "# " + "-" * 78
BANNER = "# " + "=" * 78

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_groups", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_timing_derate", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_fanout",
    "set_max_capacitance",
}
OBJECT_QUERIES = ("get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells",
                  "all_inputs", "all_outputs")
SIGNOFF_SOURCE = re.compile(r"^source\s+\S*/signoff/sdc\.tcl$")
REFERENCE_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
OBJECT_SET = re.compile(r"^set\s+(\w+)\s+(\[(%s)\b.*\])$" % "|".join(OBJECT_QUERIES), re.S)
REFERENCE_USE = re.compile(r"\{\*\}\$(\w+)")
VARIABLE_USE = re.compile(r"\$(\w+)")
GLOBAL_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+(\d+(?:\.\d+)?)$")
BOUND = re.compile(r"(-max|-min)(\s+)(-?\d+(?:\.\d+)?)\b")
HELD_HIGH = re.compile(r"^set_case_analysis\s+1\s+\[get_ports\s+\{?(\w+)\}?\]$")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit("handoff_sdc: %s" % message)


# ------------------------------------------------------------------------------
# Source reading
# ------------------------------------------------------------------------------

def balanced(text):
    return text.count("{") == text.count("}") and text.count("[") == text.count("]")


def statements(lines):
    """Comment lines, blank lines and whole commands, in order."""
    pending = []
    for number, line in enumerate(lines, 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            yield number, line, False
            continue
        pending.append(line)
        joined = "\n".join(pending)
        if balanced(joined) and not joined.endswith("\\"):
            yield number, joined, True
            pending = []
    if pending:
        fail("unbalanced command at the end of the file")


def sections(lines):
    """The file as (title, body lines), split at ruled titles."""
    parts = [(None, [])]
    index = 0
    while index < len(lines):
        if lines[index] == RULE and index + 2 < len(lines) and lines[index + 2] == RULE:
            parts.append((lines[index + 1][2:].strip(), []))
            index += 3
            continue
        parts[-1][1].append(lines[index])
        index += 1
    return parts


def read_arrivals(path):
    means = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, value = line.split()
            means[name] = float(value)
    if not means:
        fail("no clock in %s" % path)
    return means


# ------------------------------------------------------------------------------
# Rewriting
# ------------------------------------------------------------------------------

def flatten(text):
    return re.sub(r"\s+", " ", text).strip()


def rewrite(command, objects, references, means, derates):
    name = command.split()[0]
    if name not in SDC_COMMANDS:
        fail("command %s is not plain SDC: %s" % (name, flatten(command)))

    clock = None
    used = set(REFERENCE_USE.findall(command))
    for variable in used:
        if variable not in references:
            fail("{*}$%s is not a port reference" % variable)
    if len(used) > 1:
        fail("two port references in one command: %s" % flatten(command))
    if used:
        variable = used.pop()
        clock = references[variable]
        command = command.replace("{*}$%s" % variable, "-clock %s" % clock)

    def objects_of(match):
        if match.group(1) not in objects:
            fail("$%s is not set in the file" % match.group(1))
        return objects[match.group(1)]
    command = VARIABLE_USE.sub(objects_of, command)
    if "$" in command or "{*}" in command:
        fail("unresolved substitution in %s" % flatten(command))

    if clock is None:
        return command
    if name not in ("set_input_delay", "set_output_delay"):
        fail("%s with a port reference" % name)
    bounds = BOUND.findall(command)
    if len(bounds) != 1:
        fail("a port delay needs exactly one of -max and -min: %s" % flatten(command))

    # Inputs arrive the clock arrival later than the edge, and outputs are
    # sampled that much later, which shortens their external delay. The
    # arrival takes the derate of the side that each check reads, late for
    # the launch of an input's setup and the capture of an output's hold.
    if name == "set_input_delay":
        sign, sides = 1, {"-max": "late", "-min": "early"}
    else:
        sign, sides = -1, {"-max": "early", "-min": "late"}
    def shifted(match):
        arrival = means[clock] * derates[sides[match.group(1)]]
        return "%s%s%.1f" % (match.group(1), match.group(2), float(match.group(3)) + sign * arrival)
    return BOUND.sub(shifted, command)


def align_delays(lines):
    """Port delays of one group in columns."""
    pattern = re.compile(r"^(set_(?:input|output)_delay)\s+(-clock \S+)\s+(-max|-min)\s+(\S+)\s+(.*)$")
    output, group = [], []
    for line in lines + [None]:
        match = pattern.match(line) if line is not None else None
        if match:
            group.append(match.groups())
            continue
        if group:
            width = max(len(fields[3]) for fields in group)
            output += ["%-16s %s %s %-*s %s" % (name, clock, bound, width, value, rest)
                       for name, clock, bound, value, rest in group]
            group = []
        if line is not None:
            output.append(line)
    return output


def reference_section(references, means, corner, other_files):
    clocks = sorted(set(references.values()))
    table = ["#   %-10s %12s" % ("clock", "%s mean" % corner)]
    table += ["#   %-10s %9.2f ps" % (clock, means[clock]) for clock in clocks]
    return [
        "",
        "# Port budgets count from the mean clock arrival at the registers, which",
        "# is written into every port delay below. Input delays add it, and output",
        "# delays subtract it, since an output is sampled that much after the edge.",
        "# The arrival carries the derate of the side that each check reads: late",
        "# for maximum input and minimum output delays, early for the others.",
        "# This file is for %s only, and the other corners have their own files" % corner,
        "# (%s)." % " and ".join(other_files),
        "# Means at %s on the final layout, before derating:" % corner,
        "#",
    ] + table + [""]


def name_of(command):
    return command.split()[0]


def freed_gate_enable(port):
    return [
        "",
        "# This file leaves %s free all the same. A timer that holds the test" % port,
        "# enable of the clock gates at 1 drops their clock arc, so the registers",
        "# behind them would go untimed. Left free, every shift path is timed, and",
        "# the functional paths as well at the shift period.",
        "#",
        "# In shift mode %s stays at 1, which the shift testbench asserts at" % port,
        "# every rising clock edge of the shift (tests/scan/scan_shift_tb.sv), so",
        "# its path through the gates that hold scan_out low never switches there.",
        "# It is taken out, since freeing the port for the clock gates is the only",
        "# reason the path is seen.",
        "set_false_path -from [get_ports %s] -to [get_ports {scan_out[*]}]" % port,
    ]


def generate(source, out_name, means, corner, gate_enable, generator):
    # The banner may hold more lines after the name and the description,
    # such as the grade of a generated file, which the hand-off file leaves out
    lines = source.read_text().splitlines()
    end = lines.index(BANNER, 1) if lines[:1] == [BANNER] and BANNER in lines[1:] else -1
    if end < 3:
        fail("%s does not start with a ruled banner" % source)
    description = lines[2][2:].strip()
    body = lines[end + 1:]
    suffix = "_%s.sdc" % corner
    if not out_name.endswith(suffix):
        fail("%s does not end in %s" % (out_name, suffix))
    other_files = [out_name[:-len(suffix)] + "_%s.sdc" % tag for tag in CORNERS if tag != corner]

    objects, references, derates = {}, {}, {}
    kept = []
    freed_at = None
    for number, text, is_command in statements(body):
        if not is_command:
            kept.append(text)
            continue
        stripped = text.strip()
        if SIGNOFF_SOURCE.match(stripped):
            continue
        match = REFERENCE_SET.match(stripped)
        if match:
            references[match.group(1)] = match.group(2)
            if match.group(2) not in means:
                fail("no %s mean of %s" % (corner, match.group(2)))
            kept.append(None)
            continue

        # The kit's clock gate loses its clock arc in a plain timer when its
        # test enable is held at 1
        match = HELD_HIGH.match(stripped)
        if match and match.group(1) == gate_enable:
            freed_at = len(kept)
            continue
        match = OBJECT_SET.match(stripped)
        if match:
            objects[match.group(1)] = flatten(match.group(2))
            continue
        if stripped.startswith(("set ", "source ", "proc ")):
            fail("line %d: %s" % (number + end + 1, flatten(stripped)))
        match = GLOBAL_DERATE.match(stripped)
        if match:
            derates[match.group(1)] = float(match.group(2))
        if name_of(stripped) in ("set_input_delay", "set_output_delay") and len(derates) != 2:
            fail("line %d: a port delay before the early and late derates" % (number + end + 1))
        kept.append(rewrite(text, objects, references, means, derates))

    # The freed enable gets its own group after the rest of its mode settings
    if freed_at is not None:
        end = next((index for index in range(freed_at, len(kept)) if kept[index] == ""), len(kept))
        kept[end:end] = freed_gate_enable(gate_enable)

    # Flatten multi-line commands and give the reference section its table
    flat = []
    for text in kept:
        if text is not None and "\n" in text:
            text = flatten(text)
        flat.append(text)
    output = []
    for title, part in sections(flat):
        if title is not None:
            output += [RULE, "# " + title, RULE]
        if None in part:
            output += reference_section(references, means, corner, other_files)
            continue
        output += part

    # One blank line between groups
    tidy = []
    for line in output:
        if line == "" and (not tidy or tidy[-1] == ""):
            continue
        tidy.append(line)
    while tidy and tidy[-1] == "":
        tidy.pop()
    tidy = align_delays(tidy)

    subject = re.sub(r"\s+of\s+\S+$", "", description)
    header = [
        BANNER,
        "# " + out_name,
        "# Hand-off %s at %s" % (subject[0].lower() + subject[1:], corner),
        BANNER,
        "",
        "# Generated by %s from %s" % (generator, source.as_posix()),
        "# and the mean clock arrivals at %s of the final layout. Edit the source," % corner,
        "# not this file.",
    ]
    if tidy and tidy[0] != "":
        header.append("")
    return "\n".join(header + tidy) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a stand-alone hand-off SDC for one corner")
    parser.add_argument("--sdc", required=True, type=Path, help="constraints of the mode")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--arrival", required=True, help="mean clock arrivals at the corner")
    parser.add_argument("--gate-enable", help="test enable port of the clock gates")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = generate(args.sdc, args.out.name, read_arrivals(args.arrival), args.corner, args.gate_enable,
                    "scripts/handoff_sdc.py")
    args.out.write_text(text)
    print("handoff_sdc: wrote %s" % args.out)


if __name__ == "__main__":
    main()
