#!/usr/bin/env python3
# ==============================================================================
# ir_breakdown.py
# Static drop split by layer and by region
# ==============================================================================
#
# Solves one supply net with the feed points of a sign-off configuration and
# the instance powers of a sign-off power run, once as drawn and twice more
# for each layer with that layer's resistance 10% higher and lower. The drop
# at any pin is a sum of resistance times current over the resistors, so it
# grows linearly with each layer's resistance scale at fixed currents, and
# R dV/dR of a layer, taken by central difference, is that layer's share;
# the shares add up to the whole drop. Runs go side by side, one thread each.

import argparse
import csv
import math
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from concurrent.futures import ThreadPoolExecutor

from strap_end_sources import feed_points, read_straps

LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
STEP = 0.10
MACROS = [
    (r"u_channel_queues\.g_macro\[(\d+)\]\.u_queue_ram\.u_macro$", "QM"),
    (r"g_subop_bank\[(\d+)\]\.u_subop_bank\.u_table\.u_macro$", "SB"),
    (r"g_counter_bank\[(\d+)\]\.u_counter_bank\.u_counter\.u_macro$", "CB"),
]


def fail(message):
    sys.exit("ir_breakdown: " + message)


def load_config(path, seen=None):
    """The sign-off configuration with its includes merged"""
    seen = seen or set()
    if path in seen:
        fail("include loop at %s" % path)
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for include in includes:
        deep_merge(merged, load_config(include, seen))
    deep_merge(merged, data)
    return merged


def deep_merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            deep_merge(into[key], value)
        else:
            into[key] = value


def macro_label(name):
    for pattern, prefix in MACROS:
        match = re.search(pattern, name)
        if match:
            return prefix + match.group(1)
    return None


def write_powers(power_tsv, macro_mw, out):
    total = 0.0
    count = 0
    with open(power_tsv) as handle, open(out, "w") as dest:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
            if watts <= 0.0:
                continue
            dest.write("%s\t%.9e\n" % (row["instance"].replace("\\", ""), watts))
            total += watts
            count += 1
    if count == 0:
        fail("no instance power in %s" % power_tsv)
    return total


def write_sources(points, out):
    with open(out, "w") as dest:
        for x, y, width in points:
            dest.write("%.4f,%.4f,%.4f\n" % (x, y, width))


def solve(job):
    env = dict(os.environ)
    env.update(job["env"])
    with open(job["log"], "w") as log:
        result = subprocess.run(job["command"], env=env, stdout=log, stderr=subprocess.STDOUT)
    text = open(job["log"]).read()
    if result.returncode != 0 or "Worstcase IR drop" not in text:
        fail("solver run failed, see %s" % job["log"])
    return job


def read_voltages(path):
    pins = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            pins.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                         float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        fail("no pin voltage in %s" % path)
    return pins


def drops(pins, supply, ground):
    """Drop of each pin in volts, positive on both nets"""
    if ground:
        return [v for _, _, _, v in pins]
    return [supply - v for _, _, _, v in pins]


def png(path, width, height, pixels):
    """RGB rows to a PNG file"""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as dest:
        dest.write(b"\x89PNG\r\n\x1a\n")
        dest.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        dest.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        dest.write(chunk(b"IEND", b""))


