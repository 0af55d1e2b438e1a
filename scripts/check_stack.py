#!/usr/bin/env python3
# ==============================================================================
# check_stack.py
# Layers of platform views or a GDS against M7
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path


def layer_rank(name):
    if name == "Pad":
        return 20
    match = re.fullmatch(r"([MV])(\d)", name)
    if not match:
        return None
    return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def stack_sorted(names):
    return sorted(names, key=lambda n: (layer_rank(n) is None, layer_rank(n) or 0, n))


TOKEN = re.compile(r"\b(M\d|V\d|Pad)\b")


# ------------------------------------------------------------------------------
# Layer readers per view
# ------------------------------------------------------------------------------

def lef_layers(text):
    names = set(re.findall(r"^\s*LAYER\s+(\S+)\s*(?:;|$)", text, flags=re.MULTILINE))
    return {n for n in names if not n.startswith("LEF58_")}


def rcx_layers(text, routing):
    count = re.search(r"^LayerCount\s+(\d+)", text, flags=re.MULTILINE)
    indices = {int(i) for i in re.findall(r"^Metal\s+(\d+)", text, flags=re.MULTILINE)}
    indices |= {int(i) for i in re.findall(r"^Metal\s+\d+\s+\D+\s(\d+)", text,
                                           flags=re.MULTILINE)}
    indices |= {int(i) for i in re.findall(r"UNDER\s+(\d+)\s*$", text, flags=re.MULTILINE)}
    if count:
        indices |= set(range(1, int(count.group(1)) + 1))
    names = set()
    for index in indices:
        if index == 0:
            continue
        if index <= len(routing):
            names.add(routing[index - 1])
        else:
            names.add(f"layer{index}")
    return names


def lyt_layers(text):
    names = set()
    for entry in re.findall(r"'([^':]+)\s*:\s*\d+/\d+'", text):
        names.add(entry.strip().split(".")[0])
    for connection in re.findall(r"<connection>([^<]*)</connection>", text):
        names |= {n.strip() for n in connection.split(",")}
    names |= set(re.findall(r"<symbols>\s*(\w+)\s*=", text))
    return names


def lyp_layers(text):
    return set(re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", text))


def lyp_numbers(text):
    numbers = {}
    for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", text):
        numbers.setdefault(int(number), name)
    return numbers


def script_layers(text):
    return set(TOKEN.findall(text))


# ------------------------------------------------------------------------------
# Platform views
# ------------------------------------------------------------------------------

# Kit decks and cell data are kept unchanged and are not stack views
NOT_VIEWS = ("lib/", "gds/", "drc/", "verilog/", "yoSys/", "ram/")


def check_platform(platform, top):
    tech = platform / "lef" / "asap7_tech_1x_201209.lef"
    if not tech.is_file():
        print(f"FAIL  no technology LEF in {platform}")
        return 1
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", tech.read_text(),
                         flags=re.MULTILINE)

    views = []
    for path in sorted(platform.rglob("*")):
        relative = path.relative_to(platform).as_posix()
        if path.is_dir() or relative.startswith(NOT_VIEWS):
            continue
        try:
            text = path.read_text()
        except UnicodeDecodeError:
            continue
        if relative.endswith(".lef"):
            names = lef_layers(text)
        elif relative.endswith(".rules"):
            names = rcx_layers(text, routing)
        elif relative.endswith(".lyt"):
            names = lyt_layers(text)
        elif relative.endswith(".lyp"):
            names = lyp_layers(text)
        else:
            names = script_layers(text)
        views.append((relative, names))

    required = ("lef/asap7_tech_1x_201209.lef", "rcx_patterns.rules", "setRC.tcl",
                "KLayout/asap7.lyt", "KLayout/asap7.lyp")
    seen = {relative for relative, _ in views}
    failures = [f"missing view {r}" for r in required if r not in seen]

    limit = layer_rank(top)
    for relative, names in views:
        if not names:
            continue
        above = [n for n in names
                 if (layer_rank(n) is not None and layer_rank(n) > limit)
                 or n.startswith("layer")]
        mark = "FAIL" if above else "ok  "
        print(f"{mark}  {relative}: {' '.join(stack_sorted(names))}")
        if above:
            failures.append(f"{relative}: {' '.join(stack_sorted(above))} above {top}")

    print(f"not checked (kit decks and cell data): {' '.join(NOT_VIEWS)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_stack: {'FAIL' if failures else 'PASS'}, {len(views)} views of {platform}")
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def check_gds(gds, lyp, top):
    try:
        import klayout.db as kdb
    except ImportError:
        print("FAIL  the klayout Python module is missing (run with $PYTHON_EXE)")
        return 1
    if not gds.is_file():
        print(f"FAIL  no layout {gds}")
        return 1

    names = lyp_numbers(lyp.read_text())
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  {gds} has {len(tops)} top cells")
        return 1
    top_cell = tops[0]

    limit = layer_rank(top)
    failures = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = top_cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes == 0:
            continue
        name = names.get(info.layer)
        rank = layer_rank(name) if name else None
        if name is None:
            verdict = "FAIL"
            failures.append(f"{info.layer}/{info.datatype}: unknown layer, {shapes} shapes")
        elif rank is not None and rank > limit:
            verdict = "FAIL"
            failures.append(f"{info.layer}/{info.datatype} ({name}): {shapes} shapes above {top}")
        else:
            verdict = "ok  "
        print(f"{verdict}  {info.layer:>3}/{info.datatype:<3} {name or '?':<10} {shapes} shapes")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_stack: {'FAIL' if failures else 'PASS'}, layout {gds.name}, "
          f"top cell {top_cell.name}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check a platform or layout against M7")
    parser.add_argument("--top", default="M7")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--platform", type=Path)
    mode.add_argument("--gds", type=Path)
    parser.add_argument("--lyp", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "KLayout" / "asap7.lyp",
                        help="layer names for the layout (the kit's, to name every layer)")
    args = parser.parse_args()

    if args.platform:
        sys.exit(check_platform(args.platform, args.top))
    sys.exit(check_gds(args.gds, args.lyp, args.top))


if __name__ == "__main__":
    main()
