#!/usr/bin/env python3
# ==============================================================================
# strip_port.py
# Turns output ports of a flat netlist into wires
# ==============================================================================
"""Copies a flat Verilog netlist with the named output ports made internal.

The equivalence check compares the functional outputs only, so the scan
outputs that the layout flow rewires are taken off the netlist here and off
the reference by the reference writer.
"""

import argparse
import re
import sys


def strip(text, top, ports):
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if module is None:
        raise SystemExit(f"strip_port: module {top} not found")

    header = module.group(1)
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_port: no port {', '.join(missing)} on {top}")
    kept = [name for name in names if name not in ports]
    text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]

    body_start = module.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire \1" + port + ";", body)
        if count != 1:
            raise SystemExit(f"strip_port: output declaration of {port} found {count} times")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(strip(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
