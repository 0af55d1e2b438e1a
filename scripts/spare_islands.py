#!/usr/bin/env python3
# ==============================================================================
# spare_islands.py
# Spare island plan, mix and table
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Mix of one island, as cell, class and count
MIX = [
    ("INVx2_ASAP7_75t_R",   "inv",   2),
    ("BUFx4_ASAP7_75t_R",   "buf",   1),
    ("NAND2x1_ASAP7_75t_R", "nand2", 2),
    ("NOR2x1_ASAP7_75t_R",  "nor2",  2),
    ("AND2x2_ASAP7_75t_R",  "and2",  1),
    ("OR2x2_ASAP7_75t_R",   "or2",   1),
    ("AOI21x1_ASAP7_75t_R", "aoi21", 1),
    ("OAI21x1_ASAP7_75t_R", "oai21", 1),
    ("AOI22x1_ASAP7_75t_R", "aoi22", 1),
    ("OAI22x1_ASAP7_75t_R", "oai22", 1),
    ("AO21x1_ASAP7_75t_R",  "ao21",  1),
    ("AO32x1_ASAP7_75t_R",  "ao32",  1),
    ("OA21x2_ASAP7_75t_R",  "oa21",  1),
    ("XOR2x1_ASAP7_75t_R",  "xor2",  1),
    ("XNOR2x1_ASAP7_75t_R", "xnor2", 1),
    ("SDFHx1_ASAP7_75t_R",  "sdff",  1),
    ("ICGx1_ASAP7_75t_R",   "icg",   1),
    ("TIEHIx1_ASAP7_75t_R", "tiehi", 1),
    ("TIELOx1_ASAP7_75t_R", "tielo", 1),
]
TIE_CELL = "TIELOx1_ASAP7_75t_R"
TIE_LOADS = 8

# Unit groups in order of ECO risk, with the plan radius in um
GROUPS = [
    ("csr_axi",       18, ("u_csr_axil", "u_reset_stage")),
    ("completion",    18, ("u_completion_queue",)),
    ("return_ports",  24, ("g_return_port",)),
    ("xbar_counters", 24, ("u_return_xbar", "g_counter_bank")),
    ("issue",         24, ("u_issue_stage", "u_range_walker", "u_cmd_intake")),
    ("queues",        24, ("u_channel_queues", "g_subop_bank")),
]
TOP_GROUP = "completion"

REACH_UM = 30.0
SHARE_PCT = 2.0
NAME = re.compile(r"^spare_i(\d+)_([a-z0-9]+)_(\d+)$")


def group_of(name):
    top = re.split(r"[.\[/]", name.replace("\\", ""), maxsplit=1)[0]
    for group, _, prefixes in GROUPS:
        if top in prefixes:
            return group
    return TOP_GROUP


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def greedy_cover(points, radius):
    left = set(range(len(points)))
    islands = []
    while left:
        best, best_reach = None, []
        for candidate in left:
            cx, cy = points[candidate][1], points[candidate][2]
            reach = [i for i in left if abs(points[i][1] - cx) + abs(points[i][2] - cy) <= radius]
            if len(reach) > len(best_reach):
                best, best_reach = candidate, reach
        islands.append((points[best][1], points[best][2], [points[i] for i in best_reach]))
        left -= set(best_reach)
    return islands


