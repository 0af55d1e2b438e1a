#!/usr/bin/env python3
# ==============================================================================
# eco_source.py
# Patched copy of the sources for an ECO release
# ==============================================================================

"""Copies the sources, applies the ECO's patch and points the copy's
design file and file list at the copy, so that the sign-off command and the
flow read the patched sources from the project's root."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch for patch -p1")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        sys.exit("eco_source.py: --out must be relative to the project's root")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(name, out / name)

    patch = Path(args.patch).resolve()
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-i", str(patch)],
                            cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"eco_source.py: {args.patch} does not apply")
    rejects = sorted(out.rglob("*.rej")) + sorted(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_source.py: patch left {rejects[0]}")

    # Design file and file list name the copy
    prefix = out.as_posix() + "/"
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +data_dir={prefix}tests" for plusargs in bench["plusargs"]]
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    for files in (out / "rtl" / "files.f", out / "tb" / "files.f", out / "tests" / "xprop" / "files.f"):
        lines = [line.strip() for line in files.read_text().splitlines() if line.strip()]
        files.write_text("".join(prefix + line + "\n" for line in lines))
    print(f"eco_source.py: {args.patch} applied to a copy in {out}")


if __name__ == "__main__":
    main()
