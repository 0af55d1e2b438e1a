#!/usr/bin/env python3
# ============================================================================
# retire_probe.py
# Retire rate of one-bank workloads beyond the bench's windows
# ============================================================================
"""Runs the workload's third retire window with other commands.

Each probe copies tests/ and model/ into a scratch folder, writes the
third window's commands with the probe's extents, pages, status rate and
tag stride, runs the workload in the simulator with +trace_record (the
port trace of a changed case file is not compared) and prints the window's
line. The probes are outside the specification's windows and are not part
of the bench.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WINDOW = re.compile(r"case\.commands\(long_commands\(rng, 1800, TagPicker\(rng, 16, range\(2, 256, 4\)\), "
                    r"1, 301, 501, 0\.25\)\)")

# name, extents, pages per extent (low, high), failing share, tag stride
PROBES = [
    ("one_bank_64",      1, 64, 64, 0.25, 4),
    ("one_bank_128",     1, 128, 128, 0.25, 4),
    ("one_bank_200_300", 1, 200, 300, 0.25, 4),
    ("one_bank_4x64",    4, 64, 64, 0.25, 4),
    ("one_bank_4x64_all", 4, 64, 64, 1.0, 4),
    ("one_bank_all",     1, 301, 501, 1.0, 4),
    ("one_bank_none",    1, 301, 501, 0.0, 4),
    ("two_banks_all",    1, 301, 501, 1.0, 2),
    ("four_banks_all",   1, 301, 501, 1.0, 1),
]


def run_probe(scratch, rtl_list, probe):
    name, extents, low, high, share, stride = probe
    folder = scratch / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for part in ("tests", "model"):
        shutil.copytree(ROOT / part, folder / part, ignore=shutil.ignore_patterns("__pycache__"))
    generator = folder / "tests" / "gen_cases.py"
    text = generator.read_text()
    call = ("case.commands(long_commands(rng, 1800, TagPicker(rng, 16, range(2, 256, %d)), %d, %d, %d, %s))"
            % (stride, extents, low, high, share))
    text, count = WINDOW.subn(call, text)
    if count != 1:
        sys.exit("retire_probe.py: the third window's commands were not found in tests/gen_cases.py")
    generator.write_text(text)
    subprocess.run([sys.executable, str(generator)], cwd=folder, check=True, stdout=subprocess.DEVNULL)
    command = ["make", "--no-print-directory", "sim", "RTL_LIST=%s" % rtl_list,
               "TEST=workload +data_dir=%s +trace_record" % (folder / "tests")]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "sim.log").write_text(result.stdout)
    line = next((line for line in result.stdout.splitlines() if line.startswith("phase 5:")), None)
    if line is None:
        sys.exit("retire_probe.py: %s printed no line for the window (%s)" % (name, folder / "sim.log"))
    errors = [line for line in result.stdout.splitlines()
              if line.startswith("ERROR") and "recorded with +trace_record" not in line]
    return line, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", required=True, help="folder for the copies and logs")
    parser.add_argument("--rtl-list", default="rtl/files.f", help="file list of the RTL to run")
    args = parser.parse_args()

    scratch = Path(args.scratch).resolve()
    failed = False
    for probe in PROBES:
        line, errors = run_probe(scratch, args.rtl_list, probe)
        rate = re.search(r"([0-9.]+) per cycle", line).group(1)
        print("%-18s %s returns a cycle  (%s)" % (probe[0], rate, line.split(":", 1)[1].split(",")[0].strip()))
        for error in errors[:3]:
            print("  " + error)
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
