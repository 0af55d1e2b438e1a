#!/usr/bin/env python3
# ==============================================================================
# plan_edits.py
# Gate edits of the channel pause ECO
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
STATE = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC|fake)")
PREFIX = "eco_pause"


# ------------------------------------------------------------------------------
# Netlist, placement and cell functions
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    sinks = defaultdict(list)
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin_match in pin_pattern.finditer(pins):
            pin = pin_match.group(1)
            net = pin_match.group(2).strip().lstrip("\\").strip()
            connections[pin] = net
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
        instances[name] = (cell, connections)
    return instances, sinks, drivers


def read_locations(path):
    locations = {}
    units = 1000
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# ------------------------------------------------------------------------------
# Truth tables over leaf nets
# ------------------------------------------------------------------------------

class Outside(Exception):
    pass


class Cones:
    def __init__(self, instances, drivers, functions):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions

    def table(self, net, leaves):
        count = len(leaves)
        full = (1 << (1 << count)) - 1
        masks = {}
        for index, leaf in enumerate(leaves):
            mask = 0
            for row in range(1 << count):
                if row >> index & 1:
                    mask |= 1 << row
            masks[leaf] = mask
        memo = {}

        def evaluate(name, depth):
            if name in masks:
                return masks[name]
            if name in memo:
                return memo[name]
            if depth > 12 or name not in self.drivers:
                raise Outside(name)
            instance, pin = self.drivers[name]
            cell, connections = self.instances[instance]
            function = self.functions.get(cell, {}).get(pin)
            if function is None or STATE.match(cell):
                raise Outside(name)
            values = {}
            for input_pin, input_net in connections.items():
                if input_pin in OUTPUTS:
                    continue
                if re.search(r"\b%s\b" % input_pin, function):
                    values[input_pin] = evaluate(input_net, depth + 1)
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z]\w*)\b", r"values['\1']", expression)
            result = eval(expression, {"values": values}) & full
            memo[name] = result
            return result

        return evaluate(net, 0), masks, full

    def forward(self, start_nets, sinks, depth):
        found = set(start_nets)
        frontier = list(start_nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                for instance, pin in sinks.get(net, []):
                    cell, connections = self.instances[instance]
                    if cell not in self.functions or STATE.match(cell):
                        continue
                    for output_pin, output_net in connections.items():
                        if output_pin in OUTPUTS and output_net not in found:
                            found.add(output_net)
                            following.append(output_net)
            frontier = following
        return found


def find_function(cones, sinks, leaves, target, depth):
    """Nets equal to target, and to its complement, in the forward cone of the leaves."""
    equal = []
    complement = []
    for net in sorted(cones.forward(leaves, sinks, depth)):
        if net in leaves:
            continue
        try:
            value, masks, full = cones.table(net, leaves)
        except Outside:
            continue
        wanted = target(masks) & full
        if value == wanted:
            equal.append(net)
        elif value == wanted ^ full:
            complement.append(net)
    return equal, complement


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

class Edits:
    def __init__(self, locations):
        self.lines = []
        self.cells = {}
        self.nets = []
        self.rewired = set()
        self.locations = locations

    def net(self, name):
        self.nets.append(name)
        self.lines.append("eco_net {%s}" % name)
        return name

    def cell(self, name, master, pins, near=None):
        self.cells[name] = (master, pins, near)
        self.lines.append("eco_cell {%s} %s" % (name, master))
        for pin, net in pins.items():
            self.lines.append("eco_connect {%s} %s {%s}" % (name, pin, net))
        return name

    def place_near(self, name, point):
        master, pins, _ = self.cells[name]
        self.cells[name] = (master, pins, point)

    def move(self, instance, pin, net, old_net):
        self.rewired.add(old_net)
        self.rewired.add(net)
        self.lines.append("eco_disconnect {%s} %s" % (instance, pin))
        self.lines.append("eco_connect {%s} %s {%s}" % (instance, pin, net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    instances, sinks, drivers = read_netlist(args.netlist)
    locations = read_locations(args.def_file)
    functions = read_functions(args.liberty)
    cones = Cones(instances, drivers, functions)
    edits = Edits(locations)
    problems = []

    def qn(register):
        if register not in instances:
            raise SystemExit("plan_edits: no register %s" % register)
        return instances[register][1]["QN"]

    def one(nets, what):
        if not nets:
            raise SystemExit("plan_edits: no net found for %s" % what)
        return nets[0]

    def tree_nets(root):
        """Nets of a buffer and inverter tree, with their polarity against the root."""
        result = [(root, 0)]
        frontier = [(root, 0)]
        while frontier:
            net, polarity = frontier.pop()
            for instance, pin in sinks.get(net, []):
                cell, connections = instances[instance]
                if re.match(r"^(BUF|HB)", cell):
                    result.append((connections["Y"], polarity))
                    frontier.append((connections["Y"], polarity))
                elif re.match(r"^INV", cell):
                    result.append((connections["Y"], 1 - polarity))
                    frontier.append((connections["Y"], 1 - polarity))
        return result

    def driver_location(net):
        if net in drivers:
            return locations.get(drivers[net][0])
        return None

    # --------------------------------------------------------------------------
    # Existing signals
    # --------------------------------------------------------------------------

    core_reset_qn = qn("u_reset_stage.core_stage[3]$_DFF_P_")
    port_reset_qn = qn("u_reset_stage.port_rst$_DFF_P_")
    core_reset_tree = tree_nets(core_reset_qn)
    port_reset_tree = tree_nets(port_reset_qn)

    def nearest(tree, polarity, point):
        best = None
        for net, net_polarity in tree:
            if net_polarity != polarity:
                continue
            location = driver_location(net)
            if location is None:
                continue
            distance = abs(location[0] - point[0]) + abs(location[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    # Write side of CONTROL
    write_address = [qn("u_csr_axil.write_address[%d]$_DFFE_PP_" % bit) for bit in range(12)]
    read_address = [qn("u_csr_axil.read_address[%d]$_DFFE_PP_" % bit) for bit in range(12)]

    def address_is_control(masks_of):
        def target(masks):
            value = ~0
            for bit, net in enumerate(masks_of):
                # QN holds the inverted address bit
                value &= ~masks[net] if bit == 2 else masks[net]
            return value
        return target

    write_decode, write_decode_inverted = find_function(
        cones, sinks, write_address, address_is_control(write_address), 4)
    read_decode, read_decode_inverted = find_function(
        cones, sinks, read_address, address_is_control(read_address), 4)

    request_qn = qn("u_csr_axil.write_request$_DFFE_PP_")
    ack_qn = qn("u_csr_axil.write_ack$_DFF_P_")
    wready_qn = qn("u_csr_axil.s_axil_wready$_DFF_P_")
    wvalid = "s_axil_wvalid"
    write_fire, write_fire_inverted = find_function(
        cones, sinks, [wready_qn, wvalid],
        lambda masks: ~masks[wready_qn] & masks[wvalid], 3)

    csr_location = locations["u_csr_axil.write_ack$_DFF_P_"]
    axi_location = locations["u_csr_axil.write_data[0]$_DFFE_PP_"]

    # --------------------------------------------------------------------------
    # AXI side: byte 1 of the write data and its strobe
    # --------------------------------------------------------------------------

    fire = one(write_fire, "the write data handshake")
    fire_inverted = edits.net("%s_write_fire_n" % PREFIX)
    edits.cell("%s_write_fire_inv" % PREFIX, "INVx1_ASAP7_75t_R", {"A": fire, "Y": fire_inverted},
               near=axi_location)

    new_flops = []
    high_qn = {}
    captures = [("u_csr_axil.write_data_high[%d]$_DFFE_PP_" % bit, "s_axil_wdata[%d]" % (8 + bit))
                for bit in range(8)]
    captures.append(("u_csr_axil.write_strobe_high$_DFFE_PP_", "s_axil_wstrb[1]"))
    for index, (register, port) in enumerate(captures):
        stored_qn = edits.net("%s_capture_%d_qn" % (PREFIX, index))
        port_inverted = edits.net("%s_capture_%d_port_n" % (PREFIX, index))
        data = edits.net("%s_capture_%d_d" % (PREFIX, index))
        edits.cell("%s_capture_%d_inv" % (PREFIX, index), "INVx1_ASAP7_75t_R",
                   {"A": port, "Y": port_inverted}, near=axi_location)
        edits.cell("%s_capture_%d_mux" % (PREFIX, index), "AOI22x1_ASAP7_75t_R",
                   {"A1": fire, "A2": port_inverted, "B1": fire_inverted, "B2": stored_qn, "Y": data},
                   near=axi_location)
        edits.cell(register, "SDFHx1_ASAP7_75t_R", {"D": data, "QN": stored_qn}, near=axi_location)
        new_flops.append((register, "s_axil_aclk"))
        high_qn[index] = stored_qn

    # --------------------------------------------------------------------------
    # Core side: CHANNEL_PAUSE
    # --------------------------------------------------------------------------

    decode = one(write_decode, "the write address decode of CONTROL")
    request_and_strobe = edits.net("%s_request_strobe" % PREFIX)
    edits.cell("%s_request_strobe_nor" % PREFIX, "NOR2x1_ASAP7_75t_R",
               {"A": request_qn, "B": high_qn[8], "Y": request_and_strobe})
    enable = edits.net("%s_write_enable" % PREFIX)
    enable_inverted = edits.net("%s_write_enable_n" % PREFIX)
    edits.cell("%s_write_enable_and" % PREFIX, "AND3x1_ASAP7_75t_R",
               {"A": request_and_strobe, "B": ack_qn, "C": decode, "Y": enable})
    edits.cell("%s_write_enable_nand" % PREFIX, "NAND3x1_ASAP7_75t_R",
               {"A": request_and_strobe, "B": ack_qn, "C": decode, "Y": enable_inverted})

    pause_qn = {}
    pause_value = {}
    for channel in range(8):
        register = "u_csr_axil.channel_pause[%d]$_DFFE_PP_" % channel
        stored_qn = edits.net("%s_pause_%d_qn" % (PREFIX, channel))
        value = edits.net("%s_pause_%d" % (PREFIX, channel))
        held = edits.net("%s_pause_%d_next_n" % (PREFIX, channel))
        data = edits.net("%s_pause_%d_d" % (PREFIX, channel))
        edits.cell("%s_pause_%d_mux" % (PREFIX, channel), "AOI22x1_ASAP7_75t_R",
                   {"A1": enable, "A2": high_qn[channel], "B1": enable_inverted, "B2": stored_qn,
                    "Y": held})
        reset_net = nearest(core_reset_tree, 0, csr_location)
        edits.cell("%s_pause_%d_reset" % (PREFIX, channel), "AND2x2_ASAP7_75t_R",
                   {"A": held, "B": reset_net, "Y": data})
        edits.cell(register, "SDFHx1_ASAP7_75t_R", {"D": data, "QN": stored_qn})
        edits.cell("%s_pause_%d_inv" % (PREFIX, channel), "INVx1_ASAP7_75t_R",
                   {"A": stored_qn, "Y": value})
        new_flops.append((register, "clk"))
        pause_qn[channel] = stored_qn
        pause_value[channel] = value

    # Read-back: bits 15:8 of CONTROL
    if read_decode:
        read_select = read_decode[0]
    else:
        raise SystemExit("plan_edits: no read address decode of CONTROL found")
    read_term = edits.net("%s_read_control" % PREFIX)
    edits.cell("%s_read_control_and" % PREFIX, "AND2x2_ASAP7_75t_R",
               {"A": read_select, "B": nearest(port_reset_tree, 0, csr_location), "Y": read_term})
    for channel in range(8):
        register = "u_csr_axil.read_data[%d]$_DFFE_PP_" % (8 + channel)
        old_data = instances[register][1]["D"]
        data = edits.net("%s_read_data_%d_d" % (PREFIX, channel))
        edits.cell("%s_read_data_%d_or" % (PREFIX, channel), "AO21x1_ASAP7_75t_R",
                   {"A1": read_term, "A2": pause_value[channel], "B": old_data, "Y": data})
        edits.move(register, "D", data, old_data)

    # --------------------------------------------------------------------------
    # Channel queues
    # --------------------------------------------------------------------------

    pause_near = {}
    for channel in range(8):
        macro = channel // 4
        slot = channel % 4
        valid_register = "u_channel_queues.chan_valid[%d]$_DFFE_PP_" % channel
        valid_qn = qn(valid_register)
        spare_qn = qn("u_channel_queues.spare_valid[%d]$_DFFE_PP_" % channel)
        ready = "chan_ready[%d]" % channel

        # Hold register, one cycle behind the pause bit
        hold_register = "u_channel_queues.pause_hold[%d]$_DFF_P_" % channel
        hold_qn = edits.net("%s_hold_%d_qn" % (PREFIX, channel))
        hold = edits.net("%s_hold_%d" % (PREFIX, channel))
        edits.cell(hold_register, "SDFHx1_ASAP7_75t_R", {"D": pause_value[channel], "QN": hold_qn})
        edits.cell("%s_hold_%d_inv" % (PREFIX, channel), "INVx1_ASAP7_75t_R", {"A": hold_qn, "Y": hold})
        new_flops.append((hold_register, "clk"))
        valid_location = locations[valid_register]

        # load_head = !chan_valid | chan_ready, and fill, in either polarity
        load, load_inverted = find_function(
            cones, sinks, [valid_qn, ready], lambda masks: masks[valid_qn] | masks[ready], 3)
        read_valid_qn = qn("u_channel_queues.g_macro[%d].read_valid$_DFF_P_" % macro)
        read_channel_qn = [qn("u_channel_queues.g_macro[%d].read_channel[%d]$_DFF_P_" % (macro, bit))
                           for bit in range(2)]

        def fill_of(masks, slot=slot, read_valid_qn=read_valid_qn, read_channel_qn=read_channel_qn):
            value = ~masks[read_valid_qn]
            for bit in range(2):
                stored = ~masks[read_channel_qn[bit]]
                value &= stored if slot >> bit & 1 else ~stored
            return value

        fill, fill_inverted = find_function(cones, sinks, [read_valid_qn] + read_channel_qn, fill_of, 3)
        if fill_inverted:
            no_fill = fill_inverted[0]
        else:
            no_fill = edits.net("%s_fill_%d_n" % (PREFIX, channel))
            edits.cell("%s_fill_%d_inv" % (PREFIX, channel), "INVx1_ASAP7_75t_R",
                       {"A": one(fill, "fill of channel %d" % channel), "Y": no_fill})

        # chan_valid may not rise while the hold is on
        valid_data = instances[valid_register][1]["D"]
        if load_inverted:
            load_inverted_net = load_inverted[0]
        else:
            load_inverted_net = edits.net("%s_load_%d_n" % (PREFIX, channel))
            edits.cell("%s_load_%d_inv" % (PREFIX, channel), "INVx1_ASAP7_75t_R",
                       {"A": one(load, "load_head of channel %d" % channel), "Y": load_inverted_net})
        gated_valid = edits.net("%s_valid_%d_d" % (PREFIX, channel))
        edits.cell("%s_valid_%d_gate" % (PREFIX, channel), "OA21x2_ASAP7_75t_R",
                   {"A1": load_inverted_net, "A2": hold_qn, "B": valid_data, "Y": gated_valid})
        edits.move(valid_register, "D", gated_valid, valid_data)

        # spare_valid keeps its entry, and takes a fill, while the hold is on
        spare_register = "u_channel_queues.spare_valid[%d]$_DFFE_PP_" % channel
        spare_data = instances[spare_register][1]["D"]
        spare_or_fill = edits.net("%s_spare_%d_or_fill" % (PREFIX, channel))
        held_spare = edits.net("%s_spare_%d_held" % (PREFIX, channel))
        gated_spare = edits.net("%s_spare_%d_d" % (PREFIX, channel))
        edits.cell("%s_spare_%d_or" % (PREFIX, channel), "NAND2x1_ASAP7_75t_R",
                   {"A": spare_qn, "B": no_fill, "Y": spare_or_fill})
        edits.cell("%s_spare_%d_reset" % (PREFIX, channel), "AND2x2_ASAP7_75t_R",
                   {"A": spare_or_fill, "B": nearest(core_reset_tree, 0, valid_location), "Y": held_spare})
        edits.cell("%s_spare_%d_mux" % (PREFIX, channel), "AO22x1_ASAP7_75t_R",
                   {"A1": hold, "A2": held_spare, "B1": hold_qn, "B2": spare_data, "Y": gated_spare})
        edits.move(spare_register, "D", gated_spare, spare_data)

        # Clock gate enables of the head and spare registers
        def gate_enable(register):
            clock = instances[register][1]["CLK"]
            while clock in drivers and not instances[drivers[clock][0]][0].startswith("ICG"):
                clock = instances[drivers[clock][0]][1]["A"]
            gate = drivers[clock][0]
            enable = instances[gate][1]["ENA"]
            while re.match(r"^(BUF|HB)", instances[drivers[enable][0]][0]):
                enable = instances[drivers[enable][0]][1]["A"]
            return enable

        # Only the clock gates move to the gated enable; other readers of the
        # net, such as spare_valid's own logic, keep the old one.
        def only_gates(net):
            for instance, pin in sinks.get(net, []):
                cell = instances[instance][0]
                if cell.startswith("ICG") and pin == "ENA":
                    continue
                if re.match(r"^(BUF|HB)", cell) and only_gates(instances[instance][1]["Y"]):
                    continue
                return False
            return True

        # Only the clock gates move to the gated enable. Other readers of the
        # net, such as spare_valid's own logic, keep the old one, and their
        # registers take their new function from the edits above.
        def gate_sinks(net):
            moving = []
            for instance, pin in sinks.get(net, []):
                cell = instances[instance][0]
                if cell.startswith("ICG") and pin == "ENA":
                    moving.append((instance, pin))
                elif re.match(r"^(BUF|HB)", cell) and only_gates(instances[instance][1]["Y"]):
                    moving.append((instance, pin))
            if not moving:
                problems.append("channel %d: no clock gate reads enable %s" % (channel, net))
            return moving

        head_enable = gate_enable("u_channel_queues.chan_data[%d]$_DFFE_PP_" % (64 * channel))
        gated_head = edits.net("%s_head_%d_enable" % (PREFIX, channel))
        edits.cell("%s_head_%d_gate" % (PREFIX, channel), "AND2x2_ASAP7_75t_R",
                   {"A": head_enable, "B": hold_qn, "Y": gated_head})
        for instance, pin in gate_sinks(head_enable):
            edits.move(instance, pin, gated_head, head_enable)

        spare_enable = gate_enable("u_channel_queues.spare[%d][0]$_DFFE_PP_" % channel)
        fill_held = edits.net("%s_spare_%d_fill_held" % (PREFIX, channel))
        gated_spare_enable = edits.net("%s_spare_%d_enable" % (PREFIX, channel))
        edits.cell("%s_spare_%d_fill_held_nor" % (PREFIX, channel), "NOR2x1_ASAP7_75t_R",
                   {"A": no_fill, "B": hold_qn, "Y": fill_held})
        edits.cell("%s_spare_%d_gate" % (PREFIX, channel), "OR2x2_ASAP7_75t_R",
                   {"A": spare_enable, "B": fill_held, "Y": gated_spare_enable})
        for instance, pin in gate_sinks(spare_enable):
            edits.move(instance, pin, gated_spare_enable, spare_enable)
        # No prefetch read while the pause bit is set
        count_qn = [qn("u_channel_queues.count[%d][%d]$_DFF_P_" % (channel, bit)) for bit in range(6)]
        leaves = count_qn + [valid_qn, spare_qn, read_valid_qn] + read_channel_qn

        def want_read(masks, count_qn=count_qn, slot=slot):
            nonzero = 0
            for net in count_qn:
                nonzero |= ~masks[net]
            fill = ~masks[read_valid_qn]
            for bit in range(2):
                value = ~masks[read_channel_qn[bit]]
                fill &= value if slot >> bit & 1 else ~value
            # the valid flags are held inverted in QN
            return nonzero & ((fill & masks[valid_qn]) | (~fill & masks[spare_qn]))

        want, want_inverted = find_function(cones, sinks, leaves, want_read, 6)
        both = set(want) | set(want_inverted)
        roots = []
        for net in sorted(both):
            instance, _ = drivers[net]
            inputs = [n for p, n in instances[instance][1].items() if p not in OUTPUTS]
            if not any(n in both for n in inputs):
                roots.append(net)
        if not roots:
            raise SystemExit("plan_edits: no want_read of channel %d found" % channel)
        # The pause enters the root gate through its chan_valid and
        # spare_valid inputs, which arrive early, so that the request path
        # from the read tag keeps its delay. Where the root gate does not
        # allow that, the pause gates the root's output.
        pause_variable = "__pause__"
        full_leaves = leaves + [pause_variable]
        target = want_read
        for index, net in enumerate(roots):
            instance, output_pin = drivers[net]
            cell, connections = instances[instance]
            root_point = locations[instance]
            if channel not in pause_near:
                pause_near[channel] = root_point
            function = functions[cell][output_pin]
            pin_masks = {}
            flags = {}
            for pin, pin_net in connections.items():
                if pin in OUTPUTS:
                    continue
                try:
                    value, masks, full = cones.table(pin_net, full_leaves)
                except Outside:
                    pin_masks = None
                    break
                pin_masks[pin] = value
                for leaf in (valid_qn, spare_qn):
                    if value == masks[leaf] ^ full:
                        flags[pin] = "true"
                    elif value == masks[leaf]:
                        flags[pin] = "inverted"
            substituted = False
            if pin_masks and flags:
                pause_mask = masks[pause_variable]
                values = dict(pin_masks)
                for pin, kind in flags.items():
                    values[pin] = values[pin] | pause_mask if kind == "true" else values[pin] & ~pause_mask & full
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z]\w*)\b", r"values['\1']", expression)
                result = eval(expression, {"values": values}) & full
                wanted = target(masks) & ~pause_mask & full
                if net in want_inverted:
                    wanted ^= full
                if result == wanted:
                    substituted = True
            if substituted:
                for pin, kind in sorted(flags.items()):
                    gated = edits.net("%s_want_%d_%d_%s" % (PREFIX, channel, index, pin.lower()))
                    gate_name = "%s_want_%d_%d_%s_gate" % (PREFIX, channel, index, pin.lower())
                    if kind == "true":
                        edits.cell(gate_name, "OR2x2_ASAP7_75t_R",
                                   {"A": connections[pin], "B": pause_value[channel], "Y": gated}, near=root_point)
                    else:
                        edits.cell(gate_name, "AND2x2_ASAP7_75t_R",
                                   {"A": connections[pin], "B": pause_qn[channel], "Y": gated}, near=root_point)
                    edits.move(instance, pin, gated, connections[pin])
                continue
            gated = edits.net("%s_want_%d_%d" % (PREFIX, channel, index))
            if net in want_inverted:
                gate_name = "%s_want_%d_%d_or" % (PREFIX, channel, index)
                edits.cell(gate_name, "OR2x2_ASAP7_75t_R",
                           {"A": net, "B": pause_value[channel], "Y": gated}, near=root_point)
            else:
                gate_name = "%s_want_%d_%d_and" % (PREFIX, channel, index)
                edits.cell(gate_name, "AND2x2_ASAP7_75t_R",
                           {"A": net, "B": pause_qn[channel], "Y": gated}, near=root_point)
            for sink, pin in list(sinks.get(net, [])):
                if sink == gate_name:
                    continue
                edits.move(sink, pin, gated, net)

        # The pause bit sits beside the read arbiter, and the hold beside
        # the channel's port registers
        for name in ("u_csr_axil.channel_pause[%d]$_DFFE_PP_" % channel,
                     "%s_pause_%d_mux" % (PREFIX, channel), "%s_pause_%d_reset" % (PREFIX, channel),
                     "%s_pause_%d_inv" % (PREFIX, channel)):
            edits.place_near(name, pause_near[channel])
        for name in (hold_register, "%s_hold_%d_inv" % (PREFIX, channel),
                     "%s_valid_%d_gate" % (PREFIX, channel)):
            edits.place_near(name, valid_location)

    if problems:
        for problem in problems:
            print("plan_edits: " + problem, file=sys.stderr)
        raise SystemExit(1)

    # --------------------------------------------------------------------------
    # Places of the new cells
    # --------------------------------------------------------------------------

    # Each new cell goes to the mean place of the existing cells on its nets,
    # repeated so that cells joined only to new cells settle between them.
    net_members = defaultdict(list)
    for name, (master, pins, _) in edits.cells.items():
        for pin, net in pins.items():
            net_members[net].append(name)
    places = {}
    for name, (_, _, near) in edits.cells.items():
        places[name] = near

    def existing_points(net):
        points = []
        for instance, _ in sinks.get(net, []):
            if instance in locations and instance not in edits.cells:
                points.append(locations[instance])
        if net in drivers and drivers[net][0] in locations and drivers[net][0] not in edits.cells:
            points.append(locations[drivers[net][0]])
        if net.startswith(("s_axil_", "chan_")) and not points:
            points.append(None)
        return [point for point in points if point is not None]

    for _ in range(20):
        for name, (master, pins, near) in edits.cells.items():
            if near:
                continue
            points = []
            for pin, net in pins.items():
                points += existing_points(net)
                for member in net_members[net]:
                    if member != name and places.get(member):
                        points.append(places[member])
            if points:
                places[name] = (sum(p[0] for p in points) / len(points),
                                sum(p[1] for p in points) / len(points))

    # --------------------------------------------------------------------------
    # Scan chains, clocks and scan enable
    # --------------------------------------------------------------------------

    chains = []
    with open(args.chains) as handle:
        header = []
        for line in handle:
            if line.startswith("#"):
                header.append(line)
            elif line.startswith("chain"):
                fields = line.split()
                chains.append({"fields": fields, "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())

    # A new flop joins a leaf net that already clocks flops of its clock, so
    # that it sees the insertion delay of its neighbours
    leaf_nets = defaultdict(list)
    for net, (instance, pin) in drivers.items():
        match = re.match(r"^clknet_leaf_\d+_(clk|s_axil_aclk)$", net)
        if not match or instance not in locations:
            continue
        flops = [i for i, p in sinks.get(net, []) if p == "CLK" and instances[i][0].startswith("SDF")]
        if flops:
            leaf_nets[match.group(1)].append((net, locations[instance]))

    # Each new core flop goes to a chain that has not taken one yet, so that
    # no chain grows by more than one where the chains allow it
    taken = set()
    grown = defaultdict(int)
    for register, clock in new_flops:
        point = places[register]
        best = None
        fewest = min(grown[index] for index, chain in enumerate(chains) if chain["fields"][4] == clock)
        for chain_index, chain in enumerate(chains):
            if chain["fields"][4] != clock or grown[chain_index] > fewest:
                continue
            for position, flop in enumerate(chain["flops"][:-1]):
                following = chain["flops"][position + 1]
                if flop in taken or flop not in locations or following not in instances:
                    continue
                location = locations[flop]
                distance = abs(location[0] - point[0]) + abs(location[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, chain_index, position, flop)
        _, chain_index, position, flop = best
        taken.add(flop)
        grown[chain_index] += 1
        chain = chains[chain_index]
        following = chain["flops"][position + 1]
        # The new flop takes the link at the follower's end, behind any hold
        # buffers of the old link
        link = instances[following][1].get("SI")
        source = link
        while source in drivers and re.match(r"^(BUF|HB)", instances[drivers[source][0]][0]):
            source = instances[drivers[source][0]][1]["A"]
        if source != instances[flop][1]["QN"]:
            raise SystemExit("plan_edits: %s does not follow %s in its chain" % (following, flop))
        edits.lines.append("eco_connect {%s} SI {%s}" % (register, link))
        edits.lines.append("eco_connect {%s} SE {%s}" % (register, instances[flop][1]["SE"]))
        new_qn = edits.cells[register][1]["QN"]
        edits.move(following, "SI", new_qn, link)
        chain["flops"].insert(position + 1, register)

        leaf = min(leaf_nets[clock],
                   key=lambda item: abs(item[1][0] - point[0]) + abs(item[1][1] - point[1]))[0]
        edits.lines.append("eco_connect {%s} CLK {%s}" % (register, leaf))
        edits.rewired.add(leaf)

    with open(args.chains_out, "w") as handle:
        handle.writelines(header)
        for chain in chains:
            fields = chain["fields"]
            length = len(chain["flops"])
            fields[5] = str(length)
            fields[6] = "inverting" if length % 2 else "not_inverting"
            handle.write(" ".join(fields) + "\n")
            for flop in chain["flops"]:
                handle.write("  %s\n" % flop)

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    with open(args.out, "w") as handle:
        handle.write("# Generated by eco/plan_edits.py from the release 1.1 netlist\n")
        for line in edits.lines:
            handle.write(line + "\n")
        for name, place in places.items():
            if place is None:
                raise SystemExit("plan_edits: no place for %s" % name)
            handle.write("eco_place {%s} %.3f %.3f\n" % (name, place[0], place[1]))
    print("plan_edits: %d cells added, %d new nets, %d existing nets rewired, %d flops stitched"
          % (len(edits.cells), len(edits.nets), len(edits.rewired - set(edits.nets)), len(new_flops)))


if __name__ == "__main__":
    main()
