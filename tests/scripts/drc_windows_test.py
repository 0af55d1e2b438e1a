#!/usr/bin/env python3
# ==============================================================================
# drc_windows_test.py
# The ECO window count of scripts/drc_windows.py on a small made-up layout
# ==============================================================================
"""Runs scripts/drc_windows.py on two small DEF files written here and
holds its windows and net count to the ones worked out by hand:

- net a runs on M2 from (1, 1) um to (30, 1) um, its end written as
  ( 30000 * ), so it crosses windows 0,0 to 3,0 (9.72 by 9.12 um each);
- net b goes up M3 from (12, 2) um to (12, 20) um and has a via on the
  way, so it crosses windows 1,0 to 1,2, and a RECT patch at (50, 50) um
  adds window 5,5;
- net c is in the list but has no wire, which the script names;
- the net list has a comment line, whose words are not nets.

The script must list 7 windows and 3 nets.
"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(os.environ.get("DRC_WINDOWS_SCRIPT", ROOT / "scripts" / "drc_windows.py"))

HEAD = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291600 72900 ) ;
COMPONENTS 1 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
"""

START = HEAD + """NETS 3 ;
    - a ( u1 Y ) + USE SIGNAL ;
    - b ( u1 A ) + USE SIGNAL ;
    - c + USE SIGNAL ;
END NETS
END DESIGN
"""

FINAL = HEAD + """NETS 3 ;
    - a ( u1 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 30000 * ) ;
    - b ( u1 A ) + USE SIGNAL
      + ROUTED M3 ( 12000 2000 ) ( * 10000 ) VIA34_1_2_58_52
      NEW M3 ( 12000 10000 ) ( * 20000 )
      NEW M2 ( 50000 50000 ) RECT ( -10 -9 10 9 ) ;
    - c + USE SIGNAL ;
END NETS
END DESIGN
"""

NETS = """# Generated for the test, with words that are no nets
a changed
b changed
c changed
"""


def main():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "start.def").write_text(START)
        (folder / "final.def").write_text(FINAL)
        (folder / "nets.txt").write_text(NETS)
        result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(folder / "start.def"),
                                 "--final", str(folder / "final.def"), "--nets", str(folder / "nets.txt"),
                                 "--metal-only"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    failures = []
    if result.returncode != 0:
        failures.append(f"the script ended with {result.returncode}")
    counts = re.search(r"(\d+) routed nets in (\d+) windows", result.stdout)
    if not counts:
        failures.append("no count of nets and windows in the output")
    elif (int(counts.group(1)), int(counts.group(2))) != (3, 7):
        failures.append(f"{counts.group(1)} nets in {counts.group(2)} windows, 3 nets in 7 expected")
    left = re.search(r"touched and not checked: (.*)", result.stdout)
    if not left:
        failures.append("no list of windows in the output")
    if left and set(left.group(1).split()) != {"0,0", "1,0", "2,0", "3,0", "1,1", "1,2", "5,5"}:
        failures.append(f"windows {left.group(1)}")
    if "have no wire" not in result.stdout or not re.search(r"no wire in \S+: c$", result.stdout, re.M):
        failures.append("net c, which has no wire, is not named")
    for failure in failures:
        print(f"drc_windows_test: FAIL: {failure}")
    print(f"drc_windows_test: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
