#!/usr/bin/env python3
# ==============================================================================
# prepare_source.py
# Paths of the patched source copy
# ==============================================================================

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy, relative to the project root")
    args = parser.parse_args()
    prefix = args.source.rstrip("/") + "/"

    # Sign-off and the bench run from the project root, so every path of the
    # design file and the file list points into the copy.
    design_path = os.path.join(args.source, "design.json")
    design = json.load(open(design_path))
    design["files"] = [prefix + path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    design["model"] = prefix + design["model"]
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    list_path = os.path.join(args.source, "rtl", "files.f")
    lines = []
    for line in open(list_path):
        word = line.strip()
        lines.append(prefix + word if word and not word.startswith(("//", "#", "+")) else word)
    with open(list_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The bench opens its case files by a path from the project root
    changed = 0
    for name in bench["files"]:
        text = open(name).read()
        updated = re.sub(r'"tests/cases/', '"%stests/cases/' % prefix, text)
        if updated != text:
            changed += 1
            with open(name, "w") as handle:
                handle.write(updated)
    if changed == 0:
        print("prepare_source: no case file path found in the bench", file=sys.stderr)
        return 1
    print("prepare_source: %s ready, case paths set in %d bench files" % (args.source, changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
