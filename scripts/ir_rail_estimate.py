#!/usr/bin/env python3
# ==============================================================================
# ir_rail_estimate.py
# Per-rail static drop of the macros on a reduced grid
# ==============================================================================

# The drop solver ties all supply rails of a macro into one node, at the rail
# node nearest the macro's centre, so the rails nearest the feed take most of
# the current. Here every rail draws its own share instead.

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

# The vectors are short, so BLAS keeps to one thread beside other runs
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

from ir_breakdown import load_config, macro_label

WIRE_LAYERS = ["M4", "M5", "M6", "M7"]
CUT_BELOW = {"V4": ("M4", "M5"), "V5": ("M5", "M6"), "V6": ("M6", "M7")}
CUT_OF = {pair: cut for cut, pair in CUT_BELOW.items()}
BIN = 1.0
TOUCH = 0.0015
RAIL_PIECE = 0.1
VIA_REACH = 0.4
BALANCE_PASSES = 3


def fail(message):
    sys.exit("ir_rail_estimate: FAIL " + message)


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_technology(platform):
    """Sheet resistance of each wire layer, resistance of one cut, and the
    cut classes of each cut layer as {(width, length): cuts}"""
    tech_path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    text = open(tech_path).read()
    widths = {}
    classes = defaultdict(dict)
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        match = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if match:
            widths[name] = float(match.group(1))
        for width, length, cuts in re.findall(
                r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))?", body):
            classes[name][(round(float(width), 4), round(float(length), 4))] = int(cuts or 1)

    sheet = {}
    cut = {}
    for line in open(os.path.join(platform, "setRC.tcl")):
        match = re.search(r"set_layer_rc -layer (M\d) -resistance (\S+)", line)
        if match:
            sheet[match.group(1)] = float(match.group(2)) * 1000.0 * widths[match.group(1)]
        match = re.search(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
        if match:
            cut[match.group(1)] = float(match.group(2)) * 1000.0
    for layer in WIRE_LAYERS:
        if layer not in sheet:
            fail("no resistance of %s in setRC.tcl" % layer)
    for layer in CUT_BELOW:
        if layer not in cut:
            fail("no resistance of %s in setRC.tcl" % layer)
    return sheet, cut, classes


def cuts_of(layer, box, classes):
    """Cuts that the solver counts for one cut shape: a bar of a cut class
    counts as the class's number of cuts"""
    side = sorted((round(box[2] - box[0], 4), round(box[3] - box[1], 4)))
    return classes.get(layer, {}).get(tuple(side), 1)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_macro_lefs(platform):
    """Size and M4 supply rails of each macro master, in its own frame"""
    masters = {}
    lef_dir = os.path.join(platform, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not (name.startswith("fake") and name.endswith(".lef")):
            continue
        text = open(os.path.join(lef_dir, name)).read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            rails = {}
            for net, pin in re.findall(r"^\s*PIN (VDD|VSS)\n(.*?)^\s*END \1", body, re.S | re.M):
                rails[net] = []
                for layer_block in re.split(r"LAYER ", pin)[1:]:
                    layer = layer_block.split()[0]
                    if layer != "M4":
                        continue
                    for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", layer_block):
                        rails[net].append(tuple(float(v) for v in rect))
            masters[macro] = ((float(size.group(1)), float(size.group(2))), rails)
    if not masters:
        fail("no macro LEF in %s" % lef_dir)
    return masters


def place_box(box, origin, orient, size):
    """A box of the master's frame in the die, for the orientations that the
    floorplan uses"""
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "S", "FS"):
        fail("macro orientation %s not handled" % orient)
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(def_path, nets, masters):
    """Supply shapes and vias of each net, and the placed macros"""
    units = None
    via_defs = {}
    macros = []
    shapes = {net: defaultdict(list) for net in nets}
    vias = {net: [] for net in nets}
    section = None
    net = None
    pending = ""
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            continue
        head = line.split()[:1]
        if head and head[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
            section = head[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "VIAS":
            pending += line
            if pending.rstrip().endswith(";"):
                read_via_def(pending, units, via_defs)
                pending = ""
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in masters:
                macros.append((match.group(1).replace("\\", ""), match.group(2),
                               (int(match.group(3)) / units, int(match.group(4)) / units), match.group(5)))
        elif section == "SPECIALNETS":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            if net not in shapes:
                continue
            match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \)\s*(.*)", line)
            if not match:
                continue
            layer, width, x, y, rest = match.groups()
            x, y, half = int(x) / units, int(y) / units, int(width) / units / 2
            end = re.match(r"\( (\S+) (\S+) \)", rest)
            if end:
                x1 = x if end.group(1) == "*" else int(end.group(1)) / units
                y1 = y if end.group(2) == "*" else int(end.group(2)) / units
                shapes[net][layer].append((min(x, x1) - half, min(y, y1) - half,
                                           max(x, x1) + half, max(y, y1) + half))
                continue
            name = rest.split()[0].rstrip(";") if rest.split() else ""
            if name not in via_defs:
                fail("via %s of %s not in the VIAS section" % (name, net))
            cuts = defaultdict(list)
            for layer_name, box in via_defs[name]:
                placed = (x + box[0], y + box[1], x + box[2], y + box[3])
                if layer_name.startswith("M"):
                    shapes[net][layer_name].append(placed)
                else:
                    cuts[layer_name].append(placed)
            for layer_name, boxes in cuts.items():
                outline = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                           max(b[2] for b in boxes), max(b[3] for b in boxes))
                vias[net].append((layer_name, outline, boxes))
    if units is None:
        fail("no UNITS line in %s" % def_path)
    return shapes, vias, macros


def read_via_def(text, units, via_defs):
    name = re.match(r"\s*- (\S+)", text).group(1)
    boxes = []
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                     r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*\+ ROWCOL (\d+) (\d+)", text, re.S)
    if rule:
        cut_x, cut_y, bottom, cut_layer, top, space_x, space_y = rule.groups()[:7]
        enclosures = [int(v) for v in rule.groups()[7:11]]
        rows, cols = int(rule.group(12)), int(rule.group(13))
        cut_x, cut_y, space_x, space_y = (int(v) for v in (cut_x, cut_y, space_x, space_y))
        span_x = cols * cut_x + (cols - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for col in range(cols):
                x0 = -span_x / 2 + col * (cut_x + space_x)
                y0 = -span_y / 2 + row * (cut_y + space_y)
                boxes.append((cut_layer, (x0 / units, y0 / units, (x0 + cut_x) / units, (y0 + cut_y) / units)))
        for layer, ex, ey in ((bottom, enclosures[0], enclosures[1]), (top, enclosures[2], enclosures[3])):
            boxes.append((layer, ((-span_x / 2 - ex) / units, (-span_y / 2 - ey) / units,
                                  (span_x / 2 + ex) / units, (span_y / 2 + ey) / units)))
    else:
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            boxes.append((layer, tuple(int(v) / units for v in (x0, y0, x1, y1))))
    if not boxes:
        fail("via %s has no shapes" % name)
    via_defs[name] = boxes


class BoxIndex:
    """Boxes in square bins, for point look-ups"""

    def __init__(self, items):
        self.bins = defaultdict(list)
        for item in items:
            box = item[0]
            for i in range(int(math.floor(box[0] / BIN)), int(math.floor(box[2] / BIN)) + 1):
                for j in range(int(math.floor(box[1] / BIN)), int(math.floor(box[3] / BIN)) + 1):
                    self.bins[(i, j)].append(item)

    def at(self, x, y):
        found = []
        for item in self.bins.get((int(math.floor(x / BIN)), int(math.floor(y / BIN))), []):
            box = item[0]
            if box[0] - TOUCH <= x <= box[2] + TOUCH and box[1] - TOUCH <= y <= box[3] + TOUCH:
                found.append(item)
        return found

    def nearest(self, x, y, reach):
        best = None
        i, j = int(math.floor(x / BIN)), int(math.floor(y / BIN))
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for item in self.bins.get((i + di, j + dj), []):
                    box = item[0]
                    gap = math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                    if gap <= reach and (best is None or gap < best[0]):
                        best = (gap, item)
        return best


# ------------------------------------------------------------------------------
# Solver results
# ------------------------------------------------------------------------------

def read_segments(path):
    """Segments of the solver between M3 and M7 as (layer0, x0, y0, layer1,
    x1, y1, amps)"""
    segments = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            if layer0 in ("M1", "M2") or layer1 in ("M1", "M2"):
                continue
            if "M3" in (layer0, layer1) and (layer0, layer1) not in (("M3", "M4"), ("M4", "M3")):
                continue
            segments.append((layer0, float(row["Node0 X location"]), float(row["Node0 Y location"]),
                             layer1, float(row["Node1 X location"]), float(row["Node1 Y location"]),
                             abs(float(row["Current"]))))
    if not segments:
        fail("no segment above M3 in %s" % path)
    return segments


def read_macro_drops(path, supply, ground):
    drops = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            if macro_label(name):
                volts = float(row["Voltage"])
                drops[name] = volts if ground else supply - volts
    return drops


def read_sources(path):
    points = []
    for line in open(path):
        if line.strip():
            x, y, size = (float(v) for v in line.split(","))
            points.append((x, y, size))
    if not points:
        fail("no feed point in %s" % path)
    return points


def read_macro_power(path):
    watts = {}
    for line in open(path):
        name, value = line.rstrip("\n").split("\t")
        if macro_label(name):
            watts[name] = float(value)
    return watts


# ------------------------------------------------------------------------------
# Network
# ------------------------------------------------------------------------------

class Network:
    def __init__(self):
        self.index = {}
        self.first = []
        self.second = []
        self.conductance = []
        self.measured = []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def add(self, a, b, siemens, measured=None):
        self.first.append(a)
        self.second.append(b)
        self.conductance.append(siemens)
        self.measured.append(measured)
        return len(self.first) - 1


def node_key(layer, x, y):
    return (layer, round(x, 4), round(y, 4))


def solve(count, first, second, conductance, loads, fixed, tolerance=1e-12, limit=200000):
    """Drop of every node, with the feed nodes held at zero, by conjugate
    gradients with a diagonal preconditioner"""
    first = np.asarray(first)
    second = np.asarray(second)
    conductance = np.asarray(conductance, dtype=float)
    loads = np.asarray(loads, dtype=float)
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    if np.any((diagonal <= 0) & (loads != 0)):
        fail("a load sits on a node without a resistor")
    free = diagonal > 0
    free[list(fixed)] = False
    inverse = np.zeros(count)
    inverse[free] = 1.0 / diagonal[free]

    def product(vector):
        flow = conductance * (vector[first] - vector[second])
        result = np.bincount(first, flow, count) - np.bincount(second, flow, count)
        result[~free] = 0.0
        return result

    rhs = np.where(free, loads, 0.0)
    drop = np.zeros(count)
    residual = rhs.copy()
    scaled = residual * inverse
    direction = scaled.copy()
    rho = residual @ scaled
    target = tolerance * math.sqrt(rhs @ rhs)
    for _ in range(limit):
        step_vector = product(direction)
        alpha = rho / (direction @ step_vector)
        drop += alpha * direction
        residual -= alpha * step_vector
        if math.sqrt(residual @ residual) <= target:
            return drop
        scaled = residual * inverse
        rho_next = residual @ scaled
        direction = scaled + (rho_next / rho) * direction
        rho = rho_next
    fail("the network solve did not converge")


def build(net, segments, shapes, vias, sheet, cut_ohms, classes, sources):
    """Resistors of M4 to M7 from the solver's segments, logic loads from its
    M3 to M4 segments, and the feed nodes"""
    network = Network()
    shape_index = {layer: BoxIndex([(box,) for box in boxes]) for layer, boxes in shapes.items()}
    via_index = defaultdict(list)
    for layer, outline, boxes in vias:
        via_index[layer].append((outline, sum(cuts_of(layer, box, classes) for box in boxes)))
    via_index = {layer: BoxIndex(items) for layer, items in via_index.items()}
    logic = defaultdict(float)
    rails = []

    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        if "M3" in (layer0, layer1):
            top = (layer0, x0, y0) if layer0 == "M4" else (layer1, x1, y1)
            logic[network.node(node_key(*top))] += amps
            continue
        a = network.node(node_key(layer0, x0, y0))
        b = network.node(node_key(layer1, x1, y1))
        if layer0 == layer1:
            length = abs(x1 - x0) + abs(y1 - y0)
            if length == 0:
                fail("%s segment of zero length at (%.4f, %.4f)" % (layer0, x0, y0))
            across = [box for (box,) in shape_index.get(layer0, BoxIndex([])).at(x0, y0)
                      if box in [b2 for (b2,) in shape_index[layer0].at(x1, y1)]]
            if not across:
                fail("%s %s segment (%.4f, %.4f) to (%.4f, %.4f) lies on no shape"
                     % (net, layer0, x0, y0, x1, y1))
            horizontal = y0 == y1
            width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in across)
            edge = network.add(a, b, width / (sheet[layer0] * length), amps)
            if layer0 == "M4":
                rails.append((edge, a, b))
        else:
            pair = tuple(sorted((layer0, layer1), key=WIRE_LAYERS.index))
            if pair not in CUT_OF:
                fail("segment from %s to %s skips a layer" % pair)
            layer = CUT_OF[pair]
            # The solver puts the nodes of a via on its grid of nodes, up to a
            # few tenths of a micron outside the cuts, so the nearest array is
            # taken where none lies under a node.
            index = via_index.get(layer, BoxIndex([]))
            found = {}
            for x, y in ((x0, y0), (x1, y1)):
                for outline, cuts in index.at(x, y):
                    found[outline] = cuts
            if not found:
                near = [index.nearest(x, y, VIA_REACH) for x, y in ((x0, y0), (x1, y1))]
                near = [item for item in near if item is not None]
                if not near:
                    fail("%s %s segment at (%.4f, %.4f) has no via" % (net, layer, x0, y0))
                outline, cuts = min(near, key=lambda item: item[0])[1]
                found[outline] = cuts
            network.add(a, b, sum(found.values()) / cut_ohms[layer], amps)

    fixed = set()
    for x, y, _ in sources:
        key = node_key("M7", x, y)
        if key not in network.index:
            fail("%s feed point (%.3f, %.3f) is no node of the solver" % (net, x, y))
        fixed.add(network.index[key])
    return network, logic, fixed, rails


# ------------------------------------------------------------------------------
# Macro rails
# ------------------------------------------------------------------------------

def macro_rails(net, macros, masters, network):
    """The placed rails of each macro with the solver's nodes on each, west
    to east, and the node that the solver ties to the macro"""
    found = {}
    by_height = defaultdict(list)
    for key, index in network.index.items():
        if key[0] == "M4":
            by_height[key[2]].append((key[1], index))
    for name, master, origin, orient in macros:
        size, rails = masters[master]
        box = place_box((0.0, 0.0) + size, origin, "N", size)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        placed = []
        for rect in rails.get(net, []):
            x0, y0, x1, y1 = place_box(rect, origin, orient, size)
            nodes = sorted((x, index) for height, points in by_height.items() if y0 - TOUCH <= height <= y1 + TOUCH
                           for x, index in points if x0 - TOUCH <= x <= x1 + TOUCH)
            if not nodes:
                fail("%s %s rail at y %.3f um has no node of the solver" % (macro_label(name), net, (y0 + y1) / 2))
            tie = min(nodes, key=lambda point: abs(point[0] - centre[0]))[1]
            placed.append({"box": (x0, y0, x1, y1), "nodes": nodes, "tie": tie})
        if not placed:
            fail("%s has no %s rail on M4" % (macro_label(name), net))
        found[name] = placed
    return found


# ------------------------------------------------------------------------------
# Solves
# ------------------------------------------------------------------------------

def merged_solve(network, logic, fixed, rails_of, macro_amps):
    """The solver's model: every rail of a macro tied at one node"""
    alias = list(range(len(network.index)))
    count = len(alias)
    tie_node = {}
    for name, rails in rails_of.items():
        tie_node[name] = count
        for rail in rails:
            alias[rail["tie"]] = count
        count += 1
    first = [alias[a] for a in network.first]
    second = [alias[b] for b in network.second]
    loads = np.zeros(count)
    for node, amps in logic.items():
        loads[alias[node]] += amps
    for name, node in tie_node.items():
        loads[node] += macro_amps[name]
    drop = solve(count, first, second, network.conductance, loads, {alias[n] for n in fixed})
    flow = np.asarray(network.conductance) * (drop[second] - drop[first])
    return drop, flow, tie_node


def balance_logic(network, logic, flow):
    """Signed load of each via stack. The solver lists currents without
    direction, and near the macros some stacks feed the grid from the cell
    rails, so each stack takes the direction that balances the strap node
    above it, with the solver's currents on that node's other resistors and
    the directions of the last solve."""
    touching = defaultdict(list)
    for edge, (a, b) in enumerate(zip(network.first, network.second)):
        touching[a].append(edge)
        touching[b].append(edge)
    signed = {}
    turned = 0
    for node, amps in logic.items():
        if len(touching[node]) != 1:
            signed[node] = amps
            continue
        via = touching[node][0]
        above = network.second[via] if network.first[via] == node else network.first[via]
        inflow = 0.0
        for edge in touching[above]:
            if edge == via:
                continue
            into = flow[edge] if network.second[edge] == above else -flow[edge]
            inflow += math.copysign(network.measured[edge] or 0.0, into)
        signed[node] = math.copysign(amps, inflow)
        turned += inflow < 0
    return signed, turned


def rail_solve(network, logic, fixed, rails_of, rail_edges, macro_amps, sheet):
    """Each rail draws its own share of its macro's current, spread evenly
    along it; the solver's M4 segments on the rails are replaced by finer
    pieces that reach the rail ends"""
    on_rail = set()
    for rails in rails_of.values():
        for rail in rails:
            on_rail.update(index for _, index in rail["nodes"])
    keep = [edge for edge in range(len(network.first))
            if not (edge in rail_edges and network.first[edge] in on_rail and network.second[edge] in on_rail)]
    first = [network.first[e] for e in keep]
    second = [network.second[e] for e in keep]
    conductance = [network.conductance[e] for e in keep]
    count = len(network.index)
    loads = defaultdict(float)
    for node, amps in logic.items():
        loads[node] += amps

    chains = {}
    for name, rails in rails_of.items():
        share = macro_amps[name] / len(rails)
        chains[name] = []
        for rail in rails:
            x0, y0, x1, y1 = rail["box"]
            width = y1 - y0
            stops = sorted({x0, x1} | {x for x, _ in rail["nodes"]})
            points = []
            for left, right in zip(stops, stops[1:]):
                pieces = max(1, int(math.ceil((right - left) / RAIL_PIECE)))
                points += [left + (right - left) * k / pieces for k in range(pieces)]
            points.append(stops[-1])
            known = {round(x, 4): index for x, index in rail["nodes"]}
            chain = []
            for x in points:
                if round(x, 4) in known:
                    chain.append(known[round(x, 4)])
                else:
                    chain.append(count)
                    count += 1
            length = x1 - x0
            for k in range(len(points) - 1):
                piece = points[k + 1] - points[k]
                if piece <= 0:
                    continue
                first.append(chain[k])
                second.append(chain[k + 1])
                conductance.append(width / (sheet["M4"] * piece))
                loads[chain[k]] += share * piece / length / 2
                loads[chain[k + 1]] += share * piece / length / 2
            chains[name].append((rail, chain))
    vector = np.zeros(count)
    for node, amps in loads.items():
        vector[node] = amps
    drop = solve(count, first, second, conductance, vector, fixed)
    return drop, chains


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Per-rail static drop of the macros")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF that was solved")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--solved", required=True, help="folder of a solve by ir_breakdown.py")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--floor-ma", type=float, default=0.1, help="segments reported, above this current")
    parser.add_argument("--match-pct", type=float, default=2.0, help="reported share within this difference")
    parser.add_argument("--loose-pct", type=float, default=5.0, help="and within this one")
    parser.add_argument("--main-ma", type=float, default=1.0, help="segments held to --main-pct")
    parser.add_argument("--main-pct", type=float, default=3.0)
    parser.add_argument("--ratio-pct", type=float, default=1.0,
                        help="limit on the difference of a macro's tied drop from the solver's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    config = load_config(args.config)
    supply = 0.63 if config.get("power", {}).get("corner", "SS") == "SS" else 0.7
    limit_pct = config.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail("no ir_drop_pct in the limits of %s" % args.config)
    limit = supply * limit_pct / 100.0

    sheet, cut_ohms, classes = read_technology(args.platform)
    masters = read_macro_lefs(args.platform)
    nets = args.nets.split(",")
    shapes, vias, macros = read_def(args.def_path, nets, masters)
    if len(macros) == 0:
        fail("no macro placed in %s" % args.def_path)
    power = read_macro_power(os.path.join(args.solved, "power.tsv"))
    missing = [name for name, _, _, _ in macros if name not in power]
    if missing:
        fail("no power for %s" % ", ".join(missing))
    macro_amps = {name: watts / supply for name, watts in power.items()}

    lines = ["supply %.2f V, limit %.1f mV (%g%%); segments above %.2f mA held within %.1f%%, tied macro "
             "drops within %.1f%% of the solver's" % (supply, limit * 1e3, limit_pct, args.main_ma, args.main_pct,
                                                     args.ratio_pct)]
    failures = []
    worst_all = (0.0, "", "")
    for net in nets:
        ground = net != "VDD"
        for name, master, origin, orient in macros:
            size, rails = masters[master]
            for rect in rails.get(net, []):
                shapes[net]["M4"].append(place_box(rect, origin, orient, size))
        segments = read_segments(os.path.join(args.solved, "%s_base.current.csv" % net))
        sources = read_sources(os.path.join(args.solved, "sources_%s.csv" % net))
        solver_drop = read_macro_drops(os.path.join(args.solved, "%s_base.voltage.csv" % net), supply, ground)
        network, logic, fixed, rail_edges = build(net, segments, shapes[net], vias[net], sheet, cut_ohms,
                                                  classes, sources)
        rails_of = macro_rails(net, macros, masters, network)
        rail_edge_set = {edge for edge, _, _ in rail_edges}

        # Calibration with the macros tied as the solver ties them
        drop, flow, tie_node = merged_solve(network, logic, fixed, rails_of, macro_amps)
        for _ in range(BALANCE_PASSES):
            logic, turned = balance_logic(network, logic, flow)
            drop, flow, tie_node = merged_solve(network, logic, fixed, rails_of, macro_amps)
        flow = np.abs(flow)
        measured = np.array([m if m is not None else 0.0 for m in network.measured])
        key_of = {index: key for key, index in network.index.items()}
        lines.append("")
        lines.append("%s network: %d nodes, %d resistors, %d feed nodes, logic %.2f mA (%d stacks feeding "
                     "the grid), macros %.2f mA, fed %.2f mA"
                     % (net, len(network.index), len(network.first), len(fixed), sum(logic.values()) * 1e3,
                        turned, sum(macro_amps.values()) * 1e3,
                        sum(measured[e] for e in range(len(measured))
                            if network.first[e] in fixed or network.second[e] in fixed) * 1e3))
        lines.append("  segments above  count  within %.1f%%  within %.1f%%  worst    at" % (args.match_pct,
                                                                                         args.loose_pct))
        for floor_ma in sorted({args.floor_ma, args.main_ma, 0.3}):
            checked = measured > floor_ma * 1e-3
            if not np.any(checked):
                fail("%s has no solver segment above %.2f mA" % (net, floor_ma))
            error = np.abs(flow[checked] - measured[checked]) / measured[checked] * 100.0
            worst = int(np.argmax(error))
            edge = np.flatnonzero(checked)[worst]
            a, b = key_of[network.first[edge]], key_of[network.second[edge]]
            lines.append("  %6.2f mA       %5d  %5.1f%%       %5.1f%%       %6.2f%%  %s %.3f %.3f to %s %.3f %.3f, "
                         "%.3f mA against %.3f mA"
                         % (floor_ma, int(np.sum(checked)), 100.0 * np.mean(error <= args.match_pct),
                            100.0 * np.mean(error <= args.loose_pct), error[worst], a[0], a[1], a[2], b[0], b[1],
                            b[2], flow[edge] * 1e3, measured[edge] * 1e3))
            if floor_ma == args.main_ma and error[worst] > args.main_pct:
                failures.append("%s calibration: a segment above %.2f mA differs from the solver by %.2f%%, "
                                "more than %.1f%%" % (net, floor_ma, error[worst], args.main_pct))

        ratio = {}
        for name in rails_of:
            ours = drop[tie_node[name]]
            ratio[name] = solver_drop[name] / ours
            if abs(ratio[name] - 1.0) * 100.0 > args.ratio_pct:
                failures.append("%s %s tied drop %.2f mV against the solver's %.2f mV"
                                % (net, macro_label(name), ours * 1e3, solver_drop[name] * 1e3))

        # Every rail its own share
        rail_drop, chains = rail_solve(network, logic, fixed, rails_of, rail_edge_set, macro_amps, sheet)
        lines.append("  macro  rails  mA      solver_mV  tied_mV  ratio  rail_mV  rail_pct  worst rail (y um)")
        for name in sorted(rails_of, key=macro_label):
            worst = max(((float(np.max(rail_drop[chain])) * ratio[name], rail) for rail, chain in chains[name]),
                        key=lambda item: item[0])
            height = (worst[1]["box"][1] + worst[1]["box"][3]) / 2
            lines.append("  %-5s  %5d  %6.2f  %9.2f  %7.2f  %5.3f  %7.2f  %7.2f%%  %.3f"
                         % (macro_label(name), len(rails_of[name]), macro_amps[name] * 1e3,
                            solver_drop[name] * 1e3, drop[tie_node[name]] * 1e3, ratio[name],
                            worst[0] * 1e3, worst[0] / supply * 100.0, height))
            if worst[0] > worst_all[0]:
                worst_all = (worst[0], net, macro_label(name))
        with open(os.path.join(args.out, "%s_rails.tsv" % net), "w") as dest:
            dest.write("macro\trail_y_um\tdrop_mV\n")
            for name in sorted(rails_of, key=macro_label):
                for rail, chain in chains[name]:
                    dest.write("%s\t%.3f\t%.3f\n" % (macro_label(name), (rail["box"][1] + rail["box"][3]) / 2,
                                                     float(np.max(rail_drop[chain])) * ratio[name] * 1e3))

    lines.append("")
    lines.append("worst rail %.2f mV (%.2f%%) at %s %s, limit %.1f mV"
                 % (worst_all[0] * 1e3, worst_all[0] / supply * 100.0, worst_all[2], worst_all[1], limit * 1e3))
    if worst_all[0] > limit:
        failures.append("worst rail %.2f mV over the %.1f mV limit" % (worst_all[0] * 1e3, limit * 1e3))
    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("ir_rail_estimate: %s" % ("FAIL" if failures else "PASS"))
    with open(os.path.join(args.out, "rail_estimate.txt"), "w") as dest:
        dest.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
