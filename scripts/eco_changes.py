#!/usr/bin/env python3
"""Metal-only change list from a netlist difference and a spare plan"""

import argparse
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
REGISTER = re.compile(r"^(DFF|SDF)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
WIDTH = 2048
PASSES = 4
DENSITIES = (0.05, 0.2, 0.5, 0.8, 0.95)
EXHAUSTIVE_LEAVES = 22


def fail(text):
    print(f"eco-changes: FAIL {text}")
    sys.exit(1)


def say(text):
    print(f"eco-changes: {text}")


# read cell functions from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            following = re.compile(r"\bcell\s*\(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                if re.search(r"\bpin\s*\(", pin.group(2)):
                    continue
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(3)
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


# read a flat gate-level netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in declaration.group(5).split(","):
            name = name.strip()
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
            else:
                ports[name] = declaration.group(1)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            nets = expand(connection.strip())
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instances[name.lstrip("\\")] = (cell, pins)
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        instances[f"assign {match.group(1)}"] = ("ASSIGN", {"A": match.group(2), "Y": match.group(1)})
    return ports, instances


# expand a connection into single nets, most significant first
def expand(connection):
    if connection.startswith("{"):
        nets = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+(?:\s*\[\d+(?::\d+)?\])?", connection):
            nets.extend(expand(part.strip()))
        return nets
    bus = re.match(r"^(\S+)\s*\[(\d+):(\d+)\]$", connection)
    if bus:
        high, low = int(bus.group(2)), int(bus.group(3))
        step = -1 if high >= low else 1
        return [f"{bus.group(1).lstrip(chr(92))}[{bit}]" for bit in range(high, low + step, step)]
    return [connection.lstrip("\\").replace(" ", "")]


def base_name(register):
    return SUFFIX.sub("", register)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {base_name(name): name for name, (cell, _) in self.instances.items() if REGISTER.match(cell)}

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        if name not in self.instances or pin not in self.instances[name][1]:
            fail(f"{self.path}: no pin {name}/{pin}")
        return self.instances[name][1][pin]

    # follow a net back through buffers to the net that logic drives
    def root(self, net):
        while net in self.driver:
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if not BUFFER.match(cell) and cell != "ASSIGN":
                break
            net = pins["A"]
        return net

    def root_driver(self, net):
        net = self.root(net)
        if net not in self.driver:
            fail(f"{self.path}: net {net} has no driving cell")
        name, pin = self.driver[net]
        return net, name, self.cell(name)


# next-state signatures over random values of the registers and inputs
def signatures(netlist, functions, seed, constants=None):
    mask = (1 << WIDTH) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for port, level in (constants or {}).items():
        values[port] = mask if level else 0

    # seed every leaf by its name, so that both netlists see the same values
    # Each single leaf is 1 with a density of its own. The bits of a bus
    # (a name with an index) take a small number in half of the states, so
    # that a decode of an index or an address is hit too.
    buses = {}

    def seed_leaf(net, key):
        bus = re.match(r"^(.*)\[(\d+)\](\.\w+)?$", key)
        if bus:
            buses.setdefault(bus.group(1) + (bus.group(3) or ""), []).append((int(bus.group(2)), net))
            return
        generator = random.Random(f"{seed}:{key}")
        density = generator.choice(DENSITIES)
        values[net] = sum((generator.random() < density) << bit for bit in range(WIDTH))

    for port, direction in netlist.ports.items():
        if direction == "input" and port not in values:
            seed_leaf(port, port)
    macro_inputs = []
    for name, (cell, pins) in netlist.instances.items():
        if REGISTER.match(cell):
            seed_leaf(pins["QN"], f"{base_name(name)}.QN")
        elif cell not in functions and cell != "ASSIGN":
            for pin, net in pins.items():
                if net in netlist.driver or netlist.ports.get(net) == "input":
                    macro_inputs.append((name, pin, net))
                else:
                    seed_leaf(net, f"{name}.{pin}")

    def seed_buses():
        for key, bits in buses.items():
            generator = random.Random(f"{seed}:{key}")
            small = [generator.random() < 0.5 for _ in range(WIDTH)]
            number = [generator.randrange(16) for _ in range(WIDTH)]
            density = generator.choice(DENSITIES)
            for index, net in bits:
                own = random.Random(f"{seed}:{key}:{index}")
                word = 0
                for state in range(WIDTH):
                    bit = (number[state] >> index) & 1 if small[state] else own.random() < density
                    word |= bit << state
                values[net] = word

    def value(net, stack):
        if net in values:
            return values[net]
        if net not in netlist.driver:
            fail(f"{netlist.path}: net {net} has no driver")
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if cell == "ASSIGN":
            result = value(pins["A"], stack)
        else:
            if cell not in functions or pin not in functions[cell]:
                fail(f"{netlist.path}: no function for {cell}/{pin}")
            if net in stack:
                fail(f"{netlist.path}: combinational loop through {net}")
            stack.add(net)
            inputs = {input_pin: value(input_net, stack) for input_pin, input_net in pins.items()
                      if input_pin not in OUTPUT_PINS}
            stack.discard(net)
            function = functions[cell][pin].strip()
            if function in ("0", "1"):
                result = mask if function == "1" else 0
            else:
                result = eval(python_expression(function), {}, {"v": inputs}) & mask
        values[net] = result
        return result

    seed_buses()
    sys.setrecursionlimit(100000)
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if REGISTER.match(cell):
            points[f"register {base_name(name)}"] = value(pins["D"], set())
    for name, pin, net in macro_inputs:
        points[f"pin {name}/{pin}"] = value(net, set())
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port {port}"] = value(port, set())
    return points


# leaves of every net's cone, by the names that both netlists share
class Cones:
    def __init__(self, netlist, functions, constants):
        self.netlist = netlist
        self.functions = functions
        self.constants = constants
        self.keys = {}
        for port, direction in netlist.ports.items():
            if direction == "input" and port not in constants:
                self.keys[port] = port
        for name, (cell, pins) in netlist.instances.items():
            if REGISTER.match(cell):
                self.keys[pins["QN"]] = f"{base_name(name)}.QN"
            elif cell not in functions and cell != "ASSIGN":
                for pin, net in pins.items():
                    if not (net in netlist.driver or netlist.ports.get(net) == "input"):
                        self.keys[net] = f"{name}.{pin}"
        self.memo = {}

    def leaves(self, net, stack=None):
        if net in self.memo:
            return self.memo[net]
        if net in self.keys:
            found = frozenset([self.keys[net]])
        elif net in self.constants or net in ("1'b0", "1'b1") or net not in self.netlist.driver:
            found = frozenset()
        else:
            name, _ = self.netlist.driver[net]
            found = frozenset()
            for pin, input_net in self.netlist.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    found |= self.leaves(input_net)
        self.memo[net] = found
        return found

    # every value of the cone's leaves at once, leaf i taking bit i of the state
    def evaluate(self, net, order):
        width = 1 << len(order)
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for port, level in self.constants.items():
            values[port] = mask if level else 0
        position = {key: index for index, key in enumerate(order)}
        for leaf_net, key in self.keys.items():
            if key in position:
                block = 1 << position[key]
                pattern = ((1 << block) - 1) << block
                length = 2 * block
                while length < width:
                    pattern |= pattern << length
                    length *= 2
                values[leaf_net] = pattern & mask

        def value(net):
            if net in values:
                return values[net]
            if net not in self.netlist.driver:
                values[net] = 0
                return 0
            name, pin = self.netlist.driver[net]
            cell, pins = self.netlist.instances[name]
            if cell == "ASSIGN":
                result = value(pins["A"])
            elif cell not in self.functions:
                result = 0
            else:
                function = self.functions[cell][pin].strip()
                if function in ("0", "1"):
                    result = mask if function == "1" else 0
                else:
                    inputs = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                              if input_pin not in OUTPUT_PINS}
                    result = eval(python_expression(function), {}, {"v": inputs}) & mask
            values[net] = result
            return result

        return value(net)


