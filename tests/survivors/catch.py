#!/usr/bin/env python3
# ============================================================================
# catch.py
# Runs the project's benches on a mutated netlist with one mutant switched on
# ============================================================================
"""Runs the bench on sign-off's mutated netlist of one draw.

Every run must pass with no mutant switched on, and one run must fail with
each named mutant. Registers and memories start unknown in the project's
simulator, while sign-off's own mutant runs start them at all ones.
"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def netlist_list(mutants_dir):
    """File list: the RTL below the top, then the mutated top and its nets."""
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        rtl = [line.strip() for line in handle if line.strip() and not line.strip().endswith("winch_csa.sv")]
    files = [os.path.join(ROOT, f) for f in rtl]
    files += [os.path.join(mutants_dir, "nets.v"), os.path.join(mutants_dir, "mutated.v")]
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"catch: missing {path}")
    handle, path = tempfile.mkstemp(prefix="mutated_", suffix=".f")
    with os.fdopen(handle, "w") as out:
        out.write("\n".join(files) + "\n")
    return path


def no_mutant(mutants_dir):
    """The select value that switches no mutant on (the netlist's default)."""
    with open(os.path.join(mutants_dir, "mutated.v")) as handle:
        for line in handle:
            found = re.search(r'signoff_mutant=%d", chosen\)\) chosen = (\d+);', line)
            if found:
                return int(found.group(1))
    raise SystemExit("catch: no default mutant select in mutated.v")


def describe(mutants_dir, number):
    with open(os.path.join(mutants_dir, "mutants.csv")) as handle:
        for row in csv.DictReader(handle):
            if int(row["number"]) == number:
                return row["verdict"], row["change"]
    raise SystemExit(f"catch: mutant {number} is not in mutants.csv")


def run(sim, file_list, plusargs, mutant, timeout):
    """One run; returns 'pass', 'fail' or 'none' (no verdict) and the first error."""
    command = shlex.split(sim.replace("@RTL_LIST@", file_list)) + shlex.split(plusargs) \
        + [f"+signoff_mutant={mutant}"]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "fail", f"no end within {timeout} s (a hang counts as caught)"
    lines = result.stdout.splitlines()
    first = next((l for l in lines if l.startswith("ERROR")), "")
    passed = any(l.startswith(("BENCH PASS", "LONG PASS")) for l in lines)
    failed = any(l.startswith(("BENCH FAIL", "LONG FAIL")) for l in lines) or result.returncode != 0
    if passed and not failed:
        return "pass", ""
    if failed:
        return "fail", first or (lines[-1] if lines else "")
    return "none", (lines[-1] if lines else "no output")


def main():
    parser = argparse.ArgumentParser(description="Run the bench on sign-off's mutated netlist.")
    parser.add_argument("--sim", required=True,
                        help="the simulator's command, with @RTL_LIST@ for the file list")
    parser.add_argument("--mutants", required=True, help="sign-off's mutants folder of one draw")
    parser.add_argument("--mutant", type=int, nargs="+", required=True, help="mutants to switch on")
    parser.add_argument("--bench", choices=["main", "long"], default="main")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--all-runs", action="store_true",
                        help="run every run for each mutant, not only up to the first that fails")
    args = parser.parse_args()

    if args.bench == "main":
        with open(os.path.join(ROOT, "design.json")) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
    else:
        runs = [""]
    file_list = netlist_list(args.mutants)
    none = no_mutant(args.mutants)
    problems = 0

    print(f"mutants folder {args.mutants}, bench {args.bench}")
    for plusargs in runs:
        verdict, text = run(args.sim, file_list, plusargs, none, args.timeout)
        print(f"no mutant ({none}) {plusargs or 'long'}: {verdict} {text}")
        if verdict != "pass":
            problems += 1
    for number in args.mutant:
        sign_off, change = describe(args.mutants, number)
        print(f"mutant {number} (sign-off: {sign_off}): {change}")
        caught = []
        for plusargs in runs:
            verdict, text = run(args.sim, file_list, plusargs, number, args.timeout)
            print(f"  {plusargs or 'long'}: {verdict} {text}")
            if verdict == "none":
                problems += 1
            if verdict == "fail":
                caught.append(plusargs or "long")
                if not args.all_runs:
                    break
        if caught:
            print(f"CAUGHT mutant {number} by {', '.join(caught)}")
        else:
            print(f"NOT CAUGHT mutant {number}")
            problems += 1
    os.remove(file_list)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
