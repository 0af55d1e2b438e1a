#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py
# PNG of the floorplan with cells, macros and pins
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Macro labels of the specification, from the flat instance names
MACRO_LABELS = [
    (r"u_channel_queues\.g_macro\[(\d+)\]\.u_queue_ram\.u_macro$", "QM"),
    (r"g_subop_bank\[(\d+)\]\.u_subop_bank\.u_table\.u_macro$", "SB"),
    (r"g_counter_bank\[(\d+)\]\.u_counter_bank\.u_counter\.u_macro$", "CB"),
]

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SPARE = re.compile(r"^spare_i(\d+)_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|VIA_)")

# Drawing order from the bottom up, with fill colours
STYLES = [
    ("DIE", 0xf4f5f7),
    ("CHANNELS", 0xf5dfb3),
    ("CELLS", 0xaab0bb),
    ("REGISTERS", 0x3f5f8a),
    ("SPARES", 0xc2188b),
    ("MACROS", 0x1f3550),
    ("MACRO_PINS", 0xf08c1e),
    ("PINS", 0xd62828),
    ("ADDED", 0x2ca02c),
    ("LABELS", 0x1a1a1a),
    ("MACRO_TEXT", 0xffffff),
]


def arguments():
    parser = argparse.ArgumentParser(description="PNG of the floorplan of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--added-since", help="DEF of an earlier layout: cells new since then are marked")
    return parser.parse_args()


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader looks for relative LEF paths next to the DEF
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_pins = True
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.instance_property_name = "name"
    config.pin_property_name = "pin"
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def macro_sizes(lef_files):
    """Width and height (um) of every LEF macro."""
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def text(layout, string, height, anchor, vertical=False, left=False):
    """Polygons of a text of the given cap height (um), centred on anchor (um)
    or starting at it."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / 0.7)
    box = region.bbox()
    start = box.left if left else box.center().x
    region.transform(db.Trans(-start, -box.center().y))
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    region.transform(db.Trans(int(round(anchor[0] / layout.dbu)), int(round(anchor[1] / layout.dbu))))
    return region


def channel_of(pin):
    """Channel of a chan_ or rtn_ port, from its name and bit."""
    match = re.match(r"^(chan|rtn)_(\w+)\[(\d+)\]$", pin)
    if not match:
        return None
    kind, field, bit = match.group(1), match.group(2), int(match.group(3))
    width = (64 if kind == "chan" else 32) if field == "data" else 1
    return bit // width


def main():
    options = arguments()
    layout = read_layout(options.def_file, options.lef)
    sizes = macro_sizes(options.lef)
    top = layout.top_cell()
    dbu = layout.dbu
    layers = {name: layout.layer(db.LayerInfo(name)) for name, colour in STYLES}

    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == "DIEAREA":
            die = top.dbbox_per_layer(index)
            top.shapes(layers["DIE"]).insert(top.shapes(index))
        elif info.name == "PLACEMENT_BLK":
            top.shapes(layers["CHANNELS"]).insert(top.shapes(index))
    if die is None or die.empty():
        sys.exit("floorplan_picture: no die area in the DEF")

    earlier = None
    if options.added_since:
        earlier = set()
        with open(options.added_since) as handle:
            for line in handle:
                match = re.match(r"^\s+- (\S+) ", line)
                if match:
                    earlier.add(match.group(1).replace("\\", ""))

    # Cells and macros as their LEF outlines, registers apart, and cells
    # added since the earlier layout as marks 2 um wide
    added = 0
    mark = int(round(1.0 / dbu))
    macros = []
    islands = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"floorplan_picture: no LEF size for {master}")
        width, height = sizes[master]
        box = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))).transformed(instance.trans)
        spare = SPARE.match((instance.property("name") or "").replace("\\", ""))
        if spare:
            island = islands.setdefault(spare.group(1), db.Box())
            islands[spare.group(1)] = island + box
        if master.startswith("fake"):
            name = (instance.property("name") or "").replace("\\", "")
            macros.append((name, box, instance.trans.is_mirror()))
        elif SEQUENTIAL.match(master):
            top.shapes(layers["REGISTERS"]).insert(box)
        else:
            top.shapes(layers["CELLS"]).insert(box)
        if earlier is not None and not master.startswith("fake"):
            name = (instance.property("name") or "").replace("\\", "")
            if name not in earlier:
                centre = box.center()
                top.shapes(layers["ADDED"]).insert(
                    db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
                added += 1
    top.clear_insts()

    # Spare islands as boxes 1 um wider than their cells
    margin = int(round(1.0 / dbu))
    for box in islands.values():
        top.shapes(layers["SPARES"]).insert(box.enlarged(margin, margin))

    # Macros, their pin edges and labels
    if not macros:
        sys.exit("floorplan_picture: no macro found")
    edge = int(round(0.6 / dbu))
    for name, box, mirrored in macros:
        label = None
        for pattern, prefix in MACRO_LABELS:
            match = re.search(pattern, name)
            if match:
                label = prefix + match.group(1)
        if label is None:
            sys.exit(f"floorplan_picture: no label for macro {name}")
        top.shapes(layers["MACROS"]).insert(box)
        # Signal pins lie on the west edge at R0 and on the east edge at MY
        if mirrored:
            pin_edge = db.Box(box.right - edge, box.bottom, box.right, box.top)
        else:
            pin_edge = db.Box(box.left, box.bottom, box.left + edge, box.top)
        top.shapes(layers["MACRO_PINS"]).insert(pin_edge)
        centre = box.center()
        top.shapes(layers["MACRO_TEXT"]).insert(
            text(layout, label, 4.4, (centre.x * dbu, centre.y * dbu), vertical=True))

    # Signal pins as marks across the die edge
    edge_pins = defaultdict(list)
    along, across = int(round(0.3 / dbu)), int(round(2.0 / dbu))
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            pin = shape.property("pin") or ""
            if pin in ("", "VDD", "VSS"):
                continue
            centre = shape.bbox().center()
            x, y = centre.x * dbu, centre.y * dbu
            distances = {"north": abs(y - die.top), "south": abs(y - die.bottom),
                         "west": abs(x - die.left), "east": abs(x - die.right)}
            side = min(distances, key=distances.get)
            if side in ("north", "south"):
                mark = db.Box(centre.x - along, centre.y - across, centre.x + along, centre.y + across)
            else:
                mark = db.Box(centre.x - across, centre.y - along, centre.x + across, centre.y + along)
            top.shapes(layers["PINS"]).insert(mark)
            edge_pins[side].append((pin, x, y))
    if not edge_pins:
        sys.exit("floorplan_picture: no signal pin found")

    # Pin groups named outside the die
    size = 3.0
    labels = top.shapes(layers["LABELS"])
    channels = defaultdict(list)
    for pin, x, y in edge_pins["north"]:
        if channel_of(pin) is not None:
            channels[channel_of(pin)].append(x)
    for channel, xs in sorted(channels.items()):
        labels.insert(text(layout, f"channel {channel}", size, (sum(xs) / len(xs), die.top + 4.2)))
    groups = [
        ("west", ("cmd_",), "cmd_"),
        ("west", ("ext_",), "ext_"),
        ("west", ("cpl_",), "cpl_"),
        ("east", ("scan_",), "scan_"),
        ("south", ("s_axil_",), "s_axil_"),
        ("south", ("clk", "rst_n"), "clk rst_n"),
    ]
    for side, prefixes, words in groups:
        group = [(x, y) for pin, x, y in edge_pins[side] if pin.startswith(prefixes)]
        if not group:
            sys.exit(f"floorplan_picture: no {words} pin on the {side} edge")
        mean_x = sum(x for x, y in group) / len(group)
        mean_y = sum(y for x, y in group) / len(group)
        anchor = {"west": (die.left - 4.2, mean_y), "east": (die.right + 4.2, mean_y),
                  "south": (mean_x, die.bottom - 4.2)}[side]
        labels.insert(text(layout, words, size, anchor, vertical=side in ("west", "east")))

    # Legend and scale bar
    legend = [("REGISTERS", "registers"), ("CELLS", "other cells"), ("MACROS", "macros"),
              ("MACRO_PINS", "macro pin edge"), ("CHANNELS", "soft blockage"), ("PINS", "pins")]
    if islands:
        legend.insert(1, ("SPARES", f"{len(islands)} spare islands"))
    if earlier is not None:
        legend.append(("ADDED", f"{added} added"))
    row = die.bottom - 11.5
    x = die.left
    for name, words in legend:
        top.shapes(layers[name]).insert(db.DBox(x, row - 1.3, x + 2.6, row + 1.3).to_itype(dbu))
        words = text(layout, words, 2.6, (x + 4.0, row), left=True)
        labels.insert(words)
        x = words.bbox().right * dbu + 7.0
    bar_right = die.right - 16.0
    bar_row = row - 6.0 if x > bar_right - 56.0 else row
    labels.insert(db.DBox(bar_right - 50.0, bar_row - 0.4, bar_right, bar_row + 0.4).to_itype(dbu))
    labels.insert(text(layout, "50 um", 2.6, (bar_right + 3.0, bar_row), left=True))

    # View, with each layer drawn over the ones before it
    layout.update()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    # A grid pitch far beyond the die hides the grid, which the image would
    # otherwise show as dots
    view.set_config("grid-micron", "100000")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.select_cell(top.cell_index(), 0)
    view.clear_layers()
    for name, colour in STYLES:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layers[name]
        node.source_cellview = 0
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    frame = db.DBox(die.left - 9.0, min(die.bottom - 16.0, bar_row - 4.5), die.right + 9.0, die.top + 9.0)
    height = int(round(options.width * frame.height() / frame.width()))
    view.save_image_with_options(options.out, options.width, height, 0, 3, 0, frame, False)
    pin_count = sum(len(pins) for pins in edge_pins.values())
    print(f"floorplan_picture: {len(macros)} macros, {pin_count} signal pins, "
          f"{options.out} at {options.width} x {height}")


if __name__ == "__main__":
    main()
