#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off LEF and Liberty against the netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_stack import layer_rank
from clip_abstract import layer_spacing

TOP_LAYER = "M7"
EDGE_TOLERANCE = 0.001
OUTLINE_TOLERANCE = 1e-6
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_", "non_seq_")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "three_state")
BRACE = re.compile(r"[{}]")


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print("FAIL  %s" % text)

    def ok(self, text):
        print("ok    %s" % text)

    def note(self, text):
        print("note  %s" % text)

    def close(self):
        print("%s: %s, %d failed" % (self.name, "FAIL" if self.failures else "PASS", len(self.failures)))
        return 1 if self.failures else 0


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.split(":"))
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


def read_netlist(path):
    """Ports of the top module with their direction, and the cell connections."""
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?([^;]+);",
                                             text, re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), width):
                ports[bit] = direction
    if not ports:
        raise SystemExit("check_views: no ports in %s" % path)
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit("check_views: %s has assign statements, which this check does not follow" % path)
    instances = re.findall(r"^\s*(\w+)\s+(\S+)\s*\((\s*\..*?)\);", text, re.M | re.S)
    connections = [(cell, name, dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)))
                   for cell, name, body in instances]
    return ports, connections


def unused_ports(ports, connections):
    """Inputs that reach no cell, and outputs that a tie cell drives through buffers."""
    connected = set()
    drivers = {}
    for cell, name, pins in connections:
        for pin, net in pins.items():
            connected.add(net)
            if pin in ("Y", "H", "L"):
                drivers[net] = (cell, pins)
    unread = {port for port, direction in ports.items() if direction == "input" and port not in connected}
    constant = set()
    for port, direction in ports.items():
        net = port
        while direction == "output" and net in drivers:
            cell, pins = drivers[net]
            if cell.startswith("TIE"):
                constant.add(port)
                break
            if not cell.startswith(("BUF", "HB")):
                break
            net = pins.get("A")
    return unread, constant


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def expand(words):
    ports = []
    for word in words:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            ports += ["%s[%d]" % (bus, bit) for bit in range(first, last + step, step)]
        else:
            ports.append(word)
    return ports


def read_pin_order(path):
    spans = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge, start, end, *words = line.split()
        for port in expand(words):
            spans[port] = (edge, float(start), float(end))
    return spans


