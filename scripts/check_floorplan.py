#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan, pin, grid and scan targets of a placed DEF
# ==============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_islands  # noqa: E402

UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
FACING_GAP_UM = 10.0
HALO_UM = 2.0
ROW_MIN_UM = 14.0
STRAP_SHARE_LIMITS = {"M6": 0.20, "M7": 0.30}
MACRO_M5_PAIRS = 6
MACRO_PIN_MARGIN_UM = 0.9
SLVT_SHARE_LIMIT = 0.32
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
TOP_LAYER = 7
SRAM_CELLS = ("fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_64x64")
COUNTER_CELL = "fakeregfile_64x64"
TABLE_CELL = "fakeram7_256x32"
TAP_CELLS = ("TAPCELL",)
REPEATERS = ("BUF", "INV", "CKINV", "HB")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.sizes = {}
        self.pin_x = {}
        self.layers = {}

    def read(self, path):
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            xs = []
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                xs += [(float(a) + float(b)) / 2
                       for a, b in re.findall(r"RECT ([\d.\-]+) [\d.\-]+ ([\d.\-]+) [\d.\-]+", pin_body)]
            self.pin_x[name] = xs
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"TYPE (\w+)", body)
            layer = {"type": kind.group(1) if kind else ""}
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            layer["width"] = float(width.group(1)) if width else 0.0
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^W]*((?:WIDTH [\d.]+ [\d.]+\s*)+)", body)
            if table:
                layer["spacing"] = [tuple(map(float, pair))
                                    for pair in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(1))]
            else:
                spacing = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
                layer["spacing"] = [(0.0, float(spacing.group(1)) if spacing else 0.0)]
            self.layers[name] = layer

    def spacing(self, layer, width):
        value = 0.0
        for threshold, spacing in self.layers[layer]["spacing"]:
            if width >= threshold:
                value = spacing
        return value

    def pin_side(self, cell):
        xs = self.pin_x[cell]
        width = self.sizes[cell][0]
        if all(x < width / 2 for x in xs):
            return "west"
        if all(x > width / 2 for x in xs):
            return "east"
        return "both"


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^%s\b.*?^END %s" % (name, name), text, re.S | re.M)
    return match.group(0) if match else ""


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.tracks = defaultdict(list)
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks[(layer, axis)].append((int(start), int(count), int(step)))

        self.components = {}
        self.unplaced = 0
        for name, cell, rest in re.findall(r"^\s+- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
            component = {"cell": cell, "x": None, "y": None, "orient": None,
                         "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None}
            if placed:
                component.update(x=int(placed.group(1)) / self.dbu, y=int(placed.group(2)) / self.dbu,
                                 orient=placed.group(3))
            else:
                self.unplaced += 1
            self.components[name] = component

        self.pins = {}
        for body in re.findall(r"^\s+- (.*?);", section(text, "PINS"), re.S | re.M):
            name = body.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", body)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            special = "+ SPECIAL" in body
            self.pins.setdefault(name, {"layers": set(), "at": None, "special": special})
            if layer:
                self.pins[name]["layers"].add(layer.group(1))
            if placed and not special:
                self.pins[name]["at"] = (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu)

        self.rows = [int(count) * int(step) / self.dbu for count, step in
                     re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

        self.blockages = []
        for kind, x1, y1, x2, y2 in re.findall(
                r"- PLACEMENT((?: \+ \w+(?: [\d.]+)?)*) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                section(text, "BLOCKAGES")):
            self.blockages.append((kind.strip(), [int(value) / self.dbu for value in (x1, y1, x2, y2)]))

        self.straps = defaultdict(list)
        self.special_layers = set()
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                section(text, "SPECIALNETS")):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.straps[layer].append((int(width), int(x1), int(y1), int(x2), int(y2)))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section(text, "SPECIALNETS")))
        self.special_vias = set(re.findall(r"\) (\w+)\s*$", section(text, "SPECIALNETS"), re.M))

        self.nets = {}
        self.route_layers = set()
        for name, body in re.findall(r"^\s+- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
            self.route_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", body))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def pending_rows(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.used = set()

    # A miss listed in the pending file is still printed, as open, and a
    # listed item that passes fails, so that its row is taken out.
    def item(self, name, passed, figure, key=None):
        listed = key is not None and key in self.pending
        if listed:
            self.used.add(key)
        if passed and listed:
            state = "FAIL"
            figure += "; passes, but is listed in the pending file"
        elif passed:
            state = "pass"
        elif listed:
            state = "open"
            figure += "; listed in the pending file"
        else:
            state = "FAIL"
        self.failures += 1 if state == "FAIL" else 0
        print("%-5s %-34s %s" % (state, name, figure))


def cell_areas(layout, lef):
    areas = dict.fromkeys(("cells", "core") + PHYSICAL_CELLS, 0.0)
    areas["core"] = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    for component in layout.components.values():
        cell = component["cell"]
        kind = next((prefix for prefix in PHYSICAL_CELLS if cell.startswith(prefix)), "cells")
        w, h = lef.sizes[cell]
        areas[kind] += w * h
    return areas


def utilization(layout, lef):
    areas = cell_areas(layout, lef)
    return areas["cells"] / areas["core"]


def macro_boxes(layout, lef):
    boxes = {}
    for name, component in layout.components.items():
        if component["cell"] in SRAM_CELLS:
            w, h = lef.sizes[component["cell"]]
            boxes[name] = (component["x"], component["y"], component["x"] + w, component["y"] + h)
    return boxes


def pin_side(component, lef):
    side = lef.pin_side(component["cell"])
    if component["orient"] in ("FN", "S"):
        side = {"west": "east", "east": "west"}.get(side, side)
    return side


def check_macros(layout, lef, report, placed):
    boxes = macro_boxes(layout, lef)
    report.item("macro count", len(boxes) == 10, "%d SRAM macros" % len(boxes))
    if not boxes:
        return
    ordered = sorted(boxes, key=lambda name: boxes[name][0])

    orients = {layout.components[name]["orient"] for name in boxes}
    report.item("macro orientation", orients <= {"N", "FN"}, "orientations %s (R0 and MY only)" % sorted(orients))

    south = [name for name in boxes if abs(boxes[name][1] - layout.die[1]) > 1e-3]
    report.item("macros on the south edge", not south, "%d off the edge" % len(south))

    # Gaps along the row: abutted or at least a channel, and facing pins apart
    sides = {name: pin_side(layout.components[name], lef) for name in boxes}
    worst_facing = math.inf
    slivers = []
    for west, east in zip(ordered, ordered[1:]):
        gap = boxes[east][0] - boxes[west][2]
        if gap < -1e-3:
            slivers.append("%s overlaps %s" % (west, east))
        elif 1e-3 < gap < FACING_GAP_UM:
            slivers.append("%.2f um between %s and %s" % (gap, west, east))
        if sides[west] == "east" or sides[east] == "west":
            if sides[west] == "east" and sides[east] == "west":
                worst_facing = min(worst_facing, gap)
            elif gap < FACING_GAP_UM:
                slivers.append("pins of %s face %s at %.2f um" % (west if sides[west] == "east" else east,
                                                                   east if sides[west] == "east" else west, gap))
    for name, edge, room in ((ordered[0], "west", boxes[ordered[0]][0] - layout.die[0]),
                             (ordered[-1], "east", layout.die[2] - boxes[ordered[-1]][2])):
        if (sides[name] == edge and room < FACING_GAP_UM) or 1e-3 < room < FACING_GAP_UM:
            slivers.append("%.2f um between %s and the %s edge" % (room, name, edge))
    report.item("macro spacing", not slivers and worst_facing >= FACING_GAP_UM,
                "facing pin edges at least %.2f um apart%s" % (worst_facing, "; " + "; ".join(slivers) if slivers else ""))

    # Counter banks in facing pairs, numbered by instance path
    banks = sorted((name for name in boxes if layout.components[name]["cell"] == COUNTER_CELL), key=natural)
    pairs = []
    for west, east in (banks[0:2], banks[2:4]):
        adjacent = ordered.index(east) == ordered.index(west) + 1
        facing = sides[west] == "east" and sides[east] == "west"
        pairs.append(adjacent and facing)
    report.item("counter banks face in pairs", len(banks) == 4 and all(pairs),
                "CB0 to CB1 and CB2 to CB3 %s" % ["face" if ok else "do not face" for ok in pairs])

    # Halos on every side that holds pins or rows, and a soft strip before each pin edge
    missing = []
    for name in boxes:
        halo = layout.components[name]["halo"]
        side = sides[name]
        if halo is None or halo[3] < HALO_UM - 1e-3 or \
                (side == "west" and halo[0] < HALO_UM - 1e-3) or (side == "east" and halo[2] < HALO_UM - 1e-3):
            missing.append(name)
            continue
        x1, y1, x2, y2 = boxes[name]
        edge = x1 if side == "west" else x2
        covered = any("SOFT" in kind and box[1] <= y1 + 1e-3 and box[3] >= y2 and
                      (abs(box[2] - edge) < 1e-3 if side == "west" else abs(box[0] - edge) < 1e-3)
                      for kind, box in layout.blockages)
        if not covered:
            missing.append(name)
    report.item("macro halos and pin channel blockages", not missing,
                "%d of %d macros without%s" % (len(missing), len(boxes), ": " + " ".join(missing) if missing else ""))

    # Row pieces beside macros wide enough to hold a tap
    narrowest = min(layout.rows) if layout.rows else 0.0
    report.item("row pieces", narrowest >= ROW_MIN_UM,
                "narrowest %.3f um of %d (at least %.0f um)" % (narrowest, len(layout.rows), ROW_MIN_UM))

    # Keep-outs: no standard cell within a macro or its halo
    intruders = 0
    for name, component in layout.components.items():
        if component["x"] is None or component["cell"] in SRAM_CELLS or component["cell"].startswith(TAP_CELLS):
            continue
        w, h = lef.sizes[component["cell"]]
        for macro, box in boxes.items():
            halo = layout.components[macro]["halo"] or [0, 0, 0, 0]
            if component["x"] < box[2] + halo[2] and component["x"] + w > box[0] - halo[0] and \
                    component["y"] < box[3] + halo[3] and component["y"] + h > box[1] - halo[1]:
                intruders += 1
    report.item("macro keep-outs", intruders == 0, "%d cells inside a macro halo" % intruders)

    # Each bank's update registers sit over or between the pair's macros
    if len(banks) == 4 and placed:
        strays, shares = [], []
        for west, east in (banks[0:2], banks[2:4]):
            low, high = boxes[west][0], boxes[east][2]
            for bank in (west, east):
                path = re.split(r"[./]", bank.replace("\\", ""))[:-2]
                xs = sorted(component["x"] for name, component in layout.components.items()
                            if component["x"] is not None and name != bank and
                            re.split(r"[./]", name.replace("\\", ""))[:len(path)] == path)
                median = xs[len(xs) // 2] if xs else math.inf
                inside = sum(1 for x in xs if low <= x <= high) / len(xs) if xs else 0.0
                shares.append("%.0f%%" % (100 * inside))
                if not low <= median <= high:
                    strays.append("%s at %.1f um" % (".".join(path), median))
        report.item("counter bank update logic", not strays,
                    "median register within its pair's column, %s of each bank's registers inside%s" % (
                        " ".join(shares), "; outside: " + ", ".join(strays) if strays else ""))

    # Longest return lane: an outer table bank's pin edge to the far pair's channel
    tables = sorted((name for name in boxes if layout.components[name]["cell"] == TABLE_CELL), key=natural)
    if len(banks) == 4 and len(tables) == 4:
        channel_west = (boxes[banks[0]][2] + boxes[banks[1]][0]) / 2
        channel_east = (boxes[banks[2]][2] + boxes[banks[3]][0]) / 2
        edge = lambda name: boxes[name][0] if sides[name] == "west" else boxes[name][2]
        lanes = (channel_east - edge(tables[0]), edge(tables[3]) - channel_west)
        half = (layout.die[2] - layout.die[0]) / 2
        report.item("longest return lane", max(lanes) <= half,
                    "SB0 %.1f um, SB3 %.1f um (half the strip %.1f um)" % (lanes[0], lanes[1], half))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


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


def check_pins(layout, order_file, report):
    x1, y1, x2, y2 = layout.die
    width, height = x2 - x1, y2 - y1
    misplaced, disordered, listed = [], [], set()
    for line in Path(order_file).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge, start, end, *words = line.split()
        ports = expand(words)
        listed.update(ports)
        positions = []
        for port in ports:
            pin = layout.pins.get(port)
            if pin is None or pin["at"] is None:
                misplaced.append(port + " (missing)")
                continue
            x, y = pin["at"]
            distance = {"north": y2 - y, "south": y - y1, "west": x - x1, "east": x2 - x}[edge]
            along = (x - x1) / width if edge in ("north", "south") else (y - y1) / height
            if distance > 0.5 or not float(start) - 1e-6 <= along <= float(end) + 1e-6:
                misplaced.append(port)
            positions.append(along)
        if any(b <= a for a, b in zip(positions, positions[1:])):
            disordered.append(" ".join(words[:2]))
    unlisted = [name for name, pin in layout.pins.items() if not pin["special"] and name not in listed]
    report.item("pin sides and spans", not misplaced and not unlisted,
                "%d misplaced, %d not in the order file%s" % (len(misplaced), len(unlisted),
                                                              ": " + " ".join((misplaced + unlisted)[:8])
                                                              if misplaced or unlisted else ""))
    report.item("pin order", not disordered, "%d lines out of order%s" % (
        len(disordered), ": " + "; ".join(disordered[:4]) if disordered else ""))


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


def check_layers(layout, lef, flow_dir, report):
    used = set()
    for pin in layout.pins.values():
        used |= pin["layers"]
    used |= layout.special_layers | layout.route_layers
    above = sorted(name for name in used if layer_number(name) is None or
                   (name.startswith("M") and layer_number(name) > TOP_LAYER) or
                   (name.startswith("V") and layer_number(name) >= TOP_LAYER))
    high_vias = sorted(via for via in layout.special_vias if re.match(r"via([789])", via))
    tech_above = sorted(name for name, layer in lef.layers.items()
                        if layer["type"] in ("ROUTING", "CUT") and (layer_number(name) is None or
                                                                    layer_number(name) > TOP_LAYER or
                                                                    (name.startswith("V") and layer_number(name) >= TOP_LAYER)))
    settings = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for top in re.findall(r"set_routing_layers\b[^\n]*?-(?:signal|clock) \S+-(\S+)", script.read_text()):
            settings.append(top)
    settings_above = [top for top in settings if layer_number(top) is None or layer_number(top) > TOP_LAYER]
    report.item("routing layers", not above and not high_vias and not tech_above and settings and not settings_above,
                "layout uses %s; technology above M7 %s; flow tops %s" % (
                    " ".join(sorted(used, key=lambda n: (n[0], layer_number(n) or 99))),
                    tech_above or "none", sorted(set(settings)) or "missing"))


def track_lines(layout, layer, axis):
    lines = []
    for start, count, step in layout.tracks.get((layer, axis), []):
        lines += [start + index * step for index in range(count)]
    return sorted(set(lines))


def check_macro_straps(layout, lef, report):
    """Six pairs of M5 straps over each macro, none nearer its pin edge
    than the margin that keeps the pins' access open"""
    boxes = macro_boxes(layout, lef)
    counts = {}
    nearest = (math.inf, None)
    for name, (x0, y0, x1, y1) in boxes.items():
        side = pin_side(layout.components[name], lef)
        counts[name] = 0
        for width, sx1, sy1, sx2, sy2 in layout.straps.get("M5", []):
            if sx1 != sx2:
                continue
            centre = sx1 / layout.dbu
            half = width / layout.dbu / 2
            low, high = min(sy1, sy2) / layout.dbu, max(sy1, sy2) / layout.dbu
            if not (x0 < centre < x1 and low < y1 and high > y0):
                continue
            counts[name] += 1
            clearance = (centre - half - x0) if side == "west" else (x1 - centre - half)
            if clearance < nearest[0]:
                nearest = (clearance, name)
    short = sorted(name for name, count in counts.items() if count != 2 * MACRO_M5_PAIRS)
    report.item("M5 pairs over each macro", bool(counts) and not short,
                "%d to %d straps a macro (%d expected)%s" % (
                    min(counts.values(), default=0), max(counts.values(), default=0), 2 * MACRO_M5_PAIRS,
                    "; " + ", ".join(short) if short else ""))
    report.item("M5 straps clear of macro pin edges", nearest[0] >= MACRO_PIN_MARGIN_UM - 0.005,
                "nearest %.3f um inside the pin edge of %s (at least %.1f um)" % (
                    nearest[0], nearest[1], MACRO_PIN_MARGIN_UM))


def check_straps(layout, lef, report):
    for layer, limit in STRAP_SHARE_LIMITS.items():
        horizontal = layer == "M6"
        lines = track_lines(layout, layer, "Y" if horizontal else "X")
        min_width = lef.layers[layer]["width"] * layout.dbu
        taken = set()
        # A track counts as taken where any strap, however short, lies on it
        for width, x1, y1, x2, y2 in layout.straps.get(layer, []):
            centre = y1 if horizontal else x1
            reach = width / 2 + lef.spacing(layer, width / layout.dbu) * layout.dbu + min_width / 2
            taken.update(line for line in lines if abs(line - centre) < reach)
        share = len(taken) / len(lines) if lines else 1.0
        report.item("%s strap track share" % layer, bool(lines) and share <= limit,
                    "%.1f%% of %d tracks (limit %.0f%%)" % (100 * share, len(lines), 100 * limit))


def clock_port(layout, net, drivers, depth=0):
    if depth > 32:
        return None
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            return pin
    driver = drivers.get(net)
    if driver is None:
        return None
    inst = driver[0]
    for pin in ("CLK", "A"):
        source = layout.pin_net.get((inst, pin))
        if source:
            return clock_port(layout, source, drivers, depth + 1)
    return None


def scan_targets(layout, net):
    """SI pins and scan outputs that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif pin in ("A", "B") and inst.startswith("scan_out_gate"):
                output = layout.pin_net.get((inst, "Y"))
                if output:
                    pending.append(output)
            elif pin == "A" and layout.components[inst]["cell"].startswith(REPEATERS):
                output = layout.pin_net.get((inst, "Y"))
                if output:
                    pending.append(output)
    return found


def check_threshold_voltages(layout, report):
    counts = defaultdict(int)
    for component in layout.components.values():
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", component["cell"])
        if flavour and not component["cell"].startswith(PHYSICAL_CELLS):
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report.item("SLVT share", total > 0 and share <= SLVT_SHARE_LIMIT,
                "%.1f%% of %d cells (limit %.0f%%), LVT %d, RVT %d, SLVT %d" % (
                    100 * share, total, 100 * SLVT_SHARE_LIMIT, counts["L"], counts["R"], counts["SL"]))


def check_chains(layout, expected, report):
    layout.pin_net = {}
    drivers = {}
    outputs = ("QN", "Q", "Y", "GCLK")
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            layout.pin_net[(inst, pin)] = net
            if pin in outputs and inst != "PIN":
                drivers[net] = (inst, pin)
    scan_flops = [name for name, component in layout.components.items() if component["cell"].startswith("SDF")]
    chained = {}
    complete, mixed, broken = 0, [], []
    for index in range(expected):
        net = layout.pin_net.get(("PIN", "scan_in[%d]" % index))
        flops = []
        while net is not None and len(flops) <= len(scan_flops):
            targets = scan_targets(layout, net)
            if targets == [("PIN", "scan_out[%d]" % index)]:
                break
            if len(targets) != 1 or targets[0][0] == "PIN":
                net = None
                break
            flop = targets[0][0]
            flops.append(flop)
            net = layout.pin_net.get((flop, "QN"))
        if net is None or not flops:
            broken.append(index)
            continue
        complete += 1
        ports = {clock_port(layout, layout.pin_net.get((flop, "CLK")), drivers) for flop in flops}
        if len(ports) != 1 or None in ports:
            mixed.append("%d: %s" % (index, sorted(str(port) for port in ports)))
        for flop in flops:
            chained[flop] = chained.get(flop, 0) + 1
    twice = sum(1 for count in chained.values() if count > 1)
    outside = len(scan_flops) - len(chained)
    report.item("scan chains", complete == expected and not broken and not twice and outside == 0,
                "%d of %d complete, %d scan flops outside a chain, %d in two%s" % (
                    complete, expected, outside, twice, "; broken " + str(broken) if broken else ""))
    report.item("scan chain clocks", complete > 0 and not mixed,
                "%d chains on one clock each%s" % (complete - len(mixed), "; mixed " + "; ".join(mixed) if mixed else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check_spares(layout, lef, report):
    components = [(name.replace("\\", ""), component["cell"], component["x"], component["y"])
                  for name, component in layout.components.items() if component["x"] is not None]
    result = spare_islands.reach_and_share(components, lef.sizes, PHYSICAL_CELLS)
    report.item("spare islands", result["full"] > 0 and not result["partial"],
                "%d islands, %d with the full mix%s" % (
                    result["islands"], result["full"],
                    ", short: %s" % " ".join("%02d" % index for index in result["partial"])
                    if result["partial"] else ""))
    report.item("spare reach", result["beyond"] == 0 and result["worst"] <= spare_islands.REACH_UM,
                "%d registers beyond %.0f um, worst %.1f um (%s)" % (
                    result["beyond"], spare_islands.REACH_UM, result["worst"], result["worst_name"]))
    report.item("spare area", result["share"] <= spare_islands.SHARE_PCT,
                "%.1f um2 of %.0f um2, %.2f%% (limit %.0f%%)" % (
                    result["spare_area"], result["cell_area"], result["share"], spare_islands.SHARE_PCT))


def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, grid and scan targets of a DEF")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="floorplan DEF for the starting utilization")
    parser.add_argument("--platform", required=True, help="derived platform folder")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"))
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    parser.add_argument("--chains", type=int, default=0, help="stitched chains expected, 0 before stitching")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parent.parent / "signoff" / "pending"),
                        help="open items, a row each")
    args = parser.parse_args()

    lef = Lef()
    platform = Path(args.platform)
    for pattern in ("asap7_tech_*.lef", "asap7sc7p5t_28_*_1x_*.lef") + tuple("%s.lef" % cell for cell in SRAM_CELLS):
        for path in sorted((platform / "lef").glob(pattern)):
            lef.read(path)

    layout = Def(args.layout)
    report = Report(pending_rows(Path(args.pending)))
    print("check_floorplan: %s" % args.layout)

    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    report.item("outline", abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                "%.2f x %.2f um, %.3f to 1" % (width, height, width / height))

    start = Def(args.floorplan_def) if args.floorplan_def else layout
    ratio = utilization(start, lef)
    areas = cell_areas(layout, lef)
    report.item("starting utilization", abs(ratio - UTILIZATION) <= UTILIZATION_TOLERANCE,
                "%.1f%% at the floorplan, %.1f%% now in standard cells and macros; decap %.1f um2 (%.1f%%), "
                "fill %.1f um2 (%.1f%%) of the %.0f um2 core" % (
                    100 * ratio, 100 * areas["cells"] / areas["core"],
                    areas["DECAP"], 100 * areas["DECAP"] / areas["core"],
                    areas["FILLER"], 100 * areas["FILLER"] / areas["core"], areas["core"]),
                key="starting_utilization")
    if args.stage == "placed":
        report.item("placement", layout.unplaced == 0, "%d unplaced components" % layout.unplaced)

    check_macros(layout, lef, report, args.stage == "placed")
    check_pins(layout, args.pin_order, report)
    check_layers(layout, lef, args.flow, report)
    check_straps(layout, lef, report)
    check_macro_straps(layout, lef, report)
    if args.stage == "placed":
        check_threshold_voltages(layout, report)
        check_spares(layout, lef, report)
    if args.chains:
        check_chains(layout, args.chains, report)

    print("check_floorplan: %d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
