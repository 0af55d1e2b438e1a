#!/usr/bin/env python3
# ==============================================================================
# prove_survivors.py
# Equivalence of surviving mutants to the patched RTL
# ==============================================================================
"""Proves mutated copies of the patched RTL equal to the unmutated copy.

Each copy is the folder that mutate_changes.py left for its mutant. Both
designs are read whole with Yosys, flattened with the SRAM macros and the
clock gate cell as black boxes, and matched by register and wire names.
Each matched signal is proved equal from equal matched registers one or two
cycles back. A mutant given with --equal passes only when every matched
signal is proved, and one given with --differ only when some are left
unproven. A time-out or any other end fails.

A mutant that widens a register leaves its extra bits unmatched, so it
cannot pass here even when those bits stay at zero.
"""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

CELLS = """(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def read_design(name, rtl_list, models):
    files = " ".join(row.strip() for row in rtl_list.read_text().splitlines() if row.strip())
    return [
        "read_verilog -lib " + " ".join(models),
        f"read_slang -j 1 {files} --top winch_csa",
        "prep -flatten -top winch_csa",
        "async2sync",
        f"rename winch_csa {name}",
        f"design -stash {name}",
    ]


def script(base, mutant, models):
    lines = read_design("gold", base, models) + read_design("gate", mutant, models)
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_status",
    ]
    return "\n".join(lines) + "\n"


def prove(args, number, expect, models):
    work = Path(args.work) / number
    work.mkdir(parents=True, exist_ok=True)
    base = Path(args.scratch) / "base" / "rtl" / "files.f"
    mutant = Path(args.scratch) / number / "rtl" / "files.f"
    for path in (base, mutant):
        if not path.is_file():
            return False, f"{path} is missing"
    (work / "proof.ys").write_text(script(base, mutant, models))
    started = time.monotonic()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / "proof.log"), str(work / "proof.ys")],
                                cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        return False, "yosys is not installed"
    except subprocess.TimeoutExpired:
        return False, f"no end within {args.timeout} s"
    seconds = time.monotonic() - started
    log = (work / "proof.log").read_text() if (work / "proof.log").is_file() else ""
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if result.returncode != 0 or not counts:
        return False, f"yosys ended with {result.returncode} and no verdict, see {work}/proof.log"
    proven, unproven = int(counts.group(1)), int(counts.group(2))
    verdict = "equal" if unproven == 0 else "differ"
    text = f"{proven} signals proved, {unproven} unproven, {seconds:.0f} s"
    return verdict == expect, text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--scratch", required=True, help="mutants folder of mutate_changes.py")
    parser.add_argument("--work", required=True, help="folder of the proofs")
    parser.add_argument("--model", action="append", default=[], help="SRAM model, read as a black box")
    parser.add_argument("--equal", nargs="*", default=[], help="mutant numbers to prove equal")
    parser.add_argument("--differ", nargs="*", default=[], help="mutant numbers the proof must not pass")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not args.equal:
        raise SystemExit("prove_survivors: no mutant to prove")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.v").write_text(CELLS)
    models = [str(Path(model).resolve()) for model in args.model] + [str((work / "cells.v").resolve())]

    tasks = [(number, "equal") for number in args.equal] + [(number, "differ") for number in args.differ]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda task: prove(args, task[0], task[1], models), tasks))

    failed = 0
    for (number, expect), (ok, text) in zip(tasks, results):
        print(f"{'ok' if ok else 'FAIL':5} mutant {number}: expected {expect}, {text}")
        failed += not ok
    print(f"proofs: {len(tasks) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
