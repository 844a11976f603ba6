#!/usr/bin/env python3
# Scan chain trace and shift harness

import argparse
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MAX_CHAIN = 800
PARTITION = "ifu_thread"
THREADS = 4
THREAD_CHAINS = 6

# The top's own chains and their clocks follow the partitions' 24 scan bits.
TOP_CHAINS = {24: "clk", 25: "clk", 26: "clk", 27: "hclk"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


class Failure(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)
    if base.startswith("SDFH"):
        return "scan_flop"
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    if master == PARTITION:
        return "partition"
    if master.startswith("fakeram7_"):
        return "sram"
    return "logic"


def plain(name):
    return name[1:] if name.startswith("\\") else name


# parse structural Verilog
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, headers_only=False):
        self.headers_only = headers_only
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise Failure("netlist ends early")
        if expected is not None and token != expected:
            raise Failure(f"netlist: expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token.startswith("`"):
                continue
            elif token in ("timescale", "celldefine", "endcelldefine"):
                continue
            elif token == "primitive":
                self.skip_to("endprimitive")
        return found

    def range_of(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif self.headers_only:
                if token == "specify":
                    self.skip_to("endspecify")
                elif token != ";":
                    self.skip_to(";")
            elif token in ("wire", "reg", "logic", "tri", "supply0", "supply1", "parameter",
                           "localparam", "specify", "initial", "always", "always_ff",
                           "always_latch", "always_comb", "genvar", "integer", "function", "task"):
                self.skip_block(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("not", "buf", "and", "or", "nand", "nor", "xor", "xnor", "bufif0", "bufif1"):
                self.skip_to(";")
            else:
                self.instance(module, token)

    def skip_parenthesis_after(self, token):
        self.take(token)
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def skip_block(self, token):
        ends = {"specify": "endspecify", "function": "endfunction", "task": "endtask"}
        if token in ends:
            self.skip_to(ends[token])
        elif token in ("initial", "always", "always_ff", "always_latch", "always_comb"):
            raise Failure(f"behavioural code where a netlist was expected ({token})")
        else:
            self.skip_to(";")

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while True:
            token = self.take()
            if token == ")":
                return
            if token == ",":
                continue
            if token in ("input", "output", "inout"):
                direction = token
                width = None
                continue
            if token in ("wire", "logic", "reg"):
                continue
            if token == "[":
                self.at -= 1
                width = self.range_of()
                continue
            name = plain(token)
            module.ports.append(name)
            if direction:
                module.direction[name] = direction
                module.range[name] = width

    def declaration(self, module, direction):
        width = None
        while True:
            token = self.take()
            if token == ";":
                return
            if token in (",", "wire", "logic", "reg"):
                continue
            if token == "[":
                self.at -= 1
                width = self.range_of()
                continue
            name = plain(token)
            module.direction[name] = direction
            module.range[name] = width

    def expression(self):
        token = self.take()
        if token == "{":
            parts = []
            while True:
                parts.append(self.expression())
                token = self.take()
                if token == "}":
                    return ("concat", parts)
                if token != ",":
                    raise Failure(f"netlist: unexpected '{token}' in a concatenation")
        if CONSTANT.fullmatch(token):
            return ("constant", token)
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", name, high, low)
        return ("name", name)

    def instance(self, module, master):
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        name = plain(self.take())
        self.take("(")
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise Failure(f"netlist: instance {name} of {master} is not connected by name")
            pin = plain(self.take())
            self.take("(")
            if self.peek() == ")":
                self.take(")")
                continue
            pins[pin] = self.expression()
            self.take(")")
        self.take(";")
        module.instances.append((plain(master), name, pins))


def bits_of(expression, ranges):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(part, ranges)]
    if kind == "constant":
        size, base, digits = CONSTANT.fullmatch(expression[1]).groups()
        value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
        return [f"const{(value >> index) & 1}" for index in reversed(range(int(size)))]
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    width = ranges.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def pin_bits(pin, width):
    if width is None:
        return [pin]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{pin}[{index}]" for index in range(high, low + step, step)]


# connect the nets of one level
class Level:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        ranges = dict(module.range)
        for left, right in module.assigns:
            left_bits = bits_of(left, ranges)
            right_bits = bits_of(right, ranges)
            if len(left_bits) != len(right_bits):
                raise Failure(f"assign of unequal widths in {module.name}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

        self.loads = {}
        self.drivers = {}
        self.pins = {}
        self.masters = {}
        for master, name, pins in module.instances:
            self.masters[name] = master
            cell = library.get(master)
            if cell is None:
                raise Failure(f"no model for {master} (instance {name})")
            connected = {}
            for pin, expression in pins.items():
                bits = bits_of(expression, ranges)
                names = pin_bits(pin, cell.range.get(pin))
                if len(bits) != len(names):
                    raise Failure(f"{name}.{pin}: {len(bits)} bits on a {len(names)}-bit pin")
                direction = cell.direction.get(pin)
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} (instance {name})")
                for pin_name, bit in zip(names, bits):
                    net = self.find(bit)
                    connected[pin_name] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin_name))
            self.pins[name] = connected

        self.port_of = {}
        for port, direction in module.direction.items():
            if port not in module.ports:
                continue
            for bit in pin_bits(port, module.range.get(port)):
                net = self.find(bit)
                self.port_of.setdefault(net, []).append(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("", bit))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if a.startswith("const"):
                a, b = b, a
            self.parent[a] = b

    def port_net(self, bit):
        return self.find(bit)

    def kind(self, instance):
        return cell_kind(self.masters[instance])

    # find the next links of a chain from a net
    def next_links(self, net, parity):
        found = []
        seen = set()
        stack = [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_of.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", int(bit[9:-1]), parity))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pins[instance].get("Y")
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
                elif kind == "partition" and pin.startswith("scan_in["):
                    found.append(("partition", instance, int(pin[8:-1]), parity))
        return found

    # find the port behind a clock or enable net, through buffers and clock gates
    def source_port(self, net):
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "":
                return pin
            kind = self.kind(instance)
            if kind in ("buffer", "inverter") and pin == "Y":
                net = self.pins[instance].get("A")
            elif kind == "clock_gate" and pin == "GCLK":
                net = self.pins[instance].get("CLK")
            else:
                return None
            if net is None:
                return None
        return None


# follow one chain from scan_in to scan_out
def trace(level, chain, summaries, problems, reached):
    net = level.port_net(f"scan_in[{chain}]")
    parity = 0
    flops = reached.setdefault(chain, [])
    clocks = set()
    partitions = []
    visited = set()
    while True:
        links = level.next_links(net, parity)
        if not links:
            problems.append(f"chain {chain} is broken after {len(flops)} flops"
                            f" ({flops[-1] if flops else 'scan_in'} reaches no scan input or scan_out)")
            return None
        if len(links) > 1:
            names = ", ".join(str(link[1]) for link in links[:4])
            problems.append(f"chain {chain} forks after {len(flops)} flops into {names}")
            return None
        link = links[0]
        if link[0] == "port":
            if link[1] != chain:
                problems.append(f"chain {chain} comes out at scan_out[{link[1]}]")
                return None
            return {"length": len(flops), "parity": link[2], "clocks": clocks, "partitions": partitions,
                    "flops": flops}
        if link[0] == "flop":
            instance = link[1]
            if instance in visited:
                problems.append(f"chain {chain} loops back to {instance}")
                return None
            visited.add(instance)
            flops.append(instance)
            pins = level.pins[instance]
            clocks.add(level.source_port(pins["CLK"]) or f"logic at {instance}")
            enable = level.source_port(pins["SE"]) if "SE" in pins else None
            if enable != "scan_en":
                problems.append(f"chain {chain}: {instance} takes SE from {enable or 'logic'}, not scan_en")
            parity = link[2] ^ 1
            net = pins.get("QN")
            if net is None:
                problems.append(f"chain {chain}: {instance} has no QN connection")
                return None
            continue
        _, instance, inner, parity = link
        summary = summaries.get(inner)
        if summary is None:
            problems.append(f"chain {chain} enters {instance}.scan_in[{inner}], which has no chain")
            return None
        pins = level.pins[instance]
        clock = level.source_port(pins["clk"]) or f"logic at {instance}.clk"
        clocks.add(clock)
        enable = level.source_port(pins["scan_en"])
        if enable != "scan_en":
            problems.append(f"chain {chain}: {instance}.scan_en comes from {enable or 'logic'}")
        partitions.append((instance, inner))
        flops.extend(f"{instance}/{index}" for index in range(summary["length"]))
        parity ^= summary["parity"]
        net = pins.get(f"scan_out[{inner}]")
        if net is None:
            problems.append(f"chain {chain}: {instance}.scan_out[{inner}] is not connected")
            return None


def trace_level(level, chains, summaries, expected_clock):
    problems = []
    results = {}
    reached = {}
    for chain in chains:
        result = trace(level, chain, summaries, problems, reached)
        if result is None:
            continue
        clocks = sorted(result["clocks"])
        want = expected_clock(chain)
        note = ""
        if result["partitions"]:
            note = ", through " + ", ".join(f"{name}.scan_in[{inner}]" for name, inner in result["partitions"])
        say(f"chain {chain}: {result['length']} flops, {'inverting' if result['parity'] else 'upright'},"
            f" clock {'/'.join(clocks) or 'none'}{note}")
        if result["length"] == 0:
            problems.append(f"chain {chain} holds no flop")
        if result["length"] > MAX_CHAIN:
            problems.append(f"chain {chain} holds {result['length']} flops, more than {MAX_CHAIN}")
        if len(clocks) > 1:
            problems.append(f"chain {chain} mixes clocks {', '.join(clocks)}")
        elif clocks and clocks[0] != want:
            problems.append(f"chain {chain} is on {clocks[0]}, expected {want}")
        results[chain] = result
    on_chains = {flop for flops in reached.values() for flop in flops}
    off = [name for name, master in level.masters.items()
           if cell_kind(master) == "scan_flop" and name not in on_chains]
    if off:
        problems.append(f"{len(off)} scan flops are on no chain, such as {off[0]}")
    return results, problems


# map kit models to the netlist's cell names
def cell_library(flow_home, models):
    stdcell = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(stdcell.glob("asap7sc7p5t_*.v"))
    if not kit_files:
        raise Failure(f"no cell models in {stdcell}")
    kit = {}
    for path in kit_files + [stdcell / "empty.v"]:
        kit.update(Parser(path.read_text(), headers_only=True).modules())
    project = {}
    for path in sorted(Path(models).glob("*.sv")):
        project.update(header_of_model(path))
    return kit_files, kit, project


def header_of_model(path):
    found = {}
    text = COMMENT.sub(" ", path.read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
        module = Module(match.group(1))
        for port in re.finditer(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)",
                                match.group(2)):
            direction, high, low, name = port.groups()
            module.ports.append(name)
            module.direction[name] = direction
            module.range[name] = (int(high), int(low)) if high is not None else None
        found[module.name] = module
    return found


def write_cells(path, kit, project):
    # Flops get 10 ps from clock to output so that a zero-delay clock tree cannot race the chain.
    lines = ["// Kit cell models under the LVT and SLVT names", "", "`timescale 1ns/1ps", ""]
    library = dict(project)
    for name, module in sorted(kit.items()):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        base = name[: -len("_R")]
        for suffix in ("L", "SL"):
            alias = f"{base}_{suffix}"
            if alias in project:
                continue
            library[alias] = module
            lines.append(f"module {alias} ({', '.join(module.ports)});")
            for port in module.ports:
                lines.append(f"  {module.direction[port]} {port};")
            if module.ports:
                sequential = cell_kind(alias) == "scan_flop" or base.startswith("DFF")
                connections = []
                for port in module.ports:
                    if sequential and module.direction[port] == "output":
                        lines.append(f"  wire {port}_cell;")
                        lines.append(f"  assign #0.01 {port} = {port}_cell;")
                        connections.append(f".{port}({port}_cell)")
                    else:
                        connections.append(f".{port}({port})")
                lines.append(f"  {name} kit_cell ({', '.join(connections)});")
            lines.append("endmodule")
            lines.append("")
    Path(path).write_text("\n".join(lines))
    return library


# write the harness
def sv_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_harness(path, design, results, chains, srams, seed, top):
    cycles = 2 * max(result["length"] for result in results.values()) + 16
    count = len(chains)
    lengths = ", ".join(str(results[chain]["length"]) for chain in chains)
    parities = ", ".join(str(results[chain]["parity"]) for chain in chains)
    bits = ", ".join(str(chain) for chain in chains)
    lines = [
        "// Scan shift harness",
        "",
        "`timescale 1ns/1ps",
        "",
        "module ifu_scan_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int BIT [CHAINS] = '{{{bits}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit PARITY [CHAINS] = '{{{parities}}};",
        "",
    ]
    clocks = [port for port in ("clk", "hclk") if port in design.direction]
    held_high = {"scan_en", "test_mode", "rst_n", "hresetn"}
    connections = []
    for port in design.ports:
        width_of = design.range.get(port)
        declared = f"[{width_of[0]}:{width_of[1]}] " if width_of else ""
        if design.direction[port] == "input":
            start = "'1" if port in held_high else "'0"
            lines.append(f"  logic {declared}{port} = {start};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines += [
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  bit stream [CHAINS][CYCLES];",
        "  int mismatches [CHAINS];",
        "  int compared;",
        "  int sram_faults;",
        "  int seed;",
        "",
        "  // flag an SRAM enable that is not low during shift",
        "  task automatic check_srams(input string when);",
    ]
    for instance in srams:
        reference = "dut." + ".".join(sv_name(part) for part in instance)
        label = "/".join(instance)
        lines += [
            f"    if (scan_en && {reference}.ce_in !== 1'b0) begin",
            "      sram_faults++;",
            "      if (sram_faults <= 10)",
            f"        $error(\"scan: ce_in of {label} is %b during shift, %s\", {reference}.ce_in, when);",
            "    end",
        ]
    lines += [
        "  endtask",
        "",
        "  initial begin",
        f"    seed = {seed};",
        "    void'($value$plusargs(\"seed=%d\", seed));",
        "    void'($urandom(seed));",
        "",
        "    // draw one bit stream a chain",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int cycle = 0; cycle < CYCLES; cycle++)",
        "        stream[chain][cycle] = $urandom_range(1, 0);",
        f"    $display(\"scan: {top}, %0d chains, %0d shift cycles of 10 ns, seed %0d\", CHAINS, CYCLES, seed);",
        "",
        "    // shift, comparing each scan_out once its chain is full",
        "    #1;",
        "    check_srams(\"before the first edge\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[BIT[chain]] = stream[chain][cycle];",
        "      #4;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [
        "      #1;",
        "      check_srams($sformatf(\"clock high in cycle %0d\", cycle));",
        "      #4;",
    ]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "      #1;",
        "      check_srams($sformatf(\"clock low in cycle %0d\", cycle));",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        int shifted;",
        "        logic expected;",
        "        shifted = cycle + 1 - LENGTH[chain];",
        "        if (shifted < 0)",
        "          continue;",
        "        expected = stream[chain][shifted] ^ PARITY[chain];",
        "        compared++;",
        "        if (scan_out[BIT[chain]] !== expected) begin",
        "          mismatches[chain]++;",
        "          if (mismatches[chain] <= 3)",
        "            $error(\"scan: chain %0d, cycle %0d: scan_out is %b, expected %b (bit %0d of the stream)\",",
        "                   BIT[chain], cycle, scan_out[BIT[chain]], expected, shifted);",
        "        end",
        "      end",
        "      if ((cycle + 1) % 200 == 0)",
        "        $display(\"scan: cycle %0d of %0d, %0d bits compared\", cycle + 1, CYCLES, compared);",
        "    end",
        "",
        "    // report each chain",
        "    begin",
        "      int failed;",
        "      failed = 0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        $display(\"scan: chain %0d, %0d flops, %0d mismatches\", BIT[chain], LENGTH[chain], mismatches[chain]);",
        "        if (mismatches[chain] > 0)",
        "          failed++;",
        "      end",
        "      if (failed > 0 || sram_faults > 0)",
        f"        $fatal(1, \"scan: FAIL {top}: %0d of %0d chains shift wrongly, %0d SRAM enable faults\",",
        "               failed, CHAINS, sram_faults);",
        f"      $display(\"scan: PASS {top}: %0d chains, %0d bits compared, no SRAM enabled\", CHAINS, compared);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def srams_of(level, prefix=()):
    return [prefix + (name,) for name, master in level.masters.items() if cell_kind(master) == "sram"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=[PARTITION, "ifu_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        kit_files, kit, project = cell_library(flow_home, PROJECT / "models")
        library = write_cells(out / "cells.v", kit, project)
        say(f"{len(library)} cell models, kit models from {kit_files[0].parent}")

        # trace the partition chains
        netlists = []
        partition_path = arguments.netlist if arguments.top == PARTITION else arguments.partition_netlist
        if not partition_path or not Path(partition_path).is_file():
            raise Failure(f"no partition netlist {partition_path}")
        say(f"reading {partition_path}")
        modules = Parser(Path(partition_path).read_text()).modules()
        if PARTITION not in modules:
            raise Failure(f"{partition_path} holds no module {PARTITION}")
        partition = modules[PARTITION]
        partition_level = Level(partition, library)
        netlists.append(partition_path)
        say(f"{PARTITION}: {len(partition.instances)} instances,"
            f" {sum(1 for master in partition_level.masters.values() if cell_kind(master) == 'scan_flop')} scan flops")
        summaries, problems = trace_level(partition_level, range(THREAD_CHAINS), {}, lambda chain: "clk")
        problems = [f"{PARTITION}: {text}" for text in problems]

        if arguments.top == PARTITION:
            design = partition
            results = summaries
            chains = list(range(THREAD_CHAINS))
            srams = srams_of(partition_level)
        else:
            # trace the top chains through the partitions
            if not Path(arguments.netlist).is_file():
                raise Failure(f"no top netlist {arguments.netlist}")
            say(f"reading {arguments.netlist}")
            top_modules = Parser(Path(arguments.netlist).read_text()).modules()
            if "ifu_top" not in top_modules:
                raise Failure(f"{arguments.netlist} holds no module ifu_top")
            library[PARTITION] = partition
            design = top_modules["ifu_top"]
            top_level = Level(design, library)
            netlists.append(arguments.netlist)
            threads = sorted(name for name, master in top_level.masters.items() if master == PARTITION)
            say(f"ifu_top: {len(design.instances)} instances, partitions {', '.join(threads)}")
            if threads != [f"u_thread{index}" for index in range(THREADS)]:
                problems.append(f"ifu_top: partitions {threads}, expected u_thread0 to u_thread3")
            chains = list(range(THREADS * THREAD_CHAINS)) + sorted(TOP_CHAINS)
            results, top_problems = trace_level(top_level, chains, summaries,
                                                lambda chain: TOP_CHAINS.get(chain, "clk"))
            problems += [f"ifu_top: {text}" for text in top_problems]
            for chain, result in results.items():
                if chain in TOP_CHAINS:
                    if result["partitions"]:
                        problems.append(f"ifu_top: chain {chain} runs through a partition")
                    continue
                want = (f"u_thread{chain // THREAD_CHAINS}", chain % THREAD_CHAINS)
                if result["partitions"] != [want]:
                    problems.append(f"ifu_top: chain {chain} runs through {result['partitions']},"
                                    f" expected {want[0]}.scan_in[{want[1]}]")
            srams = srams_of(top_level)
            for thread in threads:
                srams += srams_of(partition_level, (thread,))

        # check the plan's chains
        missing = [chain for chain in chains if chain not in results]
        if missing:
            problems.append(f"{arguments.top}: no complete chain at scan bits {missing}")
        if not srams:
            problems.append(f"{arguments.top}: no SRAM found to watch")
        if problems:
            for text in problems:
                say(f"error: {text}")
            raise Failure(f"{len(problems)} chain faults")
        longest = max(result["length"] for result in results.values())
        say(f"{len(chains)} chains traced, longest {longest} flops,"
            f" {len(srams)} SRAM enables watched")

        # write the harness and its file list
        write_harness(out / "ifu_scan_tb.sv", design, results, chains, srams, arguments.seed, arguments.top)
        files = [str(path) for path in kit_files] + [str(out / "cells.v")]
        files += [str(path) for path in sorted((PROJECT / "models").glob("*.sv"))]
        files += [str(Path(path).resolve()) for path in netlists] + [str(out / "ifu_scan_tb.sv")]
        (out / "files.f").write_text("\n".join(files) + "\n")
        say(f"harness written to {out}")
    except Failure as error:
        say(f"FAIL {arguments.top}: {error}")
        (out / "files.f").unlink(missing_ok=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
