#!/usr/bin/env python3
# ==============================================================================
# mask_list.py
# GDS layers that differ between two releases
# ==============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

KIT_KLAYOUT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout"
METALS = {f"M{index}" for index in range(1, 8)}
VIAS = {f"V{index}" for index in range(0, 7)}
LABEL_PURPOSES = {"pin", "label"}
TEXT_LAYERS = {"TEXT"}
TILE_UM = 20.0


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

# The kit's .lyp names a layer "30   / 0     M3 drawing". Its .lyt layer map
# ("M1.LABEL : 19/2") names a few numbers the .lyp leaves out, such as 235/0.
def layer_names(lyp, lyt):
    names = {}
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    layer_map = ElementTree.parse(lyt).findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_class(name):
    words = name.replace(".", " ").split()
    base, purpose = words[0], words[-1].lower() if len(words) > 1 else ""
    if base in METALS:
        return base, "metal"
    if base in VIAS:
        return base, "via"
    if purpose in LABEL_PURPOSES or base in TEXT_LAYERS:
        return base, "pin/label"
    return base, "base"


# ------------------------------------------------------------------------------
# Layout reading and counting
# ------------------------------------------------------------------------------

def read_top(path, top):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} has no cell {top}")
    return layout, cell


# Flat shape and text counts from each cell's own shapes times its flat
# instance count, which is much faster than walking 16 million shapes.
def flat_counts(layout, top):
    copies = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in copies:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + copies[cell_index] * instance.size()

    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = texts = 0
        for cell_index, number in copies.items():
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            shapes += number * cell_shapes.size()
            texts += number * sum(1 for _ in cell_shapes.each(kdb.Shapes.STexts))
        counts[info.layer, info.datatype] = (shapes, texts)
    return counts


def flat_texts(layout, top, key):
    layer_index = layout.find_layer(*key)
    if layer_index is None:
        return []
    return sorted((text.string, str(text.trans)) for text in kdb.Texts(top.begin_shapes_rec(layer_index)).each())


# ------------------------------------------------------------------------------
# Layer XOR
# ------------------------------------------------------------------------------