def point_nets(netlist, functions):
    nets = {}
    for name, (cell, pins) in netlist.instances.items():
        if REGISTER.match(cell):
            nets[f"register {base_name(name)}"] = pins["D"]
        elif cell not in functions and cell != "ASSIGN":
            for pin, net in pins.items():
                if net in netlist.driver or netlist.ports.get(net) == "input":
                    nets[f"pin {name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            nets[f"port {port}"] = port
    return nets


# compare the points that random states found equal over every state of
# their cones, where a cone has few enough leaves
def exhaustive(first, first_functions, second, second_functions, points, constants):
    first_cones = Cones(first, first_functions, constants)
    second_cones = Cones(second, second_functions, constants)
    first_nets = point_nets(first, first_functions)
    second_nets = point_nets(second, second_functions)
    differing = []
    complete = 0
    for point in points:
        if point not in first_nets or point not in second_nets:
            continue
        order = sorted(first_cones.leaves(first_nets[point]) | second_cones.leaves(second_nets[point]))
        if len(order) > EXHAUSTIVE_LEAVES:
            continue
        complete += 1
        if first_cones.evaluate(first_nets[point], order) != second_cones.evaluate(second_nets[point], order):
            differing.append(point)
    return complete, differing


def difference(old, new, functions):
    old_points = {}
    new_points = {}
    for seed in range(PASSES):
        for points, netlist in ((old_points, old), (new_points, new)):
            for point, word in signatures(netlist, functions, seed).items():
                points.setdefault(point, []).append(word)
    added = sorted(point for point in new_points if point not in old_points)
    removed = sorted(point for point in old_points if point not in new_points)
    changed = [point for point in new_points if point in old_points and new_points[point] != old_points[point]]
    alike = [point for point in new_points if point in old_points and point not in changed]
    complete, differing = exhaustive(old, functions, new, functions, alike, {})
    say(f"{complete} of {len(alike)} points that random states found alike compared over every state of their cones")
    return added, removed, sorted(changed + differing)


# read the spare plan
def read_plan(path):
    gates = []
    moves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "move":
                if len(words) != 4:
                    fail(f"{path} line {number}: expected move INSTANCE PIN SIGNAL")
                moves.append((words[1], words[2], words[3]))
                continue
            if len(words) < 4:
                fail(f"{path} line {number}: expected NAME GROUP KIND OUTPUT PIN=SIGNAL ...")
            name, group, kind, output = words[:4]
            inputs = {}
            register = None
            for word in words[4:]:
                if "=" not in word:
                    fail(f"{path} line {number}: \"{word}\" is not PIN=SIGNAL")
                pin, signal = word.split("=", 1)
                if pin == "for":
                    register = signal
                else:
                    inputs[pin] = signal
            if (kind == "sdfh") != (register is not None):
                fail(f"{path} line {number}: a spare flop, and only a flop, names the register it stands for")
            gates.append((number, name, group, kind, output, inputs, register))
    return gates, moves


# find the anchors of the change in the routed top
def find_anchors(routed):
    anchors = {}
    enable_flop = routed.registers.get("u_config_regs.cfg_cache_enable")
    if not enable_flop:
        fail("no register u_config_regs.cfg_cache_enable in the routed top")
    next_net, mux, mux_cell = routed.root_driver(routed.pin_net(enable_flop, "D"))
    if not mux_cell.startswith("AO33"):
        fail(f"the cache enable's next value comes from {mux_cell}, not an AO33")
    anchors["c8_next"] = next_net
    pins = routed.instances[mux][1]
    enable_q = routed.pin_net(enable_flop, "QN")
    data_flop = routed.registers.get("u_ahb_slave.access_write_data[8]")
    data_qn = routed.pin_net(data_flop, "QN")

    def through_inverter(net, source):
        _, name, cell = routed.root_driver(net)
        return cell.startswith("INV") and routed.root(routed.instances[name][1]["A"]) == source

    hold_side = [side for side in "AB" if through_inverter(pins[f"{side}3"], enable_q)]
    data_side = [side for side in "AB" if through_inverter(pins[f"{side}3"], data_qn)]
    if hold_side == data_side or len(hold_side) != 1 or len(data_side) != 1:
        fail("the AO33 of the cache enable is not hold and load terms on pin 3")
    hold_side, data_side = hold_side[0], data_side[0]
    if routed.root(pins[f"{hold_side}1"]) != routed.root(pins[f"{data_side}1"]):
        fail("the AO33's reset terms on pin 1 differ")
    anchors["we_n"] = pins[f"{hold_side}2"]
    anchors["we"] = pins[f"{data_side}2"]
    _, reset_inverter, reset_cell = routed.root_driver(pins[f"{data_side}1"])
    if not reset_cell.startswith("INV"):
        fail(f"the reset term comes from {reset_cell}, not an inverter")
    anchors["rst_act"] = routed.instances[reset_inverter][1]["A"]
    if not through_inverter(anchors["we_n"], routed.root(anchors["we"])):
        fail("the hold term's select is not the inverted load select")

    # the write select is access and write and the CONTROL index
    _, write_gate, write_cell = routed.root_driver(anchors["we"])
    if not write_cell.startswith("AND2"):
        fail(f"the load select comes from {write_cell}, not an AND2")
    index_flops = {routed.pin_net(routed.registers[f"u_ahb_slave.access_index[{bit}]"], "QN") for bit in range(10)}

    def leaves(net, seen):
        net = routed.root(net)
        if net in seen:
            return set()
        seen.add(net)
        if net not in routed.driver:
            return {net}
        name, _ = routed.driver[net]
        cell, cell_pins = routed.instances[name]
        if REGISTER.match(cell):
            return {net}
        found = set()
        for pin, input_net in cell_pins.items():
            if pin not in OUTPUT_PINS:
                found |= leaves(input_net, seen)
        return found

    write_pins = routed.instances[write_gate][1]
    index_side = [pin for pin in ("A", "B") if leaves(write_pins[pin], set()) <= index_flops]
    if len(index_side) != 1:
        fail("no input of the load select decodes the index alone")
    anchors["is_ctrl"] = write_pins[index_side[0]]

    # the read capture enable, from the read data register of bit 12
    for bit in (12, 13, 14, 15):
        flop = routed.registers.get(f"u_config_regs.access_read_data[{bit}]")
        if not flop:
            fail(f"no register u_config_regs.access_read_data[{bit}]")
        anchors[f"dold{bit}"] = routed.pin_net(flop, "D")
        data = routed.registers.get(f"u_ahb_slave.access_write_data[{bit}]")
        anchors[f"wdn{bit}"] = routed.pin_net(data, "QN")
    _, read_mux, read_cell = routed.root_driver(anchors["dold12"])
    if not read_cell.startswith("AO332"):
        fail(f"read data bit 12 comes from {read_cell}, not an AO332")
    read_pins = routed.instances[read_mux][1]
    access = routed.root(read_pins["A1"])
    if routed.root(read_pins["B1"]) != access:
        fail("the read multiplexer's load terms have different enables")
    other_net = write_pins["A" if index_side[0] == "B" else "B"]
    _, access_gate, _ = routed.root_driver(other_net)
    gate_inputs = {routed.root(net) for pin, net in routed.instances[access_gate][1].items() if pin not in OUTPUT_PINS}
    if access not in gate_inputs:
        fail("the read enable is not an input of the write enable")
    anchors["access"] = read_pins["A1"]
    return anchors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-lib", action="append", help="libraries of the routed netlist, for the pre-check")
    arguments = parser.parse_args()

    # take the difference of the two syntheses
    functions = read_functions(arguments.lib)
    say(f"{sum(len(pins) for pins in functions.values())} cell functions from {len(arguments.lib)} libraries")
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    added, removed, changed = difference(old, new, functions)
    say(f"difference over {WIDTH * PASSES} random states: {len(added)} new, {len(removed)} removed, {len(changed)} changed points")
    for title, points in (("new", added), ("removed", removed), ("changed", changed)):
        for point in points:
            say(f"  {title} {point}")

    # hold the plan to the difference
    gates, moves = read_plan(arguments.plan)
    plan_registers = sorted(f"register {gate[6]}" for gate in gates if gate[6])
    new_registers = [point for point in added if point.startswith("register ")]
    if removed or len(added) != len(new_registers):
        fail("the patched synthesis removes points or adds points other than registers")
    if plan_registers != new_registers:
        fail(f"the plan's spare flops stand for {' '.join(plan_registers)}, not for the new {' '.join(new_registers)}")
    plan_registers = len(plan_registers)
    moved = {f"register {base_name(instance)}" if pin == "D" else f"pin {instance}/{pin}" for instance, pin, _ in moves}
    unplanned = [point for point in changed if point not in moved]
    if unplanned:
        fail(f"the plan leaves changed points as they are: {' '.join(unplanned)}")
    unchanged = [point for point in sorted(moved) if point not in changed]
    if unchanged:
        fail(f"the plan moves points that the patch leaves as they are: {' '.join(unchanged)}")
    say(f"the plan covers the difference with {plan_registers} spare flops and {len(moves)} moved pins")

    # resolve anchors and spares in the routed top
    routed = Netlist(arguments.routed)
    anchors = find_anchors(routed)
    for name in sorted(anchors):
        say(f"anchor {name} = {anchors[name]}")
    used = {}
    outputs = {}
    lines = [f"# generated by scripts/eco_changes.py from {arguments.plan}"]
    new_nets = []
    spare_of = {}
    for number, name, group, kind, output, inputs, register in gates:
        index = used.get((group, kind), 0)
        used[(group, kind)] = index + 1
        spare = f"spare_{group}_{kind}_{index}"
        if spare not in routed.instances:
            fail(f"plan line {number}: no spare {spare}")
        spare_of[name] = spare
        cell, pins = routed.instances[spare]
        if kind == "sdfh":
            outputs[output] = pins.get("QN")
            if not outputs[output]:
                fail(f"plan line {number}: {spare} drives no net from QN")
        else:
            outputs[output] = f"eco_{output}"
            new_nets.append((f"eco_{output}", spare, "H" if kind == "tiehi" else "Y"))
    for net, spare, pin in new_nets:
        lines.append(f"net {net}")
        lines.append(f"connect {spare} {pin} {net}")

    def signal(group, name, where):
        if name == "lo":
            return f"spare_{group}_lo"
        if name in outputs:
            return outputs[name]
        if name in anchors:
            return anchors[name]
        fail(f"{where}: no signal {name}")

    for number, name, group, kind, output, inputs, register in gates:
        spare = spare_of[name]
        for pin, name_in in inputs.items():
            net = signal(group, name_in, f"plan line {number}")
            if net == f"spare_{group}_lo":
                continue
            if pin not in routed.instances[spare][1]:
                fail(f"plan line {number}: {spare} has no pin {pin}")
            lines.append(f"connect {spare} {pin} {net}   # {name} {name_in}")
    for instance, pin, name in moves:
        lines.append(f"connect {instance} {pin} {signal('', name, f'move {instance}')}")
    # apply the list to a copy of the routed netlist and compare it with the patched synthesis
    if arguments.check_lib:
        routed_functions = read_functions(arguments.check_lib)
        for line in lines:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "connect":
                instance, pin, net = words[1:4]
                pins = routed.instances[instance][1]
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    routed.driver[net] = (instance, pin)
        renamed = {spare_of[gate[1]]: gate[6] for gate in gates if gate[6]}
        for spare, register in renamed.items():
            routed.instances[register] = routed.instances.pop(spare)
        for name, (cell, pins) in list(routed.instances.items()):
            if cell.startswith("SDF"):
                routed.instances[name] = ("DFF" + cell, {pin: net for pin, net in pins.items() if pin not in ("SE", "SI")})
        routed.driver = {}
        for name, (cell, pins) in routed.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    routed.driver[net] = (name, pin)
        routed.ports["scan_en"] = "constant"
        compared = 0
        failures = []
        for seed in range(PASSES):
            routed_points = signatures(routed, routed_functions, seed, {"scan_en": 0})
            new_points = signatures(new, functions, seed, {"scan_en": 0})
            for point, word in new_points.items():
                if point.startswith("port scan_out"):
                    continue
                if point not in routed_points:
                    failures.append(f"{point} is missing from the changed layout")
                elif routed_points[point] != word:
                    failures.append(f"{point} differs")
                compared += 1
        alike = [point for point in new_points if not point.startswith("port scan_out")
                 and not any(failure.startswith(point + " ") for failure in failures)]
        complete, differing = exhaustive(routed, routed_functions, new, functions, alike, {"scan_en": 0})
        failures += [f"{point} differs over every state of its cone" for point in differing]
        say(f"{complete} points compared over every state of their cones of at most {EXHAUSTIVE_LEAVES} leaves")
        for failure in sorted(set(failures))[:20]:
            say(f"  {failure}")
        if failures:
            fail(f"the changed layout's netlist differs from the patched synthesis at {len(set(failures))} points")
        say(f"the changed layout's netlist equals the patched synthesis at {compared // PASSES} points over "
            f"{WIDTH * PASSES} random states, scan_en at 0")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.out}: {len(new_nets)} new nets, {len(lines) - 1 - len(new_nets)} connections, "
        f"{len(spare_of)} spares")
    say("PASS")


if __name__ == "__main__":
    main()