def colour(fraction):
    """Dark blue through green and yellow to red"""
    stops = [(0.0, (20, 40, 120)), (0.35, (40, 150, 160)), (0.6, (120, 200, 80)),
             (0.8, (240, 220, 60)), (1.0, (215, 40, 40))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def macro_boxes(def_path, platform):
    """Outline of each macro in um, from the DEF and the macros' LEF"""
    sizes = {}
    lef_dir = os.path.join(platform, "lef")
    for name in os.listdir(lef_dir):
        if name.startswith("fake") and name.endswith(".lef"):
            text = open(os.path.join(lef_dir, name)).read()
            for macro, w, h in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
                sizes[macro] = (float(w), float(h))
    boxes = {}
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                name = match.group(1).replace("\\", "")
                w, h = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    w, h = h, w
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                boxes[name] = (x, y, x + w, y + h)
            if line.startswith("END COMPONENTS"):
                break
    return boxes


def drop_map(path, pins, values, die, limit, boxes, scale=3.0, bin_um=1.0):
    """Worst drop in each square micron, macros filled with their own drop;
    the bar below runs from zero to one and a half times the limit, with the
    limit marked"""
    width_um, height_um = die
    cols = int(math.ceil(width_um / bin_um))
    rows = int(math.ceil(height_um / bin_um))
    worst = [[None] * cols for _ in range(rows)]
    edge = [[False] * cols for _ in range(rows)]
    top = limit * 1.5
    for (name, x, y, _), value in zip(pins, values):
        if name in boxes:
            x0, y0, x1, y1 = boxes[name]
            for r in range(int(y0 / bin_um), min(int(math.ceil(y1 / bin_um)), rows)):
                for c in range(int(x0 / bin_um), min(int(math.ceil(x1 / bin_um)), cols)):
                    worst[r][c] = value
                    edge[r][c] = r in (int(y0 / bin_um), int(math.ceil(y1 / bin_um)) - 1) or \
                        c in (int(x0 / bin_um), int(math.ceil(x1 / bin_um)) - 1)
            continue
        c = min(int(x / bin_um), cols - 1)
        r = min(int(y / bin_um), rows - 1)
        if worst[r][c] is None or value > worst[r][c]:
            worst[r][c] = value
    px = int(cols * scale)
    py = int(rows * scale)
    bar = 14
    image = []
    for j in range(py):
        r = rows - 1 - int(j / scale)
        line = []
        for i in range(px):
            c = int(i / scale)
            value = worst[r][c]
            if edge[r][c]:
                line.extend((0, 0, 0))
            else:
                line.extend((235, 235, 235) if value is None else colour(value / top))
        image.append(line)
    mark = int((px - 1) / 1.5)
    for j in range(bar):
        image.append([c for i in range(px)
                      for c in ((0, 0, 0) if abs(i - mark) <= 1 else colour(i / (px - 1)))])
    png(path, px, py + bar, image)


def main():
    parser = argparse.ArgumentParser(description="Split the static drop by layer and region")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--solver", required=True, help="command that runs a Tcl script, one string")
    parser.add_argument("--no-split", action="store_true", help="solve as drawn only")
    parser.add_argument("--reuse", action="store_true", help="keep voltage files already in --out")
    parser.add_argument("--omit-south-macros", action="store_true",
                        help="leave out the south feed points over the macros, a missing chip joint")
    parser.add_argument("--feed", choices=["ends", "pins"], default="ends",
                        help="strap ends on the north and south edges, or the whole supply pins")
    parser.add_argument("--band", type=float, nargs=2, default=None, help="middle band, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    config = load_config(args.config)
    power = config.get("power", {})
    macro_mw = power.get("macro_mw", {})
    supply = 0.63 if power.get("corner", "SS") == "SS" else 0.7
    limit_pct = config.get("limits", {}).get("ir_drop_pct", 5)
    nets = args.nets.split(",")
    # Feed points at the M7 strap ends on the north and south edges
    sources = feed_points(*read_straps(args.def_path, nets))
    if args.omit_south_macros:
        boxes = macro_boxes(args.def_path, args.platform).values()
        for net in nets:
            sources[net] = [(x, y, w) for x, y, w in sources[net]
                            if not (y < 1.0 and any(b[0] <= x <= b[2] for b in boxes))]

    total_w = write_powers(args.power, macro_mw, os.path.join(args.out, "power.tsv"))
    die = die_size(args.def_path)
    band = args.band or (die[1] * 0.4, die[1] * 0.6)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_solve.tcl")

    jobs = []
    for net in nets:
        src = os.path.join(args.out, "sources_%s.csv" % net)
        if args.feed == "ends":
            write_sources(sources[net], src)
        else:
            src = ""
        cases = [("base", {})]
        if not args.no_split:
            for layer in LAYERS:
                cases.append(("%s_up" % layer, {layer: 1.0 + STEP}))
                cases.append(("%s_down" % layer, {layer: 1.0 - STEP}))
        for tag, scale in cases:
            stem = os.path.join(args.out, "%s_%s" % (net, tag))
            env = {
                "PLATFORM_DIR": args.platform,
                "LAYOUT_DEF": os.path.abspath(args.def_path),
                "IR_NET": net,
                "IR_VOLTS": str(supply),
                "IR_POWER": os.path.join(args.out, "power.tsv"),
                "IR_SOURCES": src,
                "IR_OUT": stem + ".voltage.csv",
                "IR_SCALE": " ".join("%s %s" % kv for kv in scale.items()),
            }
            if tag == "base":
                env["IR_CURRENTS"] = stem + ".current.csv"
            jobs.append({"net": net, "tag": tag, "env": env, "log": stem + ".log",
                         "command": args.solver.split() + [script]})
    if args.reuse:
        jobs = [job for job in jobs if not os.path.exists(job["env"]["IR_OUT"])]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(solve, jobs))

    report = []
    for net in nets:
        ground = net != "VDD"
        base = read_voltages(os.path.join(args.out, "%s_base.voltage.csv" % net))
        d0 = drops(base, supply, ground)
        names = [p[0] for p in base]
        worst_index = max(range(len(d0)), key=lambda i: d0[i])
        middle = [i for i, p in enumerate(base) if band[0] <= p[2] < band[1]]
        macro_pins = {}
        for i, name in enumerate(names):
            label = macro_label(name)
            if label and (label not in macro_pins or d0[i] > d0[macro_pins[label]]):
                macro_pins[label] = i

        def mean_of(values, indices):
            return sum(values[i] for i in indices) / len(indices)

        split = {}
        if not args.no_split:
            for layer in LAYERS:
                up = drops(read_voltages(os.path.join(args.out, "%s_%s_up.voltage.csv" % (net, layer))), supply, ground)
                down = drops(read_voltages(os.path.join(args.out, "%s_%s_down.voltage.csv" % (net, layer))), supply, ground)
                split[layer] = {
                    "worst": (up[worst_index] - down[worst_index]) / (2 * STEP),
                    "middle": (mean_of(up, middle) - mean_of(down, middle)) / (2 * STEP),
                    "macros": {label: (up[i] - down[i]) / (2 * STEP) for label, i in macro_pins.items()},
                }
        report.append({
            "net": net, "worst": d0[worst_index], "worst_at": base[worst_index],
            "middle": mean_of(d0, middle), "split": split,
            "macros": {label: (d0[i], base[i]) for label, i in macro_pins.items()},
            "bands": bands(base, d0, die[1]),
        })
        drop_map(os.path.join(args.out, "%s_drop_map.png" % net), base, d0, die,
                 supply * limit_pct / 100.0, macro_boxes(args.def_path, args.platform))

    write_report(os.path.join(args.out, "breakdown.txt"), report, total_w, supply, limit_pct, band)
    print(open(os.path.join(args.out, "breakdown.txt")).read())
    worst = max(r["worst"] for r in report)
    return 0 if worst <= supply * limit_pct / 100.0 else 1


def die_size(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(v) for v in match.groups())
                return ((x1 - x0) / units, (y1 - y0) / units)
    fail("no DIEAREA in %s" % def_path)


def bands(pins, values, height, count=5):
    rows = []
    step = height / count
    for k in range(count):
        inside = [v for p, v in zip(pins, values) if k * step <= p[2] < (k + 1) * step]
        if inside:
            rows.append((k * step, (k + 1) * step, max(inside), sum(inside) / len(inside)))
    return rows


def write_report(path, report, total_w, supply, limit_pct, band):
    lines = ["power %.2f mW at %.2f V, limit %.1f mV (%g%%)" % (total_w * 1e3, supply, supply * limit_pct * 10, limit_pct)]
    for entry in report:
        name, x, y, _ = entry["worst_at"]
        lines.append("")
        lines.append("%s worst %.2f mV (%.2f%%) at %s (%.3f, %.3f); mean in %.1f-%.1f um %.2f mV" % (
            entry["net"], entry["worst"] * 1e3, entry["worst"] / supply * 100, name, x, y,
            band[0], band[1], entry["middle"] * 1e3))
        lines.append("  band_um        worst_mV  mean_mV")
        for lo, hi, worst, mean in entry["bands"]:
            lines.append("  %5.1f-%5.1f   %7.2f  %7.2f" % (lo, hi, worst * 1e3, mean * 1e3))
        lines.append("  macro  drop_mV  at")
        for label in sorted(entry["macros"]):
            value, pin = entry["macros"][label]
            lines.append("  %-5s  %6.2f   (%.3f, %.3f)" % (label, value * 1e3, pin[1], pin[2]))
        if entry["split"]:
            labels = sorted(entry["macros"])
            lines.append("  layer  worst_mV  middle_mV  " + "  ".join("%6s" % l for l in labels))
            sums = [0.0, 0.0] + [0.0] * len(labels)
            for layer in LAYERS:
                share = entry["split"][layer]
                row = [share["worst"], share["middle"]] + [share["macros"][l] for l in labels]
                sums = [a + b for a, b in zip(sums, row)]
                lines.append("  %-5s  %8.2f  %9.2f  " % (layer, row[0] * 1e3, row[1] * 1e3)
                             + "  ".join("%6.2f" % (v * 1e3) for v in row[2:]))
            lines.append("  sum    %8.2f  %9.2f  " % (sums[0] * 1e3, sums[1] * 1e3)
                         + "  ".join("%6.2f" % (v * 1e3) for v in sums[2:]))
    with open(path, "w") as dest:
        dest.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