def plan(registers_file, out_file):
    registers = {}
    for line in Path(registers_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, x, y, clock = line.split()
        registers.setdefault(group_of(name), []).append((name, float(x), float(y), clock))

    islands = []
    for group, radius, _ in GROUPS:
        points = [p for p in registers.get(group, [])
                  if not any(abs(p[1] - x) + abs(p[2] - y) <= r for x, y, r, *_ in islands)]
        for x, y, reached in greedy_cover(points, radius):
            clocks = [p[3] for p in reached]
            clock = max(sorted(set(clocks)), key=clocks.count)
            islands.append((x, y, radius, group, clock, len(reached)))

    with open(out_file, "w") as handle:
        handle.write("# island, group, planned centre x y (um), plan radius, flop clock, registers first reached\n")
        for index, (x, y, radius, group, clock, count) in enumerate(islands):
            handle.write(f"{index:02d} {group} {x:.3f} {y:.3f} {radius} {clock} {count}\n")
    print(f"spare islands: {len(islands)} planned for {sum(len(v) for v in registers.values())} registers")


# ------------------------------------------------------------------------------
# Layout reading
# ------------------------------------------------------------------------------

def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def islands_of(components, sizes):
    islands = {}
    for name, cell, x, y in components:
        match = NAME.match(name)
        if not match:
            continue
        width, height = sizes[cell]
        islands.setdefault(int(match.group(1)), []).append(
            (match.group(2), cell, x + width / 2, y + height / 2, width * height))
    return islands


def mix_missing(cells):
    missing = []
    for cell, kind, count in MIX:
        have = sum(1 for c in cells if c[0] == kind and c[1] == cell)
        if have < count:
            missing.append(f"{kind} {have}/{count}")
    ties = sum(1 for c in cells if c[0] == "tie" and c[1] == TIE_CELL)
    inputs_needed = -(-sum(MIX_INPUTS.get(cell, 0) * count for cell, _, count in MIX) // TIE_LOADS)
    if ties < inputs_needed:
        missing.append(f"tie {ties}/{inputs_needed}")
    return missing


# Inputs tied in each spare cell. The flop's clock and scan pins and the clock
# gate's clock and test enable are not tied.
MIX_INPUTS = {
    "INVx2_ASAP7_75t_R": 1, "BUFx4_ASAP7_75t_R": 1, "NAND2x1_ASAP7_75t_R": 2, "NOR2x1_ASAP7_75t_R": 2,
    "AND2x2_ASAP7_75t_R": 2, "OR2x2_ASAP7_75t_R": 2, "AOI21x1_ASAP7_75t_R": 3, "OAI21x1_ASAP7_75t_R": 3,
    "AOI22x1_ASAP7_75t_R": 4, "OAI22x1_ASAP7_75t_R": 4, "AO21x1_ASAP7_75t_R": 3, "AO32x1_ASAP7_75t_R": 5, "OA21x2_ASAP7_75t_R": 3,
    "XOR2x1_ASAP7_75t_R": 2, "XNOR2x1_ASAP7_75t_R": 2, "SDFHx1_ASAP7_75t_R": 1, "ICGx1_ASAP7_75t_R": 1,
}


def reach_and_share(components, sizes, physical):
    """Worst register reach to a full island, the registers beyond the bar and the area share"""
    islands = islands_of(components, sizes)
    full = {}
    for index, cells in islands.items():
        if not mix_missing(cells):
            xs = [c[2] for c in cells]
            ys = [c[3] for c in cells]
            full[index] = [(min(xs), min(ys)), (min(xs), max(ys)), (max(xs), min(ys)), (max(xs), max(ys))]

    worst, worst_name, beyond = 0.0, "", 0
    for name, cell, x, y in components:
        if NAME.match(name) or not cell.startswith(("SDF", "DFF")):
            continue
        width, height = sizes[cell]
        px, py = x + width / 2, y + height / 2
        reach = min((max(abs(px - cx) + abs(py - cy) for cx, cy in corners) for corners in full.values()),
                    default=float("inf"))
        if reach > REACH_UM:
            beyond += 1
        if reach > worst:
            worst, worst_name = reach, name

    cell_area = sum(sizes[cell][0] * sizes[cell][1] for _, cell, _, _ in components
                    if "_ASAP7_75t_" in cell and not cell.startswith(physical))
    spare_area = sum(c[4] for cells in islands.values() for c in cells)
    share = 100.0 * spare_area / cell_area if cell_area else float("inf")
    partial = sorted(set(islands) - set(full))
    return {"islands": len(islands), "full": len(full), "partial": partial, "worst": worst,
            "worst_name": worst_name, "beyond": beyond, "spare_area": spare_area,
            "cell_area": cell_area, "share": share}


def read_components(def_file):
    text = Path(def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            components.append((match.group(1).replace("\\", ""), match.group(2),
                               int(place.group(1)) / dbu, int(place.group(2)) / dbu))
    return components


# ------------------------------------------------------------------------------
# Committed table
# ------------------------------------------------------------------------------

def table(def_file, lef_files, plan_file, out_file, state_file=None, target="spare-table"):
    sizes = cell_sizes(lef_files)
    components = read_components(def_file)
    islands = islands_of(components, sizes)
    planned = {}
    if plan_file:
        for line in Path(plan_file).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                index, group, x, y, radius, clock, count = line.split()
                planned[int(index)] = (group, clock)
    result = reach_and_share(components, sizes, ("TAPCELL", "FILLER", "DECAP"))

    decap = [sizes[cell][0] * sizes[cell][1] for _, cell, _, _ in components if cell.startswith("DECAP")]
    fill = sum(sizes[cell][0] * sizes[cell][1] for _, cell, _, _ in components if cell.startswith("FILLER"))
    free = sum(decap) + fill

    centres = {index: ((min(c[2] for c in cells) + max(c[2] for c in cells)) / 2,
                       (min(c[3] for c in cells) + max(c[3] for c in cells)) / 2)
               for index, cells in islands.items()}
    nearest = [min(abs(x - ox) + abs(y - oy) for other, (ox, oy) in centres.items() if other != index)
               for index, (x, y) in centres.items()] if len(centres) > 1 else [0.0]

    # Spare cells that a change list has used, from the ECO stage's report
    used = set()
    if state_file:
        for line in Path(state_file).read_text().splitlines():
            words = line.split()
            if len(words) == 5 and words[4] in ("used", "free"):
                if words[4] == "used":
                    used.add(words[0])
            elif words[:1] != ["cell"]:
                sys.exit(f"spare_islands: cannot read '{line}' in {state_file}")

    used_in = {}
    placed = {name for name, _, _, _ in components}
    for name in used:
        match = NAME.match(name)
        if not match or name not in placed:
            sys.exit(f"spare_islands: used cell {name} is no spare cell of {def_file}")
        used_in[int(match.group(1))] = used_in.get(int(match.group(1)), 0) + 1

    rows = []
    for index in sorted(islands):
        cells = islands[index]
        xs = [c[2] for c in cells]
        ys = [c[3] for c in cells]
        group, clock = planned.get(index, ("", ""))
        rows.append((f"{index:02d}", group, f"{(min(xs) + max(xs)) / 2:.2f}", f"{(min(ys) + max(ys)) / 2:.2f}",
                     f"{max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f}", clock, str(len(cells)),
                     f"{sum(c[4] for c in cells):.3f}")
                    + ((str(used_in.get(index, 0)),) if state_file else ()))
    heads = ("Island", "Group", "x (um)", "y (um)", "Span (um)", "Flop clock", "Cells", "Area (um2)") \
        + (("Used",) if state_file else ())
    islands_used = len(used_in)
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(heads)]
    rule = "  ".join("=" * w for w in widths)
    lines = [
        ".. " + "=" * 75,
        f".. {Path(out_file).name}",
        ".. Spare islands of the final layout",
        ".. " + "=" * 75,
        "",
        f".. Generated by scripts/spare_islands.py (make {target}) from the final",
        ".. layout and the flow's island plan. Do not edit.",
        "",
        "=============",
        "Spare islands",
        "=============",
        "",
        f"The final layout holds {len(islands)} spare islands with {sum(len(c) for c in islands.values())} cells, and "
        f"{result['full']} of them hold the full mix of section 11.5 of the specification. The spare cells take "
        f"{result['spare_area']:.1f} um2, {result['share']:.2f}% of the {result['cell_area']:.0f} um2 of "
        f"standard cells without taps, decap and fill, and the farthest register lies "
        f"{result['worst']:.1f} um from the farthest cell of its nearest island "
        f"(``{result['worst_name']}``). Spans and centres are those of the cell centres.",
        "",
        f"The pitch, from each island to its nearest neighbour (Manhattan, between centres), is "
        f"{sum(nearest) / len(nearest):.1f} um on average, {min(nearest):.1f} um at least and "
        f"{max(nearest):.1f} um at most.",
        "",
        f"Decap fills {len(decap)} gaps with {sum(decap):.1f} um2, "
        f"{100.0 * sum(decap) / free if free else 0.0:.1f}% of the {free:.1f} um2 of free row area, "
        f"and plain fillers the remaining {fill:.1f} um2.",
        "",
    ]
    if state_file:
        lines += [
            f"The change list has used {len(used)} of the spare cells, in {islands_used} islands, "
            f"and the Used column counts them. The other cells of each island are free.",
            "",
        ]
    lines += [
        "The table gives each island.",
        "",
        rule,
        "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    Path(out_file).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spare island plan, mix and table")
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan", help="plan islands from the registers' places")
    plan_parser.add_argument("--registers", required=True, help="name, x, y and clock of each register")
    plan_parser.add_argument("--out", required=True)
    commands.add_parser("mix", help="print the mix: cell, class, count and tied inputs")
    table_parser = commands.add_parser("table", help="write the island table of a layout")
    table_parser.add_argument("--def", dest="layout", required=True)
    table_parser.add_argument("--lef", action="append", required=True)
    table_parser.add_argument("--plan")
    table_parser.add_argument("--out", required=True)
    table_parser.add_argument("--state", help="spare cells used and free, as the ECO stage reports them")
    table_parser.add_argument("--target", default="spare-table", help="make target named in the header")
    args = parser.parse_args()

    if args.command == "plan":
        plan(args.registers, args.out)
    elif args.command == "mix":
        for cell, kind, count in MIX:
            print(cell, kind, count)
        print(TIE_CELL, "tie", TIE_LOADS)
    else:
        table(args.layout, args.lef, args.plan, args.out, args.state, args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
