#!/usr/bin/env python3
# ==============================================================================
# derive_stack.py
# ASAP7 platform cut to the M7 metal stack
# ==============================================================================

import argparse
import os
import re
import shutil
import sys
from pathlib import Path


def layer_rank(name):
    """Stack position of an ASAP7 metal, via or pad layer, else None."""
    if name == "Pad":
        return 20
    match = re.fullmatch(r"([MV])(\d)", name)
    if not match:
        return None
    return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def is_removed(name, top):
    rank = layer_rank(name)
    return rank is not None and rank > layer_rank(top)


TOKEN = re.compile(r"\b(M\d|V\d|Pad)\b")


def removed_tokens(text, top):
    return sorted({t for t in TOKEN.findall(text) if is_removed(t, top)})


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)(?:\s|$)(?!.*;)")
BLOCK_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def cut_lef(text, top, log):
    lines = text.splitlines(keepends=True)
    out = []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue

        kind, name = match.groups()
        end = index + 1
        end_pattern = re.compile(r"^\s*END\s+" + re.escape(name) + r"\b")
        while end < len(lines) and not end_pattern.match(lines[end]):
            end += 1
        block = lines[index:end + 1]
        used = {m.group(1) for m in map(BLOCK_LAYER.match, block[1:]) if m}

        if kind == "LAYER" and is_removed(name, top):
            log.append(f"LEF  layer {name}")
        elif kind != "LAYER" and any(is_removed(u, top) for u in used):
            log.append(f"LEF  {kind.lower()} {name} ({' '.join(sorted(used))})")
        else:
            out.extend(block)
        index = end + 1
    return "".join(out)


# ------------------------------------------------------------------------------
# OpenRCX extraction rules
# ------------------------------------------------------------------------------

def cut_rcx(text, top, routing_layers, log):
    top_index = routing_layers.index(top) + 1
    lines = text.splitlines(keepends=True)

    # Split into header, chunks starting at a "Metal" line, and trailer
    header, chunks, trailer = [], [], []
    for line in lines:
        if line.startswith("Metal "):
            chunks.append([line])
        elif line.startswith("END DensityModel"):
            trailer.append(line)
        elif trailer:
            trailer.append(line)
        elif chunks:
            chunks[-1].append(line)
        else:
            header.append(line)

    out = []
    for line in header:
        match = re.match(r"^(LayerCount\s+)(\d+)", line)
        if match:
            log.append(f"RCX  LayerCount {match.group(2)} -> {top_index}")
            line = f"{match.group(1)}{top_index}\n"
        out.append(line)

    section = None
    dropped = {}
    for chunk in chunks:
        words = chunk[0].split()
        metal = int(words[1])
        numbers = [int(w) for w in words[2:] if w.isdigit()]
        if len(words) == 3:
            section = words[2]
        if metal > top_index:
            if len(words) == 3:
                log.append(f"RCX  {chunk[0].strip()}")
            continue
        if any(n > top_index for n in numbers):
            dropped[metal] = dropped.get(metal, 0) + 1
            continue

        # The top layer keeps the form of the kit's own top layer: no
        # coupling tables above it and no OVERUNDER section.
        if metal == top_index and len(words) == 3:
            if section == "OVERUNDER":
                log.append(f"RCX  {chunk[0].strip()}")
                continue
            if section in ("UNDER", "DIAGUNDER"):
                chunk = [chunk[0], "WIDTH Table 0 entries: \n", "\n"]
        elif metal == top_index and section == "OVERUNDER":
            continue
        out.extend(chunk)

    for metal, count in sorted(dropped.items()):
        log.append(f"RCX  Metal {metal}: {count} tables coupling above layer {top_index}")
    out.extend(trailer)
    return "".join(out)


# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------

