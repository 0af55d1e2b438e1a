#!/usr/bin/env python3
# ==============================================================================
# gen_sdc.py
# Functional and shift SDC of each speed grade, from one template a mode
# ==============================================================================

"""Writes constraints/PREFIX_MODE.sdc for each grade of constraints/grades.toml
from constraints/winch_csa_MODE.sdc.in. With --check, compares instead and
fails on any difference, a missing file or a placeholder left unfilled."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
KEYS = ("core_period", "axil_period", "lookup_ps", "completion_ps", "channel_ps", "axil_ps", "other_ps")


def render(template, grade_name, grade, mode):
    for key in KEYS:
        if not isinstance(grade.get(key), int):
            raise ValueError("grade %s: %s missing or not an integer" % (grade_name, key))
    if grade["axil_period"] != 2 * grade["core_period"]:
        raise ValueError("grade %s: the AXI4-Lite clock is the core clock divided by two" % grade_name)
    values = {
        "FILE": "%s_%s.sdc" % (grade["prefix"], mode),
        "GRADE": grade_name,
        "CORE_MHZ": "%.0f" % (1e6 / grade["core_period"]),
        "CORE_PERIOD": grade["core_period"],
        "AXIL_PERIOD": grade["axil_period"],
        "LOOKUP_PS": grade["lookup_ps"],
        "COMPLETION_PS": grade["completion_ps"],
        "CHANNEL_PS": grade["channel_ps"],
        "AXIL_PS": grade["axil_ps"],
        "OTHER_PS": grade["other_ps"],
    }
    text = re.sub(r"@([A-Z_]+)@", lambda match: str(values[match.group(1)]), template)
    if "@" in text.replace("@signoff", ""):
        left = re.findall(r"@\w+@", text)
        if left:
            raise ValueError("placeholders left: %s" % " ".join(left))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="constraints")
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    args = parser.parse_args()
    folder = Path(args.dir)
    grades = tomllib.loads((folder / "grades.toml").read_text())["grade"]
    failures = 0
    written = 0
    for mode in MODES:
        template = (folder / ("winch_csa_%s.sdc.in" % mode)).read_text()
        for name, grade in grades.items():
            try:
                text = render(template, name, grade, mode)
            except (KeyError, ValueError) as error:
                print("gen_sdc: FAIL %s %s: %s" % (name, mode, error))
                failures += 1
                continue
            target = folder / ("%s_%s.sdc" % (grade["prefix"], mode))
            if args.check:
                if not target.exists():
                    print("gen_sdc: FAIL %s missing" % target)
                    failures += 1
                elif target.read_text() != text:
                    print("gen_sdc: FAIL %s differs from its template and grade (make sdc)" % target)
                    failures += 1
                else:
                    written += 1
            else:
                target.write_text(text)
                written += 1
    verb = "match" if args.check else "written"
    print("gen_sdc: %d files %s, %d failed" % (written, verb, failures))
    return 1 if failures or written == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
