#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py
# Windows of sign-off's DRC draws and of an ECO
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import numpy as np

# Sign-off's DRC windows: 30 columns by 8 rows of the GDS box
COLUMNS, ROWS = 30, 8
WIDTH, HEIGHT = 9.72, 9.12
MARGIN = 0.6


def window_of(x, y):
    return (min(COLUMNS - 1, max(0, int(x // WIDTH))), min(ROWS - 1, max(0, int(y // HEIGHT))))


def components(def_file):
    cells = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return cells, units


def segment_windows(x0, y0, x1, y1):
    """Every window that the box from (x0, y0) to (x1, y1) touches."""
    c0, r0 = window_of(min(x0, x1), min(y0, y1))
    c1, r1 = window_of(max(x0, x1), max(y0, y1))
    return {(c, r) for c in range(c0, c1 + 1) for r in range(r0, r1 + 1)}


# A wire statement of a DEF net: ROUTED or NEW, a layer, then points
# ( x y [extension] ), where * repeats the point before's coordinate,
# vias, and RECT ( dx0 dy0 dx1 dy1 ) about the point before. VIRTUAL
# ( x y ) starts a new point with no wire up to it. Each segment counts
# in every window that it crosses, not only at its ends.
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def statement_windows(tokens, units):
    windows = set()
    point = None
    index = 0
    virtual = False
    rect = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if rect:
                dx0, dy0, dx1, dy1 = (int(value) for value in values)
                windows |= segment_windows((point[0] + dx0) / units, (point[1] + dy0) / units,
                                           (point[0] + dx1) / units, (point[1] + dy1) / units)
                rect = False
                continue
            if len(values) < 2:
                sys.exit(f"drc_windows: cannot read the point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is None or virtual:
                windows |= segment_windows(x / units, y / units, x / units, y / units)
            else:
                windows |= segment_windows(point[0] / units, point[1] / units, x / units, y / units)
            point = (x, y)
            virtual = False
            continue
        rect = token == "RECT"
        virtual = virtual or token == "VIRTUAL"
        index += 1
    return windows


def net_windows(def_file, nets, units):
    windows = set()
    found = set()
    current = None
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s+- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                continue
            if current not in nets:
                continue
            words = line.split()
            if words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]:
                found.add(current)
                start = 2 if words[0] == "+" else 1
                windows |= statement_windows(TOKEN.findall(" ".join(words[start + 1:])), units)
    return windows, found


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Share of each window under a macro
def macro_cover(cells, sizes):
    cover = {}
    for master, x, y in cells.values():
        if master not in sizes:
            continue
        width, height = sizes[master]
        for column in range(COLUMNS):
            for row in range(ROWS):
                dx = min(x + width, (column + 1) * WIDTH) - max(x, column * WIDTH)
                dy = min(y + height, (row + 1) * HEIGHT) - max(y, row * HEIGHT)
                if dx > 0 and dy > 0:
                    cover[column, row] = cover.get((column, row), 0) + dx * dy / (WIDTH * HEIGHT)
    return cover


# A draw's folder holds one GDS for each window, with every shape that
# touches the window or its 0.6 um margin, whole, and the nearest tap cell.
# The window is the one whose margin the fewest shapes miss. The tap can
# lie outside it, so an overlap of the layers' boxes is not enough.
def drawn_windows(folder):
    windows = set()
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    lefts = np.arange(COLUMNS)[:, None] * WIDTH - MARGIN
    bottoms = np.arange(ROWS)[:, None] * HEIGHT - MARGIN
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = np.array([[box.left, box.bottom, box.right, box.top]
                          for index in layout.layer_indexes()
                          for box in (shape.dbbox() for shape in top.shapes(index).each())])
        x0, y0, x1, y1 = boxes.T
        across = (x1 >= lefts) & (x0 <= lefts + WIDTH + 2 * MARGIN)
        up = (y1 >= bottoms) & (y0 <= bottoms + HEIGHT + 2 * MARGIN)
        misses = len(boxes) - across.astype(int) @ up.astype(int).T
        best = np.sort(misses, axis=None)
        if best[0] == best[1]:
            sys.exit(f"drc_windows: {path} fits two windows equally")
        windows.add(tuple(int(n) for n in np.unravel_index(np.argmin(misses), misses.shape)))
    if len(windows) != len(paths):
        sys.exit(f"drc_windows: {len(paths)} window files in {folder} fall in {len(windows)} windows")

    # Sign-off keeps only markers that touch their window
    markers = os.path.join(folder, "violations.txt")
    if os.path.exists(markers):
        outside = 0
        for line in open(markers):
            x0, y0, x1, y1 = map(float, line.split()[1:5])
            outside += not any(x1 >= c * WIDTH - 0.1 and x0 <= (c + 1) * WIDTH + 0.1
                               and y1 >= r * HEIGHT - 0.1 and y0 <= (r + 1) * HEIGHT + 0.1
                               for c, r in windows)
        if outside:
            sys.exit(f"drc_windows: {outside} markers of {markers} lie outside the windows found")
    return windows


def print_map(marks):
    print("    col   " + "".join(str(column // 10) for column in range(COLUMNS)))
    print("          " + "".join(str(column % 10) for column in range(COLUMNS)))
    for row in range(ROWS - 1, -1, -1):
        print(f"    row {row} " + "".join(marks(column, row) for column in range(COLUMNS)))


def draws(folders):
    drawn = set()
    for folder in folders:
        windows = drawn_windows(folder)
        if not windows:
            sys.exit(f"drc_windows: no window in {folder}")
        print(f"drc_windows: {folder} {len(windows)} windows, {len(windows - drawn)} new: "
              + " ".join(f"{c},{r}" for c, r in sorted(windows)))
        drawn |= windows
    return drawn


# Map, north up: # checked, . not checked, M not checked and over half
# under a macro
def coverage(args):
    drawn = draws(args.draw)
    print(f"drc_windows: {len(args.draw)} draws checked {len(drawn)} of {COLUMNS * ROWS} windows")
    if not args.layout:
        return
    cells, _ = components(args.layout)
    cover = macro_cover(cells, macro_sizes(args.lef))
    if not cover:
        sys.exit(f"drc_windows: no macro of the LEF files placed in {args.layout}")
    print_map(lambda column, row: "#" if (column, row) in drawn
              else "M" if cover.get((column, row), 0) > 0.5 else ".")
    left = sorted({(c, r) for c in range(COLUMNS) for r in range(ROWS)} - drawn)
    print("drc_windows: not checked: " + (" ".join(f"{c},{r}" for c, r in left) or "none"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", action="append", default=[],
                        help="sign-off drc folder of one draw")
    parser.add_argument("--layout", help="DEF of the map, whose macros it marks")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--start", help="DEF before the ECO")
    parser.add_argument("--final", help="DEF after the ECO")
    parser.add_argument("--nets", help="list of the nets that the ECO routed again")
    parser.add_argument("--metal-only", action="store_true", help="the ECO adds no cell")
    args = parser.parse_args()

    eco = [args.start, args.final, args.nets]
    if not any(eco):
        if not args.draw:
            sys.exit("drc_windows: a map of the draws needs --draw")
        coverage(args)
        return
    if not all(eco):
        sys.exit("drc_windows: an ECO needs --start, --final and --nets")

    start, _ = components(args.start)
    final, units = components(args.final)
    added = {name: place for name, place in final.items()
             if name not in start and not place[0].startswith("FILLER")}
    if not added and not args.metal_only:
        sys.exit("drc_windows: no cell added between the two layouts")
    if added and args.metal_only:
        sys.exit(f"drc_windows: {len(added)} cells added in a metal-only ECO, first {min(added)}")
    cell_windows = {window_of(x, y) for _, x, y in added.values()}
    # One net a line, its name first; # starts a comment
    nets = {line.split()[0] for line in open(args.nets)
            if line.split() and not line.lstrip().startswith("#")}
    wire_windows, routed = net_windows(args.final, nets, units)
    start_windows, _ = net_windows(args.start, nets, units)
    unrouted = sorted(nets - routed)
    if unrouted:
        print(f"drc_windows: {len(unrouted)} of the nets have no wire in {args.final}: {' '.join(unrouted)}")
    touched = cell_windows | wire_windows
    drawn = draws(args.draw)

    print(f"drc_windows: {len(added)} added cells in {len(cell_windows)} windows, "
          f"{len(nets)} routed nets in {len(wire_windows)} windows, {len(touched)} windows touched")
    if start_windows - wire_windows:
        print("drc_windows: windows of these nets' wires before the ECO only: "
              + " ".join(f"{c},{r}" for c, r in sorted(start_windows - wire_windows)))
    print(f"drc_windows: {len(args.draw)} draws checked {len(drawn)} of {COLUMNS * ROWS} windows, "
          f"{len(touched & drawn)} of the {len(touched)} touched, "
          f"{len(cell_windows & drawn)} of the {len(cell_windows)} with added cells")

    # Map, north up: C added cells and checked, c added cells and not
    # checked, W routed wires only and checked, w not checked, # other
    # window checked, . other window not checked
    def mark(column, row):
        window = (column, row)
        letter = "C" if window in cell_windows else "W" if window in wire_windows else "#"
        if window not in drawn:
            letter = "." if letter == "#" else letter.lower()
        return letter

    print_map(mark)
    left = sorted(touched - drawn)
    print("drc_windows: touched and not checked: " + (" ".join(f"{c},{r}" for c, r in left) or "none"))


if __name__ == "__main__":
    main()