# Every layer pair goes through one tiling pass so that each tile is loaded
# once for all layers. Shapes that cross a tile edge come in whole and the
# XOR is clipped to the tile, so the areas of the tiles add up exactly.
def layer_xor(before, after, keys, threads):
    processor = kdb.TilingProcessor()
    processor.dbu = before[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads

    results = {}
    script = []
    for number, key in enumerate(keys):
        info = kdb.LayerInfo(*key)
        processor.input(f"before{number}", before[1].begin_shapes_rec(before[0].layer(info)))
        processor.input(f"after{number}", after[1].begin_shapes_rec(after[0].layer(info)))
        results[key] = kdb.Region()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, before{number} ^ after{number})")
    processor.queue(";\n".join(script))
    processor.execute("Layer XOR")
    return results


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def write_table(out_file, rows, arguments, metal_masks, via_masks, base_layers):
    heads = ("Layer", "GDS", "Class", "Shapes before", "Shapes after", "XOR (um2)", "Changed")
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    verdict = (f"Base layers changed: {', '.join(base_layers)}." if base_layers
               else "No base layer changed.")
    lines = [
        ".. " + "=" * 75,
        f".. {out_file.name}",
        ".. GDS layers that differ between two releases",
        ".. " + "=" * 75,
        "",
        ".. Generated by scripts/mask_list.py from two GDS files. Do not edit.",
        f".. Before: {arguments.before}",
        f".. After:  {arguments.after}",
        "",
        "=========",
        "Mask list",
        "=========",
        "",
        f"The layers of {arguments.after} were compared with those of {arguments.before}, both flattened "
        f"from cell {arguments.top}. A layer is changed when the XOR of its merged shapes is not empty or "
        f"its texts differ. Changed masks: {len(metal_masks)} metal ({', '.join(metal_masks) or 'none'}) "
        f"and {len(via_masks)} via ({', '.join(via_masks) or 'none'}). {verdict}",
        "",
        "The table gives each layer present in either file.",
        "",
        rule,
        "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    out_file.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two releases")
    parser.add_argument("--before", required=True, type=Path, help="GDS of the release before the ECO")
    parser.add_argument("--after", required=True, type=Path, help="GDS of the release after the ECO")
    parser.add_argument("--top", default="winch_csa")
    parser.add_argument("--lyp", type=Path, default=KIT_KLAYOUT / "asap7.lyp")
    parser.add_argument("--lyt", type=Path, default=KIT_KLAYOUT / "asap7.lyt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText table")
    arguments = parser.parse_args()
    start = time.time()

    try:
        names = layer_names(arguments.lyp, arguments.lyt)
        before = read_top(arguments.before, arguments.top)
        after = read_top(arguments.after, arguments.top)
    except Exception as error:
        print(f"mask_list: FAIL, {error}", file=sys.stderr)
        return 1
    if before[0].dbu != after[0].dbu:
        print(f"mask_list: FAIL, database units differ ({before[0].dbu} and {after[0].dbu} um)", file=sys.stderr)
        return 1

    # Layer names first, to stop before the long pass
    counts_before = flat_counts(*before)
    counts_after = flat_counts(*after)
    keys = sorted(set(counts_before) | set(counts_after))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        print(f"mask_list: FAIL, layers not in {arguments.lyp} or {arguments.lyt}: {', '.join(unknown)}",
              file=sys.stderr)
        return 1

    xor = layer_xor(before, after, keys, arguments.threads)

    # Per-layer verdicts
    rows = []
    changed = {"metal": set(), "via": set(), "pin/label": [], "base": []}
    area_unit = before[0].dbu ** 2
    for key in keys:
        name = names[key]
        mask, kind = layer_class(name)
        shapes_before, texts_before = counts_before.get(key, (0, 0))
        shapes_after, texts_after = counts_after.get(key, (0, 0))
        texts_differ = bool(texts_before or texts_after) and (
            flat_texts(*before, key) != flat_texts(*after, key))
        area = xor[key].area() * area_unit
        is_changed = not xor[key].is_empty() or texts_differ
        gds = f"{key[0]}/{key[1]}"
        if is_changed:
            if kind in ("metal", "via"):
                changed[kind].add(mask)
            else:
                changed[kind].append(f"{name} ({gds})")
            where = xor[key].bbox().to_dtype(before[0].dbu) if not xor[key].is_empty() else "texts only"
            print(f"changed  {name:<16} {gds:<7} {kind:<9} {area:.4f} um2  {where}")
        rows.append((name, gds, kind, str(shapes_before), str(shapes_after), f"{area:.4f}",
                     "yes" if is_changed else "no"))

    metal_masks = sorted(changed["metal"], key=lambda mask: int(mask[1:]))
    via_masks = sorted(changed["via"], key=lambda mask: int(mask[1:]))
    write_table(arguments.out, rows, arguments, metal_masks, via_masks, changed["base"])

    print(f"metal masks changed: {len(metal_masks)} {' '.join(metal_masks)}".rstrip())
    print(f"via masks changed:   {len(via_masks)} {' '.join(via_masks)}".rstrip())
    if changed["pin/label"]:
        print(f"pin and label layers changed: {', '.join(changed['pin/label'])}")
    if changed["base"]:
        print(f"base layers changed: {', '.join(changed['base'])}")
    verdict = "FAIL" if changed["base"] else "PASS"
    print(f"mask_list: {verdict}, {len(metal_masks)} metal and {len(via_masks)} via masks changed, "
          f"{len(changed['base'])} base layers, {len(keys)} layers compared in {time.time() - start:.0f} s, "
          f"table {arguments.out}")
    return 1 if changed["base"] else 0


if __name__ == "__main__":
    sys.exit(main())
