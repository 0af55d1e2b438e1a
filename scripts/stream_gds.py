#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py
# GDS of a routed DEF with the cells' layouts
# ==============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb


def macro_names(lefs):
    names = set()
    for path in lefs:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), flags=re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lyt", required=True, type=Path, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", default=[], type=Path, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Layer names of the DEF to GDS numbers, from the platform's map
    tree = ElementTree.parse(arguments.lyt)
    layer_map = tree.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^']*)'", layer_map)
    if not entries:
        print(f"stream_gds: no layer map in {arguments.lyt}", file=sys.stderr)
        return 1

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    mapping = kdb.LayerMap()
    for index, entry in enumerate(entries):
        mapping.map(entry, index)
    config.layer_map = mapping
    config.create_other_layers = False
    config.lef_files = [str(path.resolve()) for path in arguments.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = False

    layout = kdb.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.top_cell()

    # Cells of the DEF whose layout comes from the GDS files. Their LEF
    # abstracts are dropped, while the via cells of the routing stay.
    macros = macro_names(arguments.lef)
    placeholders = {cell.name: cell.cell_index() for cell in layout.each_cell() if cell.name in macros}
    for cell in placeholders:
        layout.cell(placeholders[cell]).clear()

    loaded = set()
    for gds in arguments.cells:
        library = kdb.Layout()
        library.read(str(gds))
        for cell in library.each_cell():
            if cell.name in placeholders and cell.name not in loaded:
                target = layout.cell(placeholders[cell.name])
                target.copy_tree(cell)
                loaded.add(cell.name)

    allowed = re.compile(arguments.allow_empty)
    missing = sorted(name for name in placeholders if name not in loaded and not allowed.search(name))
    empty = sorted(name for name in placeholders if name not in loaded and allowed.search(name))
    if missing:
        print(f"stream_gds: {len(missing)} cells without a layout: {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    layout.cleanup()
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out))
    print(f"stream_gds: {arguments.out}, top {top.name}, {len(loaded)} cells from GDS, "
          f"{len(empty)} left empty ({' '.join(empty)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
