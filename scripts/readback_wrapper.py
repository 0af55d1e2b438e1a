#!/usr/bin/env python3
# ==============================================================================
# readback_wrapper.py
# Wrapper netlist and slack comparison for the view read-back
# ==============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

from check_views import groups

REGISTER_CELL = "DFFHQNx1_ASAP7_75t_R"
DRIVE_CELL = "BUFx4_ASAP7_75t_R"
CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")

NUMBER = r"(-?\d+(?:\.\d+)?)"
PIN_LINE = re.compile(r"^\s*%s\s+%s\s+[\^v]\s+(\S+) \(([^)]*)\)\s*$" % (NUMBER, NUMBER))
EDGE_LINE = re.compile(r"^\s*%s\s+%s\s+clock \S+ \((?:rise|fall) edge\)\s*$" % (NUMBER, NUMBER))
TREE_LINE = re.compile(r"^\s*%s\s+%s\s+macro clock tree delay\s*$" % (NUMBER, NUMBER))
REQUIRED_LINE = re.compile(r"^\s*%s\s+data required time\s*$" % NUMBER)
SLACK_LINE = re.compile(r"^\s*%s\s+slack \((?:MET|VIOLATED)\)\s*$" % NUMBER)
TOOL_MESSAGE = re.compile(r"\[(WARNING|ERROR)\b|^(Warning|Error):")


def fail(message):
    sys.exit("readback_wrapper: %s" % message)


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def read_ports(path):
    """Direction and width of each port of the top module, by name."""
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(?:\d+)\]\s+)?([^;]+);",
                                             text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(width) + 1 if width else 0)
    if not ports:
        fail("no ports in %s" % path)
    return ports


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def direction_of(port, ports):
    if base(port) not in ports:
        fail("%s is no port of the block" % port)
    return ports[base(port)][0]


def sdc_pattern(word):
    return re.compile("^%s$" % re.escape(word).replace(r"\*", ".*").replace(r"\?", "."))


def port_clocks(path):
    """Clock pin of each port pattern of the hand-off SDC, as (pattern, clock pin)."""
    text = Path(path).read_text()
    pins = dict(re.findall(r"^create_clock -name (\S+) .*\[get_ports \{?(\S+?)\}?\]$", text, re.M))
    found = []
    for clock, words in re.findall(r"^set_(?:input|output)_delay\s+-clock (\S+) .*\[get_ports (\{[^}]*\}|\S+)\]$",
                                   text, re.M):
        if clock not in pins:
            fail("clock %s of %s has no create_clock" % (clock, path))
        found += [(sdc_pattern(word), pins[clock]) for word in words.strip("{}").split()]
    if not found:
        fail("no port delay in %s" % path)
    return found


def clock_of(port, clocks):
    matches = {pin for pattern, pin in clocks if pattern.match(port)}
    if len(matches) != 1:
        fail("%s is timed against %s in the hand-off SDC" % (port, " and ".join(sorted(matches)) or "no clock"))
    return matches.pop()


def budget_groups(path, mode):
    groups_found = []
    for group in tomllib.loads(Path(path).read_text())["timing"]["port"]:
        if mode in group.get("modes", [mode]):
            groups_found.append(group)
    return groups_found


def budget_of(port, direction, budgets):
    for group in budgets:
        if any(sdc_pattern(name).match(port) for name in group["name"]):
            return " ".join(group["name"]), group["%s_ns" % direction][1] * 1000.0
    fail("%s is in no budget group of the mode" % port)


def interface(port):
    """Port group of the summary: the name up to its first underscore, s_axil as one."""
    match = re.match(r"(s_axil|[a-z]+)_", port)
    return match.group(1) if match else base(port)


