#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py
# DRC windows that an ECO touches, and their draws
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Sign-off's DRC windows: 30 columns by 8 rows of the GDS box
COLUMNS, ROWS = 30, 8
WIDTH, HEIGHT = 9.72, 9.12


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


def net_windows(def_file, nets, units):
    windows = set()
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
            if current in nets:
                for x, y in re.findall(r"\( (-?\d+) (-?\d+)", line):
                    windows.add(window_of(int(x) / units, int(y) / units))
    return windows


# A draw's folder holds one GDS for each window; the window is where the
# shapes of every layer overlap
def drawn_windows(folder):
    windows = set()
    for path in glob.glob(os.path.join(folder, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        x0, y0, x1, y1 = -1e9, -1e9, 1e9, 1e9
        for index in layout.layer_indexes():
            box = top.bbox_per_layer(index)
            if box.empty():
                continue
            box = box.to_dtype(layout.dbu)
            x0, y0 = max(x0, box.left), max(y0, box.bottom)
            x1, y1 = min(x1, box.right), min(y1, box.top)
        windows.add(window_of((x0 + x1) / 2, (y0 + y1) / 2))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="list of the nets that the ECO routed again")
    parser.add_argument("--draw", action="append", default=[], help="sign-off drc folder of one draw")
    args = parser.parse_args()

    start, _ = components(args.start)
    final, units = components(args.final)
    added = {name: place for name, place in final.items()
             if name not in start and not place[0].startswith("FILLER")}
    if not added:
        sys.exit("drc_windows: no cell added between the two layouts")
    cell_windows = {window_of(x, y) for _, x, y in added.values()}
    nets = set(open(args.nets).read().split())
    wire_windows = net_windows(args.final, nets, units)
    touched = cell_windows | wire_windows

    drawn = set()
    for folder in args.draw:
        windows = drawn_windows(folder)
        if not windows:
            sys.exit(f"drc_windows: no window in {folder}")
        drawn |= windows

    print(f"drc_windows: {len(added)} added cells in {len(cell_windows)} windows, "
          f"{len(nets)} routed nets in {len(wire_windows)} windows, {len(touched)} windows touched")
    print(f"drc_windows: {len(args.draw)} draws checked {len(drawn)} of {COLUMNS * ROWS} windows, "
          f"{len(touched & drawn)} of the {len(touched)} touched, "
          f"{len(cell_windows & drawn)} of the {len(cell_windows)} with added cells")

    # Map, north up: C added cells and checked, c added cells and not
    # checked, W routed wires only and checked, w not checked, # other
    # window checked, . other window not checked
    print("    col   " + "".join(str(column // 10) for column in range(COLUMNS)))
    print("          " + "".join(str(column % 10) for column in range(COLUMNS)))
    for row in range(ROWS - 1, -1, -1):
        marks = ""
        for column in range(COLUMNS):
            window = (column, row)
            if window in cell_windows:
                mark = "C"
            elif window in wire_windows:
                mark = "W"
            else:
                mark = "#"
            if window not in drawn:
                mark = "." if mark == "#" else mark.lower()
            marks += mark
        print(f"    row {row} {marks}")
    left = sorted(touched - drawn)
    print("drc_windows: touched and not checked: " + (" ".join(f"{c},{r}" for c, r in left) or "none"))


if __name__ == "__main__":
    main()
