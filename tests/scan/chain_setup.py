#!/usr/bin/env python3
# ==============================================================================
# chain_setup.py
# Chain lengths and clock gates for the shift testbench
# ==============================================================================

import argparse
import os
import re
import sys

GATE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
ENABLE = re.compile(r"(^\s*ICG\w+\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\([^;]*?)\.ENA\(\s*[^()]*?\s*\)", re.M)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "chain":
                continue
            index = int(words[1])
            length = int(words[5])

            # Each SDFH stage shifts out the inverse of its SI, so a chain
            # inverts when it has an odd number of flops, unless the list
            # says otherwise.
            if len(words) > 6:
                if words[6] not in ("inverting", "not_inverting"):
                    raise ValueError(f"{path}: unknown inversion {words[6]!r} on chain {index}")
                inverting = words[6] == "inverting"
            else:
                inverting = length % 2 == 1
            chains[index] = (length, inverting)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the chain package of the shift testbench")
    parser.add_argument("--chains", required=True, help="chain list of the layout flow")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--held-netlist", required=True, help="copy of the netlist with every gate enable tied low")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    missing = [index for index in range(arguments.chain_count) if index not in chains]
    if missing:
        print(f"chain_setup.py: chains {missing} not in {arguments.chains}", file=sys.stderr)
        return 1

    with open(arguments.netlist) as handle:
        netlist = handle.read()
    gates = [name.strip() for _, name in GATE.findall(netlist)]
    if not gates:
        print(f"chain_setup.py: no clock gate found in {arguments.netlist}", file=sys.stderr)
        return 1

    # Each gate's enable pin is tied low in a copy of the netlist. A force on
    # the pin would also hold every other load of a net that repair shares
    # between an enable and a scan link.
    held, tied = ENABLE.subn(r"\1.ENA(1'b0)", netlist)
    if tied != len(gates):
        print(f"chain_setup.py: {tied} enables tied for {len(gates)} clock gates", file=sys.stderr)
        return 1
    with open(arguments.held_netlist, "w") as handle:
        handle.write(held)

    count = arguments.chain_count
    lengths = ", ".join(str(chains[index][0]) for index in range(count))
    inversions = ", ".join(str(int(chains[index][1])) for index in range(count))
    lines = [
        "package scan_chains;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTING [CHAINS] = '{{{inversions}}};",
        f"  localparam int GATES = {len(gates)};",
        "endpackage",
        "",
    ]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"chain_setup.py: {count} chains, {len(gates)} clock gate enables tied low in {arguments.held_netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"chain_setup.py: {error}", file=sys.stderr)
        sys.exit(1)