def read_shapes(body, owner):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(float(value) for value in words[1:5])))
        elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
            raise SystemExit("check_views: %s in %s, which this check does not read" % (words[0], owner))
    return shapes


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit("check_views: no MACRO in %s" % path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", macro.group(2), re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", macro.group(2), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": read_shapes(body, name)}
    obstructions = []
    for body in re.findall(r"^  OBS\n(.*?)^  END[ \t]*$", macro.group(2), re.S | re.M):
        obstructions += read_shapes(body, "OBS")
    layers = set(re.findall(r"^\s*LAYER (\S+)", text, re.M))
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, obstructions, layers


def check_stamp(report, path, stamp):
    with open(path) as handle:
        first = handle.readline().strip()
    if stamp in first:
        report.ok("%s: first line is the project's stamp" % Path(path).name)
    else:
        report.fail("%s: first line is not the project's stamp: %s" % (Path(path).name, first[:80]))


def pin_edge(shapes, width, height):
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        touched = [edge for edge, at_edge in (("north", abs(y2 - height) <= EDGE_TOLERANCE),
                                              ("south", abs(y1) <= EDGE_TOLERANCE),
                                              ("west", abs(x1) <= EDGE_TOLERANCE),
                                              ("east", abs(x2 - width) <= EDGE_TOLERANCE)) if at_edge]
        edges.add(touched[0] if len(touched) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def overlap(first, second, margin=0.0):
    """True when the rectangles, the second grown by margin, share an area."""
    _, ax1, ay1, ax2, ay2 = first
    _, bx1, by1, bx2, by2 = second
    return (ax1 < bx2 + margin - OUTLINE_TOLERANCE and bx1 - margin < ax2 - OUTLINE_TOLERANCE
            and ay1 < by2 + margin - OUTLINE_TOLERANCE and by1 - margin < ay2 - OUTLINE_TOLERANCE)


def uncovered_area(boxes, width, height):
    """Area of the outline that none of the boxes covers, in um2."""
    boxes = [(max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)) for x1, y1, x2, y2 in boxes]
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2]) if 0.0 <= value <= width})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3]) if 0.0 <= value <= height})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(bx1 <= middle_x <= bx2 and by1 <= middle_y <= by2 for bx1, by1, bx2, by2 in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def shape_text(owner, shape):
    return "%s %s %g %g %g %g" % ((owner,) + tuple(shape))


def check_supply_clearance(report, tech_lef, pins, obstructions, width, height):
    """Obstructions clear of the supply pins, and closed to signals elsewhere."""
    supply = [(name, shape) for name, pin in sorted(pins.items()) if pin["use"] in ("POWER", "GROUND")
              for shape in pin["shapes"]]
    for layer in sorted({shape[0] for _, shape in supply}):
        on_layer = [(name, shape) for name, shape in supply if shape[0] == layer]
        blocked = [shape for shape in obstructions if shape[0] == layer]
        spacing = {shape: layer_spacing(tech_lef, layer, min(shape[3] - shape[1], shape[4] - shape[2]))
                   for _, shape in on_layer}

        covering = [(shape, name, pin_shape) for shape in blocked for name, pin_shape in on_layer
                    if overlap(shape, pin_shape)]
        near = [(shape, name, pin_shape) for shape in blocked for name, pin_shape in on_layer
                if not overlap(shape, pin_shape) and overlap(shape, pin_shape, spacing[pin_shape])]
        if covering:
            shape, name, pin_shape = covering[0]
            report.fail("%d obstruction shapes overlap %d supply pin shapes on the same layer, first %s over %s" % (
                len({item[0] for item in covering}), len({item[2] for item in covering}),
                shape_text("OBS", shape), shape_text(name, pin_shape)))
        if near:
            shape, name, pin_shape = near[0]
            report.fail("%d obstruction shapes closer to a supply pin than its spacing of %g um, first %s by %s" % (
                len({item[0] for item in near}), spacing[pin_shape], shape_text("OBS", shape),
                shape_text(name, pin_shape)))
        if not covering and not near:
            report.ok("%s: %d obstruction shapes clear of %d supply pin shapes by %s um or more" % (
                layer, len(blocked), len(on_layer), " ".join("%g" % value for value in sorted(set(spacing.values())))))

        # Anything open beyond the pins and their spacing would let the chip
        # route signals over the block
        grown = []
        for _, shape in on_layer:
            _, x1, y1, x2, y2 = shape
            grown.append((x1 - spacing[shape], y1 - spacing[shape], x2 + spacing[shape], y2 + spacing[shape]))
        open_area = uncovered_area([shape[1:] for shape in blocked] + grown, width, height)
        if open_area > OUTLINE_TOLERANCE:
            report.fail("%s: %.3f um2 of the outline is neither obstructed nor a supply pin with its spacing" % (
                layer, open_area))
        else:
            report.ok("%s: obstructions and supply pins with their spacing cover the outline" % layer)


def check_lef(args):
    report = Report("check_views lef")
    ports, _ = read_netlist(args.netlist)
    spans = read_pin_order(args.pin_order)
    macro, width, height, pins, obstructions, layers = read_lef(args.lef)
    print("check_views lef: %s, macro %s, %.2f x %.2f um, %d pins" % (args.lef, macro, width, height, len(pins)))
    check_stamp(report, args.lef, args.stamp)

    # Signal pins against the netlist and the pin order
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    for name in missing:
        report.fail("%s of the netlist missing from the LEF" % name)
    for name in extra:
        report.fail("%s in the LEF is no port of the netlist" % name)
    misplaced = 0
    for name in sorted(signals & set(ports)):
        if name not in spans:
            report.fail("%s is not in the pin order" % name)
            continue
        edge, start, end = spans[name]
        shapes = pins[name]["shapes"]
        found = pin_edge(shapes, width, height) if shapes else None
        if found != edge:
            place = "on the %s edge" % found if found else "on no single edge"
            report.fail("%s %s, pin order gives %s" % (name, place, edge))
            misplaced += 1
            continue
        length = width if edge in ("north", "south") else height
        centres = [((x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2) / length
                   for _, x1, y1, x2, y2 in shapes]
        if not all(start - 1e-6 <= centre <= end + 1e-6 for centre in centres):
            report.fail("%s outside its span %.3f to %.3f of the %s edge" % (name, start, end, edge))
            misplaced += 1
    if not missing and not extra and not misplaced:
        report.ok("%d signal pins, each on its edge and span of the pin order" % len(signals))

    # Supply pins: straps on the top layer over the full height
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            report.fail("no %s pin %s" % (use.lower(), name))
            continue
        straps = [shape for shape in pin["shapes"] if shape[0] == TOP_LAYER
                  and shape[2] <= EDGE_TOLERANCE and shape[4] >= height - EDGE_TOLERANCE]
        if not straps:
            report.fail("%s has no %s strap over the full height" % (name, TOP_LAYER))
            continue
        report.ok("%s: %d %s straps over the full height" % (name, len(straps), TOP_LAYER))

        # The chip joins the grid on the top layer only
        others = defaultdict(int)
        for shape in pin["shapes"]:
            if shape[0] != TOP_LAYER:
                others[shape[0]] += 1
        if others:
            report.fail("%s has %d shapes off %s, on %s" % (
                name, sum(others.values()), TOP_LAYER,
                ", ".join("%s (%d)" % (layer, count) for layer, count in sorted(others.items()))))

    # Every pin and obstruction shape inside the outline
    outside = []
    owned = [(name, shape) for name, pin in sorted(pins.items()) for shape in pin["shapes"]]
    owned += [("OBS", shape) for shape in obstructions]
    for owner, (layer, x1, y1, x2, y2) in owned:
        if (x1 < -OUTLINE_TOLERANCE or y1 < -OUTLINE_TOLERANCE
                or x2 > width + OUTLINE_TOLERANCE or y2 > height + OUTLINE_TOLERANCE):
            outside.append("%s %s %g %g %g %g" % (owner, layer, x1, y1, x2, y2))
    if outside:
        report.fail("%d shapes outside the outline 0 0 %g %g, first %s" % (len(outside), width, height, outside[0]))
    else:
        report.ok("%d pin and %d obstruction shapes inside the outline 0 0 %g %g" % (
            len(owned) - len(obstructions), len(obstructions), width, height))

    check_supply_clearance(report, args.tech_lef, pins, obstructions, width, height)

    # Layers anywhere in the file
    above = sorted(layer for layer in layers if (layer_rank(layer) or 0) > layer_rank(TOP_LAYER))
    if above:
        report.fail("layers above %s: %s" % (TOP_LAYER, " ".join(above)))
    else:
        report.ok("no layer above %s (%s)" % (TOP_LAYER, " ".join(sorted(layers))))
    return report.close()


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def groups(text, keyword):
    """(name, body) of each group keyword("name") { ... }, or keyword() { ... }."""
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth, index = 1, match.end()
        while depth:
            brace = BRACE.search(text, index)
            if brace is None:
                raise SystemExit("check_views: unbalanced %s group %s" % (keyword, match.group(1)))
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def read_liberty(path):
    text = Path(path).read_text()
    cells = groups(text, "cell")
    if len(cells) != 1:
        raise SystemExit("check_views: %s holds %d cells, not one" % (path, len(cells)))
    name, body = cells[0]
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        arcs = []
        for _, timing in groups(pin_body, "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else "combinational"))
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "clock": bool(re.search(r"\bclock\s*:\s*true", pin_body)),
                     "arcs": arcs}
    return name, pins


def check_liberty(args):
    report = Report("check_views liberty")
    ports, connections = read_netlist(args.netlist)
    unread, constant = unused_ports(ports, connections)
    print("check_views liberty: %d ports, %d unread inputs and %d constant outputs need no arc" % (
        len(ports), len(unread), len(constant)))

    arc_sets = {}
    for path in args.liberty:
        label = Path(path).name
        check_stamp(report, path, args.stamp)
        cell, pins = read_liberty(path)
        failed = len(report.failures)
        for name in sorted(set(ports) - set(pins)):
            report.fail("%s: %s of the netlist missing" % (label, name))
        for name in sorted(set(pins) - set(ports)):
            report.fail("%s: %s is no port of the netlist" % (label, name))

        # Arcs touching each port, from its own groups and as a related pin
        touching = defaultdict(list)
        for name, pin in pins.items():
            for related, kind in pin["arcs"]:
                touching[name].append((related, kind))
                if related and related != name:
                    touching[related].append((name, kind))
        for name in sorted(set(ports) & set(pins)):
            pin = pins[name]
            if pin["direction"] != ports[name]:
                report.fail("%s: %s is %s, the netlist has %s" % (label, name, pin["direction"], ports[name]))
            if name in args.clocks:
                if not pin["clock"]:
                    report.fail("%s: clock pin %s not marked as a clock" % (label, name))
                continue
            if pin["clock"]:
                report.fail("%s: %s marked as a clock" % (label, name))
            if name in unread or name in constant:
                continue
            kinds = [kind for _, kind in touching[name]]
            if ports[name] == "input":
                checks = [kind for kind in kinds if kind.startswith(CHECK_TYPES)]
                if not checks and "combinational" not in kinds:
                    report.fail("%s: input %s has no timing arc" % (label, name))
            elif not any(kind.startswith(DELAY_TYPES) for kind in kinds):
                report.fail("%s: output %s has no timing arc" % (label, name))
        missing_clocks = [clock for clock in args.clocks if clock not in pins]
        for clock in missing_clocks:
            report.fail("%s: no clock pin %s" % (label, clock))
        arc_sets[label] = {(name, related, kind) for name, pin in pins.items() for related, kind in pin["arcs"]}
        if len(report.failures) == failed:
            report.ok("%s: cell %s, %d pins, %d arcs, clocks %s" % (
                label, cell, len(pins), sum(len(pin["arcs"]) for pin in pins.values()), " ".join(args.clocks)))

    # Every corner models the same arcs
    union = set().union(*arc_sets.values())
    for label in sorted(arc_sets):
        for name, related, kind in sorted(union - arc_sets[label], key=str)[:20]:
            report.fail("%s: no arc %s from %s (%s), which another corner has" % (label, name, related, kind))
    return report.close()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF or Liberty against the netlist")
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--pin-order", required=True)
    lef.add_argument("--stamp", required=True, help="text of the project's first line")
    lef.add_argument("--tech-lef", required=True, help="technology LEF with the spacing rules")
    lef.add_argument("lef")
    liberty = views.add_parser("liberty")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--clock", dest="clocks", action="append", required=True)
    liberty.add_argument("--stamp", required=True, help="text of the project's first line")
    liberty.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    return check_lef(args) if args.view == "lef" else check_liberty(args)


if __name__ == "__main__":
    sys.exit(main())
