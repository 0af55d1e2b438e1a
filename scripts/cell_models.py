#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# LVT and SLVT simulation wrappers of the RVT cell models
# ==============================================================================

import argparse
import glob
import os
import re
import sys

HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Write LVT and SLVT wrappers of the kit's RVT models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="*",
                        default=sorted(glob.glob(os.path.join(
                            os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"))))
    arguments = parser.parse_args()

    if not arguments.cells:
        print("cell_models.py: no RVT cell models found", file=sys.stderr)
        return 1

    # The kit has RVT models only, and the other threshold voltages have the
    # same functions, so each one wraps its RVT twin.
    lines = ["`timescale 1ns/10ps", ""]
    count = 0
    for path in arguments.cells:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in HEADER.finditer(text):
            base, ports, body = match.groups()
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            for vt in ("L", "SL"):
                lines.append(f"module {base}_ASAP7_75t_{vt} ({', '.join(ports)});")
                for kind, names in declarations:
                    lines.append(f"  {kind} {names.strip()};")
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {base}_ASAP7_75t_R twin ({connections});")
                lines.append("endmodule")
                lines.append("")
                count += 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models.py: {count} wrappers in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