def clock_tree_delays(path, clocks):
    """Minimum and maximum clock tree delay of each clock pin at zero transition."""
    text = Path(path).read_text()
    cells = groups(text, "cell")
    if len(cells) != 1:
        fail("%s holds %d cells, not one" % (path, len(cells)))
    delays = {}
    for name, body in groups(cells[0][1], "pin"):
        if name not in clocks:
            continue
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", timing)
            rise = re.search(r"cell_rise\((\w+)\)\s*\{\s*values\(\s*\"([^\"]*)\"", timing)
            if not kind or not rise:
                continue
            template = re.search(r"lu_table_template\(%s\)\s*\{[^}]*index_1\(\"([^\"]*)\"\)" % rise.group(1), text)
            if not template or float(template.group(1).split(",")[0]) != 0.0:
                fail("the clock tree delay of %s in %s starts at no zero transition" % (name, path))
            delays[(name, kind.group(1))] = float(rise.group(2).split(",")[0])
    for name in clocks:
        for side in ("min", "max"):
            if (name, side) not in delays:
                fail("%s has no %s_clock_tree_path in %s" % (name, side, path))
    return delays


# ------------------------------------------------------------------------------
# Wrapper netlist
# ------------------------------------------------------------------------------

def identifier(port):
    return re.sub(r"\W+", "_", port).strip("_")


def report_ports(path):
    """Ports of a read-back report, in its order."""
    ports = []
    for port, _, _ in read_reports(path):
        if port not in ports:
            ports.append(port)
    if not ports:
        fail("no port paths in %s" % path)
    return ports


