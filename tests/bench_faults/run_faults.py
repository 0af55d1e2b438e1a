#!/usr/bin/env python3
# ============================================================================
# run_faults.py
# Checks of the testbench seen failing on planted faults
# ============================================================================
"""Runs testbench runs on copies of the design with a planted fault each.

Each fault is a patch against the RTL, a case file or a port trace, and
the named run must fail and print the line of the check that the fault is
aimed at. The faults cover the channel pause checks of release 1.2 and the
port trace and held-output checks of release 2.1.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

# patch: in patches/; run: the bench's plusargs; says: a line the check prints
FAULTS = {
    "hold_never": {
        "patch": "hold_never.patch",
        "run":   "+test=full",
        "says":  r"channel \d presented operation \w+ after a transfer at cycle \d+, under the pause",
    },
    "pause_ignored": {
        "patch": "pause_ignored.patch",
        "run":   "+test=full",
        "says":  r"chan_valid\[\d\] rose at cycle \d+ under the pause",
    },
    "pause_ignored_beat": {
        "patch": "pause_ignored.patch",
        "run":   "+test=full +max_errors=100000",
        "says":  r"chan_valid\[\d\] high 30 cycles into its pause with chan_ready high",
    },
    "read_not_gated": {
        "patch": "read_not_gated.patch",
        "run":   "+test=full",
        "says":  r"channel \d took \d+ page operations before issue stalled on paused channel 3, \d+ expected",
    },
    "issued_stops_under_pause": {
        "patch": "issued_stops_under_pause.patch",
        "run":   "+test=full",
        "says":  r"read 020: data \w+ response 00, expected \w+",
    },
    "paused_returns_blocked": {
        "patch": "paused_returns_blocked.patch",
        "run":   "+test=full",
        "says":  r"sequencer 3 still holds \d+ page operations",
    },
    "pause_write_slverr_returns": {
        "patch": "pause_write_slverr.patch",
        "run":   "+test=full +max_errors=100000",
        "says":  r"0 returns taken on paused channel 3, 2 expected",
    },
    "paused_returns_dropped": {
        "patch": "paused_returns_dropped.patch",
        "run":   "+test=full",
        "says":  r"read 024: data \w+ response 00, expected \w+",
    },
    "paused_returns_dropped_completion": {
        "patch": "paused_returns_dropped.patch",
        "run":   "+test=full",
        "says":  r"\d+ of \d+ commands completed with channel 3 paused, all but one expected",
    },
    "pause_holds_resumed_channel": {
        "patch": "pause_holds_resumed_channel.patch",
        "run":   "+test=full",
        "says":  r"\d+ page operations taken after channel 3 resumed under PAUSE, 32 expected",
    },
    "pause_late_after_resume": {
        "patch": "pause_late_after_resume.patch",
        "run":   "+test=full",
        "says":  r"read 020: data \w+ response 00, expected \w+",
    },
    "even_returns_blocked": {
        "patch": "even_returns_blocked.patch",
        "run":   "+test=full",
        "says":  r"no return taken on channel \d in 200 cycles of its pause",
    },
    "pause_write_slverr_beat": {
        "patch": "pause_write_slverr.patch",
        "run":   "+test=full +max_errors=100000",
        "says":  r"pause write to CONTROL answered 10",
    },
    "hold_at_register_edge": {
        "patch": "hold_at_register_edge.patch",
        "run":   "+test=full +max_errors=100000",
        "says":  r"the pause did not meet a transfer at its edge",
    },
    "beat_dropped": {
        "patch": "beat_dropped.patch",
        "run":   "+test=reset_core",
        "says":  r"channel 6 holds no waiting beat under its pause",
    },
    "control_read_hangs_after_core_reset": {
        "patch": "control_read_hangs_after_core_reset.patch",
        "run":   "+test=reset_core",
        "says":  r"CONTROL read offered after the core reset not answered",
    },
    "kept_at_core_reset": {
        "patch": "kept_at_core_reset.patch",
        "run":   "+test=reset_core",
        "says":  r"CONTROL read after the core reset: data \w+ response 00, expected 00000000",
    },
    "control_read_late_in_sweep": {
        "patch": "control_read_late_in_sweep.patch",
        "run":   "+test=reset_core",
        "says":  r"channel 4 took \d+ page operations while paused from the sweep",
    },
    "axi_reset_stops_channels": {
        "patch": "axi_reset_stops_channels.patch",
        "run":   "+test=reset_axi +max_errors=100000",
        "says":  r"no page operation taken on the other channels during the AXI reset",
    },
    "control_read_hangs_after_axi_reset": {
        "patch": "control_read_hangs_after_axi_reset.patch",
        "run":   "+test=reset_axi",
        "says":  r"CONTROL read after the AXI reset not answered",
    },
    "cleared_by_axi_reset": {
        "patch": "cleared_by_axi_reset.patch",
        "run":   "+test=reset_axi +max_errors=100000",
        "says":  r"CONTROL read after the AXI reset: data 00000000 response 00, expected 00008100",
    },
    "pause_write_slverr": {
        "patch": "pause_write_slverr.patch",
        "run":   "+test=reset_axi",
        "says":  r"channels 00000000 paused after the AXI reset, 10000001 expected",
    },
    "pause_write_slverr_strobe": {
        "patch": "pause_write_slverr.patch",
        "run":   "+test=axi_regs +max_errors=100000",
        "says":  r"channels \d+ paused after the writes with strobe 1 low, 00100100 expected",
    },
    "read_back_low_byte": {
        "patch": "read_back_low_byte.patch",
        "run":   "+test=axi_regs",
        "says":  r"read 004: data 0000000\w response 00, expected 0000\w\w0\w",
    },
    "misroute_tag12_page15": {
        "patch": "misroute_tag12_page15.patch",
        "run":   "+test=full +max_errors=100000",
        "says":  r"phase 6: first command not taken and returned",
    },
    "waiting_beat_blinks": {
        "patch": "waiting_beat_blinks.patch",
        "run":   "+test=full +max_errors=100000",
        "says":  r"channel \d presents no operation with chan_ready low",
    },
    "case_too_many_controls": {
        "patch": "case_too_many_controls.patch",
        "run":   "+test=full",
        "says":  r"case file: too many CONTROL records",
    },
    "case_write_read_swapped": {
        "patch": "case_write_read_swapped.patch",
        "run":   "+test=full",
        "says":  r"case file: CONTROL record \d+ is not a write",
    },
    "case_no_stall_point": {
        "patch": "case_no_stall_point.patch",
        "run":   "+test=full",
        "says":  r"case file: phase 6 gives no stall point",
    },
    "case_control_unused": {
        "patch": "case_control_unused.patch",
        "run":   "+test=full",
        "says":  r"152 of 153 CONTROL records of the case file used",
    },
    "trace_window_changed": {
        "patch": "trace_window_changed.patch",
        "run":   "+test=axi_regs",
        "says":  r"port trace: outputs differ from the released RTL's in cycles 88 to 2135 \(window 0\)",
    },
    "trace_end_moved": {
        "patch": "trace_end_moved.patch",
        "run":   "+test=axi_regs",
        "says":  r"port trace: run ended at cycle 4987, the released RTL's at 4988",
    },
    "chan_data_without_fill": {
        "patch": "chan_data_without_fill.patch",
        "run":   "+test=workload",
        "says":  r"chan_data\[\d\] changed while chan_valid\[\d\] is low",
    },
    "cpl_data_loads_when_idle": {
        "patch": "cpl_data_loads_when_idle.patch",
        "run":   "+test=workload",
        "says":  r"cpl_data changed while cpl_valid is low",
    },
    "rdata_loads_when_idle": {
        "patch": "rdata_loads_when_idle.patch",
        "run":   "+test=axi_regs",
        "says":  r"s_axil_rdata changed while s_axil_rvalid is low",
    },
    "rresp_set_when_idle": {
        "patch": "rresp_set_when_idle.patch",
        "run":   "+test=axi_regs",
        "says":  r"s_axil_rresp changed while s_axil_rvalid is low",
    },
    "bresp_set_when_idle": {
        "patch": "bresp_set_when_idle.patch",
        "run":   "+test=axi_regs",
        "says":  r"s_axil_bresp changed while s_axil_bvalid is low",
    },
}


# The copy holds what the simulator's make target reads, so that a fault may
# also damage a case file or the bench.
COPIED = ["rtl", "tb", "models", "tools", "tests/cases", "tests/traces", "Makefile"]


def prepare(name, fault, build):
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    for item in COPIED:
        source = os.path.join(ROOT, item)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(work, item))
        else:
            os.makedirs(os.path.dirname(os.path.join(work, item)), exist_ok=True)
            shutil.copy(source, os.path.join(work, item))
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", work,
                             "-i", os.path.join(HERE, "patches", fault["patch"])],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch {fault['patch']} does not apply: {result.stdout}{result.stderr}")
    return work


def run(name, fault, build):
    work = prepare(name, fault, build)
    test, _, rest = fault["run"].partition(" ")
    result = subprocess.run(["make", "-s", "sim",
                             "TEST=" + test.split("=", 1)[1] + (" " + rest if rest else "")],
                            cwd=work, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(output)
    failed = "BENCH PASS" not in output
    said = re.search(fault["says"], output)
    ok = failed and said is not None
    detail = said.group(0) if said else "line not printed"
    print(f"{'ok' if ok else 'FAIL':5} {name}: {fault['run']}: "
          f"{'run failed' if failed else 'run passed'}, {detail}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bench_faults"))
    args = parser.parse_args()

    names = args.names or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit("run_faults.py: unknown faults: " + ", ".join(unknown))

    passed = 0
    failed = 0
    for name in names:
        try:
            ok = run(name, FAULTS[name], args.build)
        except RuntimeError as error:
            print(f"FAIL  {name}: {error}")
            ok = False
        passed += ok
        failed += not ok
    print(f"bench faults: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
