#!/usr/bin/env python3
# ==============================================================================
# check_scan.py
# Clock gate test enables and scan chains of a netlist
# ==============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

# Flops that may stay out of the chains, with the reason
UNSCANNED = [
    ("*u_core_sync*stage*", "DFFASRHQN*",
     "core reset synchroniser: asynchronous set, which no ASAP7 scan flop has; "
     "scan_mode passes rst_n around it"),
    ("*u_axil_sync*stage*", "DFFASRHQN*",
     "AXI reset synchroniser: asynchronous set, which no ASAP7 scan flop has; "
     "scan_mode passes s_axil_aresetn around it"),
]

BUFFER   = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
AND_GATE = re.compile(r"^AND2x\w+_ASAP7_75t_(R|L|SL)$")
GATE     = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SCAN     = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
STORAGE  = re.compile(r"^(DFF\w+|SDF\w+|DHL\w+|DLL\w+|ASYNC\w+)_ASAP7_75t_(R|L|SL)$")
VT       = re.compile(r"_ASAP7_75t_(L|SL)$")


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

def read_directions(paths):
    """Pin directions of every module in the given Verilog files."""
    directions = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            current = None
            body = re.sub(r"\[[^\]]*\]", " ", match.group(2))
            for word in re.findall(r"[A-Za-z_]\w*|;", body):
                if word in ("input", "output", "inout"):
                    current = word
                elif word == ";":
                    current = None
                elif current and word not in ("wire", "reg", "logic", "signed", "var"):
                    pins[word] = current
            directions[match.group(1)] = pins
    return directions


def pin_direction(directions, cell, pin):
    pins = directions.get(cell) or directions.get(VT.sub("_ASAP7_75t_R", cell))
    if pins is None:
        return None
    return pins.get(pin)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"cannot read netlist text {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if text[position:].strip():
        raise ValueError(f"cannot read netlist text {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        return ["x"] * width
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(strip_comments(text)))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.index < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if name not in module.widths or width is not None:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()
        if self.peek() == "[":
            raise ValueError(f"instance arrays are not read ({name})")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise ValueError(f"instance {name} connects pins by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                    count = int(self.take())
                    inner = self.expression(module)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.index]
        if kind == "number":
            self.take()
            return ["const:" + bit for bit in constant_bits(value)]
        name = self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        width = module.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError("assign with unequal widths")
            for a, b in zip(left, right):
                self.join(a, b)

        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.unknown_cells = set()
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                direction = pin_direction(directions, cell, pin)
                if direction is None:
                    self.unknown_cells.add(cell)
                elif direction == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in module.directions.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[self.find(bit)] = ("port", bit, None)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if a.startswith("const:"):
                a, b = b, a
            self.parent[a] = b

    def port_bits(self, port):
        width = self.module.widths.get(port)
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def pin_net(self, name, pin):
        bits = self.cells[name][1].get(pin) or []
        return self.find(bits[0]) if len(bits) == 1 else None

    def trace(self, net):
        """Source of a net through buffers and inverters: (kind, name, pin, inverted, path)."""
        inverted = False
        path = []
        seen = set()
        while True:
            if net is None:
                return ("open", None, None, inverted, path)
            if net.startswith("const:"):
                return ("constant", net[6:], None, inverted, path)
            if net in seen:
                return ("loop", net, None, inverted, path)
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net, None, inverted, path)
            kind, name, pin = source
            if kind == "port":
                return ("port", name, None, inverted, path)
            cell = self.cells[name][0]
            if BUFFER.match(cell):
                path.append(name)
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                path.append(name)
                inverted = not inverted
                net = self.pin_net(name, "A")
            else:
                return ("cell", name, pin, inverted, path)

    def clock_root(self, name):
        """Clock port behind a register, through buffers, inverters and clock gates."""
        net = self.pin_net(name, "CLK")
        for _ in range(64):
            kind, source, pin, inverted, path = self.trace(net)
            if kind == "port":
                return source
            if kind == "cell" and GATE.match(self.cells[source][0]) and pin == "GCLK":
                net = self.pin_net(source, "CLK")
                continue
            return f"{kind} {source}"
        return "too deep"


# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

def unescaped(name):
    """Instance name without the escapes that the layout database adds."""
    return name.replace("\\", "")


def read_chain_list(path):
    """Chains of the layout flow's list: index -> (scan_in, scan_out, length, flops)."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].rstrip()
            if not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                index = int(words[1])
                current = {"scan_in": words[2], "scan_out": words[3],
                           "length": int(words[5]), "flops": [],
                           "inverting": words[6] == "inverting" if len(words) > 6 else None}
                chains[index] = current
            elif current is not None:
                current["flops"].append(words[0])
    return chains


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check clock gate test enables and scan chains")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="winch_csa")
    parser.add_argument("--cells", nargs="*", default=None,
                        help="Verilog models that give cell pin directions")
    parser.add_argument("--chains", help="chain list of the layout flow")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--report", help="write the traced chains here")
    arguments = parser.parse_args()

    cell_files = arguments.cells
    if cell_files is None:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        cell_files = sorted(glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"))
        cell_files += sorted(glob.glob(os.path.join(os.path.dirname(__file__), "..", "models", "*.v")))
    if not cell_files:
        print("FAIL no cell models to read pin directions from")
        return 1
    directions = read_directions(cell_files)

    with open(arguments.netlist) as handle:
        modules = Parser(handle.read()).modules()
    if arguments.top not in modules:
        print(f"FAIL module {arguments.top} not in {arguments.netlist}")
        return 1
    module = modules[arguments.top]
    nested = sorted({cell for cell, _, _ in module.instances if cell in modules})
    if nested:
        print(f"FAIL netlist is not flat: {arguments.top} instantiates {', '.join(nested)}")
        return 1
    design = Design(module, directions)

    passed = 0
    failed = 0

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(("PASS " if ok else "FAIL ") + text)

    result(not design.unknown_cells,
           "cell pins known" + ("" if not design.unknown_cells else
                                ": no model for " + ", ".join(sorted(design.unknown_cells))))
    result("scan_en" in module.directions and module.directions["scan_en"] == "input",
           "port scan_en present")

    # Test enables of the clock gates
    gates = [name for name, (cell, _) in design.cells.items() if GATE.match(cell)]
    wrong = []
    for name in gates:
        kind, source, pin, inverted, path = design.trace(design.pin_net(name, "SE"))
        if not (kind == "port" and source == "scan_en" and not inverted):
            where = f"{kind} {source}" + (f" ({design.cells[source][0]}) pin {pin}" if pin else "")
            if inverted:
                where += " through an odd number of inverters"
            wrong.append(f"{name} ({where})")
    for entry in wrong[:20]:
        print(f"  clock gate {entry}")
    result(gates and not wrong, f"{len(gates)} clock gates, {len(wrong)} with SE not on scan_en")

    # Scan enables of the flops
    flops = {name: cell for name, (cell, _) in design.cells.items() if STORAGE.match(cell)}
    scan_flops = {name for name, cell in flops.items() if SCAN.match(cell)}
    wrong = []
    for name in sorted(scan_flops):
        kind, source, pin, inverted, path = design.trace(design.pin_net(name, "SE"))
        if not (kind == "port" and source == "scan_en" and not inverted):
            wrong.append(f"{name} ({kind} {source})")
    for entry in wrong[:20]:
        print(f"  scan flop {entry}")
    result(scan_flops and not wrong, f"{len(scan_flops)} scan flops, {len(wrong)} with SE not on scan_en")

    # Flops without scan
    allowed = []
    plain = []
    for name in sorted(set(flops) - scan_flops):
        reason = next((text for pattern, cell, text in UNSCANNED
                       if fnmatch.fnmatchcase(name, pattern) and fnmatch.fnmatchcase(flops[name], cell)),
                      None)
        if reason:
            allowed.append((name, flops[name], reason))
        else:
            plain.append(f"{name} ({flops[name]})")
    for name, cell, reason in allowed:
        print(f"  left out: {name} ({cell}): {reason}")
    for entry in plain[:20]:
        print(f"  not a scan flop: {entry}")
    result(not plain, f"{len(flops)} flops, {len(allowed)} allowed out of scan, {len(plain)} others not scan flops")

    # Chains, walked back from each scan output
    chains = {}
    on_chain = {}
    problems = []
    for index in range(arguments.chain_count):
        port = f"scan_out[{index}]"
        if port not in design.port_bits("scan_out"):
            problems.append(f"chain {index}: no port {port}")
            continue
        members = []
        inverters = 0
        kind, source, pin, inverted, path = design.trace(design.find(port))

        # The chain ends in an AND gate with scan_en, which holds scan_out low in
        # functional mode
        gate = source if kind == "cell" and AND_GATE.match(design.cells[source][0]) else None
        inputs = [design.trace(design.pin_net(gate, name)) for name in ("A", "B")] if gate else []
        enables = [entry for entry in inputs if entry[0] == "port" and entry[1] == "scan_en" and not entry[3]]
        if len(enables) != 1:
            problems.append(f"chain {index}: {port} is not gated by scan_en")
            continue
        inverters += inverted
        kind, source, pin, inverted, path = inputs[1 - inputs.index(enables[0])]
        while True:
            inverters += inverted
            if kind == "port":
                if source != f"scan_in[{index}]":
                    problems.append(f"chain {index}: starts at port {source}")
                break
            if kind != "cell" or source not in scan_flops or pin != "QN":
                where = f"{kind} {source}"
                if kind == "cell":
                    where += f" ({design.cells[source][0]}) pin {pin}"
                problems.append(f"chain {index}: reaches {where}")
                break
            if source in on_chain:
                problems.append(f"chain {index}: {source} already on chain {on_chain[source]}")
                break
            on_chain[source] = index
            members.append(source)
            kind, source, pin, inverted, path = design.trace(design.pin_net(source, "SI"))
        members.reverse()
        inverting = (len(members) + inverters) % 2 == 1
        domains = sorted({design.clock_root(name) for name in members})
        if len(domains) > 1:
            problems.append(f"chain {index}: mixes clocks {', '.join(domains)}")
        chains[index] = {"flops": members, "inverting": inverting, "domains": domains}
        print(f"  chain {index:2d}: {len(members):5d} flops, "
              f"{'inverting' if inverting else 'not inverting'}, clock {', '.join(domains) or '-'}")
    for entry in problems[:20]:
        print(f"  {entry}")
    result(not problems, f"{len(chains)} chains traced from scan_in to scan_out")

    off_chain = sorted(scan_flops - set(on_chain))
    for name in off_chain[:20]:
        print(f"  scan flop not on a chain: {name}")
    result(not off_chain, f"{len(on_chain)} scan flops on chains, {len(off_chain)} off every chain")

    # The layout flow's list must describe the same chains
    if arguments.chains:
        listed = read_chain_list(arguments.chains)
        differences = []
        for index, chain in sorted(chains.items()):
            entry = listed.get(index)
            if entry is None:
                differences.append(f"chain {index} not listed")
                continue
            if entry["length"] != len(chain["flops"]):
                differences.append(f"chain {index}: listed length {entry['length']}, "
                                   f"netlist {len(chain['flops'])}")
            if entry["inverting"] is not None and entry["inverting"] != chain["inverting"]:
                differences.append(f"chain {index}: listed as "
                                   f"{'inverting' if entry['inverting'] else 'not inverting'}, "
                                   f"netlist {'inverting' if chain['inverting'] else 'not inverting'}")
            if entry["flops"] and [unescaped(name) for name in entry["flops"]] != [unescaped(name) for name in chain["flops"]]:
                differences.append(f"chain {index}: listed order differs from the netlist")
        for entry in differences[:20]:
            print(f"  {entry}")
        result(not differences, f"chain list {arguments.chains} matches the netlist")

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("# chain index, scan_in, scan_out, clock port, length, inversion\n")
            for index, chain in sorted(chains.items()):
                handle.write(f"chain {index} scan_in[{index}] scan_out[{index}] "
                             f"{'/'.join(chain['domains']) or '-'} {len(chain['flops'])} "
                             f"{'inverting' if chain['inverting'] else 'not_inverting'}\n")
                for name in chain["flops"]:
                    handle.write(f"  {name}\n")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