def write_netlist(args):
    ports = read_ports(args.netlist)
    clocks = port_clocks(args.sdc)
    budgets = budget_groups(args.limits, args.mode)
    chosen = report_ports(args.block)

    # At least one input and one output of every budget group of the mode
    covered = set()
    for port in chosen:
        direction = direction_of(port, ports)
        covered.add((budget_of(port, direction, budgets)[0], direction))
    for group in budgets:
        name = " ".join(group["name"])
        if name == "*":
            continue
        for direction in ("input", "output"):
            if (name, direction) not in covered:
                fail("no %s of the budget group %s among the ports" % (direction, name))

    inputs = [port for port in chosen if direction_of(port, ports) == "input"]
    outputs = [port for port in chosen if direction_of(port, ports) == "output"]
    clock_pins = sorted({pin for _, pin in clocks})
    connected = sorted({base(port) for port in chosen} | set(clock_pins))

    lines = [
        "// Generated by scripts/readback_wrapper.py from the hand-off netlist, SDC",
        "// and read-back report. Edit the read-back, not this file.",
        "",
        "module %s_wrapper (%s, launch_d, capture_q);" % (args.top, ", ".join(clock_pins)),
        "",
    ]
    lines += ["  input %s;" % pin for pin in clock_pins]
    lines += ["  input [%d:0] launch_d;" % (len(inputs) - 1), "  output [%d:0] capture_q;" % (len(outputs) - 1), ""]
    for name in connected:
        if name in clock_pins:
            continue
        width = ports[name][1]
        lines.append("  wire %s%s;" % ("[%d:0] " % (width - 1) if width else "", name))
    lines += ["  wire launch_%s_qn;" % identifier(port) for port in inputs]
    lines.append("")

    for index, port in enumerate(inputs):
        name = identifier(port)
        lines += [
            "  %s launch_%s (.CLK(%s), .D(launch_d[%d]), .QN(launch_%s_qn));" % (
                REGISTER_CELL, name, clock_of(port, clocks), index, name),
            "  %s drive_%s (.A(launch_%s_qn), .Y(%s));" % (DRIVE_CELL, name, name, port),
        ]
    for index, port in enumerate(outputs):
        lines.append("  %s capture_%s (.CLK(%s), .D(%s), .QN(capture_q[%d]));" % (
            REGISTER_CELL, identifier(port), clock_of(port, clocks), port, index))
    lines.append("")

    lines.append("  %s block (" % args.top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in connected))
    lines += ["  );", "", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    Path(args.port_list).write_text("\n".join(chosen) + "\n")
    print("readback_wrapper: %s with %d launch and %d capture registers around %s" % (
        args.out, len(inputs), len(outputs), args.top))


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def read_reports(path):
    """Report lines by port, check and edge."""
    reports = {}
    key = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["####", "clock"]:
            key = None
        elif words[:1] == ["####"]:
            key = tuple(words[1:4])
            reports[key] = []
        elif key:
            reports[key].append(line)
    return reports


def path_figures(lines, pin, clock_pins):
    """Slack, data arrival at the pin, required time and clock pin arrival of one report."""
    figures = {"arrival": None, "required": None, "slack": None, "clock_pin": None, "clock": None,
               "tree": None}
    edge = 0.0
    arrived = False
    for line in lines:
        match = EDGE_LINE.match(line)
        if match:
            edge = float(match.group(2))
            continue
        match = PIN_LINE.match(line)
        if match:
            name, cell = match.group(3), match.group(4)
            if name == pin and not arrived:
                figures["arrival"] = float(match.group(2))
            elif name in clock_pins and cell == "in":
                figures["clock"] = name
                figures["clock_pin"] = float(match.group(2)) - edge
            continue
        if "data arrival time" in line:
            arrived = True
        # Printed as negative for setup and positive for hold, and taken
        # off the required time in both
        match = TREE_LINE.match(line)
        if match:
            figures["tree"] = abs(float(match.group(1)))
        match = REQUIRED_LINE.match(line)
        if match and figures["required"] is None:
            figures["required"] = float(match.group(1))
        match = SLACK_LINE.match(line)
        if match:
            figures["slack"] = float(match.group(1))
    return figures


def compare(args):
    ports = read_ports(args.netlist)
    budgets = budget_groups(args.limits, args.mode)
    trees = clock_tree_delays(args.liberty, args.clocks)
    block = read_reports(args.block)
    wrapper = read_reports(args.wrapper)
    chosen = report_ports(args.block)
    label = "readback_wrapper %s %s %s" % (args.grade, args.mode, args.corner)
    failures = []

    for number, line in enumerate(Path(args.log).read_text().splitlines(), 1):
        if TOOL_MESSAGE.search(line):
            failures.append("wrapper session line %d: %s" % (number, line.strip()))
    for port in Path(args.port_list).read_text().split():
        if port not in chosen:
            failures.append("%s: a wrapper port without a port delay in the %s read-back" % (port, args.mode))

    header = "%-18s %6s %-5s %-4s %8s %9s %9s %9s %9s %9s %7s" % (
        "port", "budget", "check", "edge", "tree", "t SDC", "t wrapper", "block", "expected", "wrapper", "diff")
    table = [
        "%s: block slack from the hand-off SDC read-back, wrapper slack from the LEF" % label,
        "and Liberty, at most %.1f ps more or %.1f ps less than expected. t is the arrival at an" % (
            args.tolerance, args.pessimism),
        "input or the required time at an output, from the clock edge at the clock pin of the block, in ps.",
        "",
        header,
        "-" * len(header),
    ]

    # Paths whose model is known to be optimistic, with their own bound
    allowed = {}
    for entry in args.allow:
        fields = entry.split(":")
        if len(fields) != 3 or fields[1] not in CHECKS:
            fail("--allow %s is not PORT:CHECK:PS" % entry)
        allowed[(fields[0], fields[1])] = float(fields[2])
    used = set()

    # Ports that the mode holds constant in the block, while the model keeps
    # their arcs, which carry no condition
    model_only = set()
    for entry in args.wrapper_only:
        fields = entry.split(":")
        if len(fields) != 2:
            fail("--wrapper-only %s is not MODE:PORT" % entry)
        if fields[0] == args.mode:
            model_only.add(fields[1])
    model_only_used = set()

    kinds = {}
    interfaces = {}
    unpathed = 0
    only_in_wrapper = 0
    for port in chosen:
        direction = direction_of(port, ports)
        _, budget = budget_of(port, direction, budgets)
        for check in CHECKS:
            for edge in EDGES:
                key = (port, check, edge)
                if key not in wrapper:
                    failures.append("%s %s %s: not in the wrapper report" % key)
                    continue
                flat = path_figures(block[key], port, args.clocks)
                top = path_figures(wrapper[key], "%s/%s" % (args.instance, port), [])
                if flat["slack"] is None and top["slack"] is None:
                    unpathed += 1
                    table.append("%-18s %6.0f %-5s %-4s %s" % (port, budget, check, edge, "no path in either"))
                    continue
                listed = next((name for name in (port, base(port)) if name in model_only), None)
                if flat["slack"] is None and listed:
                    only_in_wrapper += 1
                    model_only_used.add(listed)
                    table.append("%-18s %6.0f %-5s %-4s %s %+.1f" % (
                        port, budget, check, edge, "constant in the block, wrapper slack", top["slack"]))
                    continue
                if flat["slack"] is None or top["slack"] is None:
                    side = "block" if flat["slack"] is None else "wrapper"
                    failures.append("%s %s %s: no constrained path in the %s report" % (port, check, edge, side))
                    table.append("%-18s %6.0f %-5s %-4s %s" % (port, budget, check, edge, "missing in the %s" % side))
                    continue
                if flat["clock_pin"] is None:
                    failures.append("%s %s %s: no clock pin arrival in the block report" % (port, check, edge))
                    continue
                measure = "arrival" if direction == "input" else "required"
                if flat[measure] is None or top[measure] is None:
                    failures.append("%s %s %s: no %s time at the pin" % (port, check, edge, measure))
                    continue

                # The timer moves the block's clock pin ahead of the ideal
                # edge by the Liberty's clock tree delay at zero transition,
                # whatever the clock's transition: the minimum on the capture
                # side of setup and the launch side of hold, else the maximum
                capture = direction == "input"
                side = "min" if (check == "setup") == capture else "max"
                tree = trees[(flat["clock"], side)]
                if capture and (top["tree"] is None or abs(top["tree"] - tree) > 0.01):
                    failures.append("%s %s %s: the timer's clock tree delay %s is not the Liberty's %.3f" % (
                        port, check, edge, "missing" if top["tree"] is None else "%.3f" % top["tree"], tree))

                in_sdc = flat[measure] - flat["clock_pin"]
                in_wrapper = top[measure] + tree
                later_is_worse = (check == "setup") == capture
                shift = in_sdc - in_wrapper if later_is_worse else in_wrapper - in_sdc
                expected = flat["slack"] + shift
                difference = top["slack"] - expected
                kinds.setdefault("%s %s" % (direction, check), []).append((difference, port, edge))
                interfaces.setdefault(interface(port), []).append((difference, port, check, edge))
                # More wrapper slack than expected means a model that
                # hides some of the block's own delay from the chip
                mark = ""
                bound = args.tolerance
                for name in (port, base(port)):
                    if (name, check) in allowed:
                        bound = allowed[(name, check)]
                        used.add((name, check))
                        mark = "  allowed %.1f" % bound
                        break
                if difference > bound or difference < -args.pessimism:
                    failures.append("%s %s %s: wrapper slack %.1f ps, %.1f ps from the expected %.1f ps" % (
                        port, check, edge, top["slack"], difference, expected))
                    mark += "  FAIL"
                table.append("%-18s %6.0f %-5s %-4s %8.1f %9.1f %9.1f %+9.1f %+9.1f %+9.1f %+7.1f%s" % (
                    port, budget, check, edge, tree, in_sdc, in_wrapper, flat["slack"], expected, top["slack"],
                    difference, mark))
    Path(args.table).write_text("\n".join(table) + "\n")

    # Wrapper slack less the expected one, by kind of path and port group
    compared = sum(len(rows) for rows in kinds.values())
    print("%s: %d ports, %d paths compared, %d port edges without a path in either, %d in the wrapper only" % (
        label, len(chosen), compared, unpathed, only_in_wrapper))
    print("%-14s %6s %9s %9s   %s" % ("paths", "count", "lowest", "highest", "highest at"))
    for kind in ("input setup", "input hold", "output setup", "output hold"):
        rows = sorted(kinds.get(kind, []))
        if not rows:
            print("%-14s %6d" % (kind, 0))
            continue
        print("%-14s %6d %+9.1f %+9.1f   %s %s" % (kind, len(rows), rows[0][0], rows[-1][0], rows[-1][1], rows[-1][2]))
    print("%-14s %6s %9s %9s   %s" % ("ports", "count", "lowest", "highest", "highest at"))
    for name in sorted(interfaces):
        rows = sorted(interfaces[name])
        print("%-14s %6d %+9.1f %+9.1f   %s %s %s" % (
            name, len(rows), rows[0][0], rows[-1][0], rows[-1][1], rows[-1][2], rows[-1][3]))
    for name, check in sorted(allowed):
        if (name, check) not in used:
            failures.append("--allow %s:%s matches no compared path" % (name, check))
        else:
            print("allowed: %s %s up to %.1f ps above the expected slack" % (name, check, allowed[(name, check)]))
    for name in sorted(model_only):
        if name not in model_only_used:
            failures.append("--wrapper-only %s:%s matches no path that only the wrapper has" % (args.mode, name))
        else:
            print("wrapper only: %s, constant in the block's %s mode" % (name, args.mode))
    print("full table in %s" % args.table)
    print()

    shown = 50
    for text in failures[:shown]:
        print("FAIL  %s" % text)
    if len(failures) > shown:
        print("FAIL  ... and %d more, listed in the table" % (len(failures) - shown))
    if failures:
        print("%s: FAIL, %d failed" % (label, len(failures)))
        return 1
    print("%s: PASS, %d paths at most %.1f ps above (%d allowed further) and %.1f ps below the expected slack" % (
        label, compared, args.tolerance, len(allowed), args.pessimism))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Read-back of the hand-off views in a wrapper")
    steps = parser.add_subparsers(dest="step", required=True)
    netlist = steps.add_parser("netlist", help="write the wrapper netlist")
    netlist.add_argument("--netlist", required=True, help="hand-off netlist of the block")
    netlist.add_argument("--sdc", required=True, help="hand-off SDC of the mode")
    netlist.add_argument("--mode", required=True)
    netlist.add_argument("--limits", required=True)
    netlist.add_argument("--top", default="winch_csa")
    netlist.add_argument("--block", required=True, help="port paths of the block read-back")
    netlist.add_argument("--out", required=True)
    netlist.add_argument("--port-list", required=True, help="ports of the wrapper, one a line")
    check = steps.add_parser("compare", help="compare the wrapper's slacks with the block's")
    check.add_argument("--grade", required=True, help="configuration prefix of the grade")
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--netlist", required=True, help="hand-off netlist of the block")
    check.add_argument("--limits", required=True)
    check.add_argument("--liberty", required=True, help="hand-off Liberty of the corner")
    check.add_argument("--clock", dest="clocks", action="append", required=True)
    check.add_argument("--instance", default="block")
    check.add_argument("--block", required=True, help="port paths of the block read-back")
    check.add_argument("--wrapper", required=True, help="port paths of the wrapper")
    check.add_argument("--port-list", required=True, help="ports of the wrapper, one a line")
    check.add_argument("--log", required=True, help="log of the wrapper session")
    check.add_argument("--tolerance", type=float, required=True, help="ps of wrapper slack above the expected")
    check.add_argument("--pessimism", type=float, required=True, help="ps of wrapper slack below the expected")
    check.add_argument("--table", required=True, help="file for the table of every path")
    check.add_argument("--allow", action="append", default=[], help="PORT:CHECK:PS, a wider bound for a port or bus")
    check.add_argument("--wrapper-only", action="append", default=[],
                       help="MODE:PORT, a port or bus that the mode holds constant in the block")
    args = parser.parse_args()
    if args.step == "netlist":
        write_netlist(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
