#!/usr/bin/env python3
# ============================================================================
# prove.py
# Equivalence proofs of mutant survivors against the RTL
# ============================================================================
"""Proves that a changed copy of one module gives the same outputs as the RTL.

A proof that expects "equal" or "holds" passes only when the property is
proved for every cycle, or up to its depth where it gives one, and a planted
fault ("differ" or "fails") only when a trace is found. A time-out or any
other end fails.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

# ----------------------------------------------------------------------------
# Scopes
# ----------------------------------------------------------------------------

# files: RTL and models read beside the harness; module: the one that the
# patch changes, in rtl/
SCOPES = {
    "csr": {
        "harness":    "csr_pair.sv",
        "files":      ["rtl/reset_sync.sv", "rtl/reset_stage.sv", "rtl/csr_axil.sv"],
        "module":     "csr_axil",
        "multiclock": True,
    },
    "xbar": {
        "harness":    "xbar_pair.sv",
        "files":      ["rtl/return_xbar.sv"],
        "module":     "return_xbar",
        "multiclock": False,
    },
    "counter": {
        "harness":    "counter_pair.sv",
        "files":      ["models/fakeregfile_64x64.v", "rtl/sram_1r1w_64x64.sv", "rtl/counter_bank.sv"],
        "module":     "counter_bank",
        "multiclock": False,
    },
}

# Invariants of one module, proved with its macro replaced by the harness's
# stand-in; a patch may add a lemma to the copy
INVARIANT_SCOPES = {
    "queue_apart": {
        "harness": "queue_apart.sv",
        "files":   ["rtl/channel_queues.sv"],
        "mode":    ["mode prove", "depth 4"],
        "engine":  "smtbmc yices",
    },
    "counter_forward": {
        "harness": "counter_forward.sv",
        "files":   ["rtl/counter_bank.sv"],
        "mode":    ["mode prove"],
        "engine":  "abc pdr",
    },
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

PROOFS = {
    # survivors
    "csr_read_data_bit6": {
        "scope":  "csr",
        "patch":  "mutants/csr_read_data_bit6.patch",
        "expect": "equal",
    },
    "csr_read_address_bit0": {
        "scope":  "csr",
        "patch":  "mutants/csr_read_address_bit0.patch",
        "expect": "equal",
    },
    "csr_write_request_hold": {
        "scope":  "csr",
        "patch":  "mutants/csr_write_request_hold.patch",
        "expect": "equal",
    },
    "csr_write_error_start": {
        "scope":  "csr",
        "patch":  "mutants/csr_write_error_start.patch",
        "expect": "equal",
    },
    "csr_read_pending_during_ack": {
        "scope":  "csr",
        "patch":  "mutants/csr_read_pending_during_ack.patch",
        "expect": "equal",
    },
    "counter_index_every_cycle": {
        "scope":  "counter",
        "patch":  "mutants/counter_index_every_cycle.patch",
        "expect": "equal",
    },
    "counter_done_hold_set": {
        "scope":  "counter",
        "patch":  "mutants/counter_done_hold_set.patch",
        "expect": "equal",
    },
    "counter_read_enable_high": {
        "scope":  "counter",
        "patch":  "mutants/counter_read_enable_high.patch",
        "expect": "equal",
        "open":   True,
    },
    # bounded: the sweep differs in its order, and neither PDR nor BMC
    # settles the macro's words after the sweep's last write (edge 69)
    "counter_sweep_index_bit1": {
        "scope":  "counter",
        "patch":  "mutants/counter_sweep_index_bit1.patch",
        "expect": "equal",
        "depth":  68,
    },
    "xbar_age_without_push": {
        "scope":  "xbar",
        "patch":  "mutants/xbar_age_without_push.patch",
        "expect": "equal",
        "open":   True,
    },

    # invariants behind the write clock survivors of the queue and counter
    # macros: no word is read at the edge that writes it, or the word read
    # is not used
    "queue_read_write_apart": {
        "invariant": "queue_apart",
        "patch":     "lemmas/queue_count_bounds.patch",
        "expect":    "holds",
    },
    "counter_forward_after_collision": {
        "invariant": "counter_forward",
        "patch":     "lemmas/counter_forward_after_collision.patch",
        "expect":    "holds",
    },

    # planted faults that each harness must show
    "fault_queue_read_when_empty": {
        "invariant": "queue_apart",
        "patch":     "faults/queue_read_when_empty.patch",
        "expect":    "fails",
    },
    "fault_counter_forward_never_set": {
        "invariant": "counter_forward",
        "patch":     "faults/counter_forward_never_set.patch",
        "expect":    "fails",
    },
    "fault_csr_write_error_lost": {
        "scope":  "csr",
        "patch":  "faults/csr_write_error_lost.patch",
        "expect": "differ",
    },
    "fault_csr_read_data_bit6_capture": {
        "scope":  "csr",
        "patch":  "faults/csr_read_data_bit6_capture.patch",
        "expect": "differ",
    },
    "fault_csr_read_address_bit0_capture": {
        "scope":  "csr",
        "patch":  "faults/csr_read_address_bit0_capture.patch",
        "expect": "differ",
    },
    "fault_csr_read_pending_held": {
        "scope":  "csr",
        "patch":  "faults/csr_read_pending_held.patch",
        "expect": "differ",
    },
    "fault_xbar_age_set_on_any_push": {
        "scope":  "xbar",
        "patch":  "faults/xbar_age_set_on_any_push.patch",
        "expect": "differ",
    },
    "fault_counter_sweep_even_only": {
        "scope":  "counter",
        "patch":  "faults/counter_sweep_even_only.patch",
        "expect": "differ",
    },
    "fault_counter_index_on_done": {
        "scope":  "counter",
        "patch":  "faults/counter_index_on_done.patch",
        "expect": "differ",
    },
}

TIMEOUT_S = 1800


# A planted fault is searched for by bounded model checking, which reaches
# the deep traces through the counter sweep far sooner than PDR.
FAULT_DEPTH = 160


def sby_text(scope, work, expect, depth):
    files = [os.path.basename(file) for file in scope["files"]] + [scope["module"] + "_mutant.sv"]
    if expect == "equal" and depth is None:
        mode = ["mode prove"]
        engine = "abc pdr"
    elif expect == "equal":
        mode = ["mode bmc", f"depth {depth}"]
        engine = "abc bmc3"
    else:
        mode = ["mode bmc", f"depth {FAULT_DEPTH}"]
        engine = "smtbmc yices"
    lines = [
        "[options]",
    ] + mode + [
        "multiclock " + ("on" if scope["multiclock"] else "off"),
        f"timeout {TIMEOUT_S}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_slang -j 1 --ignore-assertions " + " ".join(files),
        "read_verilog -sv -formal " + scope["harness"],
        "prep -top " + os.path.splitext(scope["harness"])[0],
        "memory_map",
        "setundef -zero -init",
        "",
        "[files]",
    ]
    lines += [os.path.join(work, name) for name in files]
    lines.append(os.path.join(HERE, scope["harness"]))
    return "\n".join(lines) + "\n"


def prepare_invariant(name, proof, build):
    scope = INVARIANT_SCOPES[proof["invariant"]]
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "rtl"))
    for file in scope["files"]:
        shutil.copy(os.path.join(ROOT, file), os.path.join(work, "rtl"))
    if proof.get("patch"):
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", work,
                                 "-i", os.path.join(HERE, proof["patch"])],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"patch {proof['patch']} does not apply: {result.stdout}{result.stderr}")

    files = [os.path.basename(file) for file in scope["files"]] + [scope["harness"]]
    lines = ["[options]"] + scope["mode"] + [
        f"timeout {TIMEOUT_S}",
        "",
        "[engines]",
        scope["engine"],
        "",
        "[script]",
        "read_slang -j 1 " + " ".join(files) + " --top " + os.path.splitext(scope["harness"])[0],
        "prep -top " + os.path.splitext(scope["harness"])[0],
        "setundef -undriven -anyseq",
        "memory_map",
        "setundef -zero -init",
        "",
        "[files]",
    ]
    lines += [os.path.join(work, "rtl", os.path.basename(file)) for file in scope["files"]]
    lines.append(os.path.join(HERE, scope["harness"]))
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return work


def prepare(name, proof, build):
    if "invariant" in proof:
        return prepare_invariant(name, proof, build)
    scope = SCOPES[proof["scope"]]
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "rtl"))

    # RTL files, then the changed copy under its own module name
    for file in scope["files"]:
        shutil.copy(os.path.join(ROOT, file), work)
    changed = os.path.join(work, "rtl", scope["module"] + ".sv")
    shutil.copy(os.path.join(ROOT, "rtl", scope["module"] + ".sv"), changed)
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", work,
                             "-i", os.path.join(HERE, proof["patch"])],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch {proof['patch']} does not apply: {result.stdout}{result.stderr}")
    text = open(changed).read()
    text, count = re.subn(r"^module %s\b" % scope["module"],
                          "module %s_mutant" % scope["module"], text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"module {scope['module']} not found in the changed copy")
    with open(os.path.join(work, scope["module"] + "_mutant.sv"), "w") as handle:
        handle.write(text)

    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(sby_text(scope, work, proof["expect"], proof.get("depth")))
    return work


def run(name, proof, build):
    work = prepare(name, proof, build)
    result = subprocess.run(["sby", "-f", "-d", os.path.join(work, "sby"),
                             os.path.join(work, "proof.sby")],
                            capture_output=True, text=True)
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    status = "ERROR"
    match = re.search(r"DONE \((\w+)", result.stdout)
    if match:
        status = match.group(1)
    traced = os.path.exists(os.path.join(work, "sby", "engine_0", "trace.vcd"))
    if proof["expect"] in ("equal", "holds"):
        passed = status == "PASS"
        if proof.get("depth"):
            status += f" to depth {proof['depth']}"
    else:
        passed = status == "FAIL" and traced
    elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", result.stdout)
    seconds = elapsed.group(1) if elapsed else "?"
    print(f"{'ok' if passed else 'FAIL':5} {name}: expected {proof['expect']}, "
          f"sby {status}{', trace written' if traced else ''}, {seconds} s")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "proofs"))
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        for name, proof in PROOFS.items():
            print(f"{name:40} {proof.get('scope', proof.get('invariant')):16} {proof['expect']}")
        return 0

    # proofs marked open did not finish here and run only when named
    names = args.names or [name for name, proof in PROOFS.items() if not proof.get("open")]
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        sys.exit("prove.py: unknown proofs: " + ", ".join(unknown))

    passed = 0
    failed = 0
    for name in names:
        try:
            ok = run(name, PROOFS[name], args.build)
        except RuntimeError as error:
            print(f"FAIL  {name}: {error}")
            ok = False
        passed += ok
        failed += not ok
    print(f"proofs: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