def cut_lyt(text, top, log):
    def cut_map(match):
        entries = [e for e in match.group(1).split(";") if e]
        kept = []
        for entry in entries:
            name = entry.strip("'").split(":")[0].strip().split(".")[0]
            if is_removed(name, top):
                log.append(f"LYT  layer map {entry}")
            else:
                kept.append(entry)
        return "layer_map(" + ";".join(kept) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", cut_map, text)

    out = []
    for line in text.splitlines(keepends=True):
        connection = re.search(r"<connection>([^<]*)</connection>", line)
        symbol = re.search(r"<symbols>\s*(\w+)\s*=", line)
        names = []
        if connection:
            names = [n.strip() for n in connection.group(1).split(",")]
        elif symbol:
            names = [symbol.group(1)]
        if any(is_removed(n, top) for n in names):
            log.append(f"LYT  {line.strip()}")
            continue
        out.append(line)
    return "".join(out)


def cut_lyp(text, top, log):
    def cut_block(match):
        block = match.group(0)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
        if name and is_removed(name.group(1), top):
            source = re.search(r"<source>([^<]*)</source>", block)
            log.append(f"LYP  {name.group(1)} {source.group(1) if source else ''}")
            return ""
        return block

    return re.sub(r" <properties>\n.*?</properties>\n", cut_block, text,
                  flags=re.DOTALL)


# ------------------------------------------------------------------------------
# Flow scripts (Tcl and make)
# ------------------------------------------------------------------------------

def cut_lines(text, top, log, label):
    """Drop every line that names a removed layer.

    Where the dropped line closed a quoted list continued with backslashes,
    the closing quote moves to the last kept entry.
    """
    out = []
    for line in text.splitlines(keepends=True):
        if not removed_tokens(line, top):
            out.append(line)
            continue
        log.append(f"{label}  {line.strip()}")
        if line.rstrip().endswith('"') and out:
            previous = out[-1].rstrip("\n")
            if previous.endswith(",\\"):
                out[-1] = previous[:-2] + '"\n'
            elif previous.endswith("\\"):
                out[-1] = previous[:-1].rstrip() + '"\n'
    return "".join(out)


# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

def routing_order(tech_lef):
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", tech_lef,
                      flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Derive the M7 stack platform")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="M7")
    args = parser.parse_args()

    kit = args.kit.resolve()
    tech_name = "lef/asap7_tech_1x_201209.lef"
    if not (kit / tech_name).is_file():
        sys.exit(f"derive_stack: no technology LEF in {kit}")

    # Built beside the old platform and swapped in at the end, so that a
    # flow reading the old one sees at most a short gap.
    out = args.out.with_name(args.out.name + ".new")
    if out.exists():
        shutil.rmtree(out)

    routing = routing_order((kit / tech_name).read_text())
    if args.top not in routing:
        sys.exit(f"derive_stack: {args.top} is not a routing layer of {kit}")

    # Libraries, cell layouts and decks link to the kit unchanged
    kept_as_is = ("lib/", "gds/", "drc/", "verilog/", "yoSys/", "ram/")

    log = []
    derived = 0
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit).as_posix()
        target = out / relative
        if source.is_dir():
            target.mkdir(parents=True, exist_ok=True)
            continue
        target.parent.mkdir(parents=True, exist_ok=True)

        if relative.startswith(kept_as_is):
            os.symlink(source, target)
            continue
        try:
            text = source.read_text()
        except UnicodeDecodeError:
            os.symlink(source, target)
            continue

        if relative.endswith(".lef"):
            new = cut_lef(text, args.top, log)
        elif relative == "rcx_patterns.rules":
            new = cut_rcx(text, args.top, routing, log)
        elif relative.endswith(".lyt"):
            new = cut_lyt(text, args.top, log)
        elif relative.endswith(".lyp"):
            new = cut_lyp(text, args.top, log)
        elif removed_tokens(text, args.top):
            new = cut_lines(text, args.top, log, relative)
        else:
            new = text

        if new == text:
            os.symlink(source, target)
        else:
            target.write_text(new)
            derived += 1
            print(f"derived  {relative}")

    if args.out.exists():
        shutil.rmtree(args.out)
    out.rename(args.out)

    for entry in log:
        print(f"removed  {entry}")
    print(f"derive_stack: {derived} files derived, {len(log)} items removed, "
          f"top layer {args.top}, platform in {args.out}")


if __name__ == "__main__":
    main()
