#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
MACRO_DIRS = [os.path.join(PROJECT, "rtl", "macros"), os.path.join(FLOW_HOME, "platforms", "asap7", "verilog")]
BENCH = os.path.join(PROJECT, "tests", "scan", "shift_bench.v")
WRITE_NETLIST = os.path.join(PROJECT, "tests", "scan", "write_netlist.tcl")

LEVELS = ("mcs_lane", "mcs_surface", "lobelia_mcs")
PARTITIONS = ("mcs_lane", "mcs_surface")

# The top's chains 0 to 19 pass through the partitions on clk; its own chains come from its SCAN_CHAINS
PARTITION_CHAINS = "clk {%s}" % " ".join(str(chain) for chain in range(20))

# Synchronizer first stages stay plain flops, off the chains
FIRST_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?(\$|$)")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"

# The kit's models have no delays, so a flop's new output could reach the next flop within the same
# time step as a clock edge delayed only by buffer delta cycles. Give each flop this clock-to-output
# delay, in ns, so that every flop samples before any output moves.
CLOCK_TO_OUTPUT = "0.01"

# Walking pattern: a lone one after gaps of 1 to 8 zeros, then the complement
WALKING = [bit for gap in range(1, 9) for bit in [1] + [0] * gap]
WALKING += [1 - bit for bit in WALKING]
RANDOM_BITS = 64


class CheckError(Exception):
    pass


def log(text=""):
    print(text, flush=True)


# Netlist reading

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            tokens.append((kind, match.group(kind)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.alias = {}
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.alias[second] = first


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {token[1]!r} "
                             f"near token {self.index}")
        self.index += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: expected a name, found {value!r} near token {self.index}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise CheckError(f"{self.path}: expected an index, found {value!r}")
        return int(value)

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            kind, value = self.take()
            if value == "module":
                modules.append(self.module())
            elif value == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
        return modules

    def module(self):
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    width = self.optional_range()
                    name = self.identifier()
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
                    module.port_order.append(name)
                elif kind in ("name", "escaped") and value not in ("wire", "reg"):
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise CheckError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        width = self.optional_range()
        while True:
            name = self.identifier()
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)
            value = self.take()[1]
            if value == ";":
                return
            if value != ",":
                raise CheckError(f"{self.path}: bad declaration in module {module.name}")

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.identifier()
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin.lstrip("\\")] = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
            else:
                pins[position] = self.expression()
            position += 1
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self):
        """Return a list of parts: (name, msb, lsb) with None for a whole net, or a constant's bits."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take()[1] == "}":
                    return parts
        if kind == "number":
            self.take()
            return [("'", constant_bits(value))]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            return [(name, msb, lsb)]
        return [(name, None, None)]


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in bits]


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "'":
            bits.extend(part[1])
            continue
        name, msb, lsb = part
        if msb is None:
            bits.extend(module.bits(name))
        else:
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        log(f"Reading {path}")
        with open(path) as handle:
            text = handle.read()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined in {modules[module.name].path} and {path}")
            modules[module.name] = module
    return modules


# Cell library

class Library:
    """Port directions and roles of the kit's cells and of the SRAM models."""

    def __init__(self):
        self.ports = {}
        self.role = {}
        self.text = {}
        self.primitives = {}
        for name in sorted(os.listdir(STDCELL_DIR)):
            if name.endswith(".v") and name != "dff.v":
                self.read(os.path.join(STDCELL_DIR, name))
        if not self.ports:
            raise CheckError(f"no cell models in {STDCELL_DIR}")

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            self.primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    ports[port.strip()] = direction
            self.ports[name] = ports
            self.text[name] = match.group(0)
            gates = re.findall(r"^\s*(buf|not)\s*\(\s*Y\s*,\s*A\s*\)\s*;", body, re.M)
            if set(ports) == {"A", "Y"} and len(gates) == 1:
                self.role[name] = "buffer" if gates[0] == "buf" else "inverter"
            elif {"SI", "SE"} <= set(ports) and ({"QN", "Q"} & set(ports)):
                self.role[name] = "scan_flop"
            elif "altos_dff" in body:
                self.role[name] = "flop"

    def base(self, master):
        match = re.match(r"(.*_ASAP7_75t_)(L|R|SL)$", master)
        if match:
            return match.group(1) + "R"
        return master

    def known(self, master):
        return self.base(master) in self.ports

    def direction(self, master, pin):
        return self.ports.get(self.base(master), {}).get(pin)

    def role_of(self, master):
        return self.role.get(self.base(master))

    def write_models(self, masters, path):
        """Write the models of the given cells, each threshold voltage a renamed copy of the kit's."""
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/10ps\n\n")
            for text in self.primitives.values():
                handle.write(text + "\n\n")
            for master in sorted(masters):
                base = self.base(master)
                text = re.sub(r"^module\s+\w+", f"module {master}", self.text[base], count=1)
                if self.role.get(base) in ("flop", "scan_flop"):
                    text, count = re.subn(r"^(\s*)buf\s*\(\s*(QN?)\s*,", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,",
                                          text, count=1, flags=re.M)
                    if count != 1:
                        raise CheckError(f"cannot find the output of the model of {base}")
                handle.write(text + "\n\n")


def read_macro_ports(path):
    """Port directions of a behavioral SRAM model."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, name in re.findall(r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        ports[name] = direction
    return ports


def find_macro_model(name):
    for folder in MACRO_DIRS:
        for suffix in (".v", ".sv"):
            path = os.path.join(folder, name + suffix)
            if os.path.isfile(path):
                return path
    return None


# Netlist graph

class Design:
    def __init__(self, modules, top, library):
        if top not in modules:
            raise CheckError(f"module {top} not found in the netlists")
        self.modules = modules
        self.top = top
        self.library = library
        self.macros = {}
        self.leaf_masters = set()
        self.used = set()
        self.collect(top)
        for name in self.used:
            self.connect(self.modules[name])

    def collect(self, name):
        if name in self.used:
            return
        self.used.add(name)
        for master, instance, pins in self.modules[name].instances:
            if master in self.modules:
                self.collect(master)
            elif self.library.known(master):
                self.leaf_masters.add(master)
            elif master not in self.macros:
                path = find_macro_model(master)
                if path is None:
                    raise CheckError(f"no model for {master} (instance {instance} in {name})")
                self.macros[master] = (path, read_macro_ports(path))

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin.split("[")[0])
        if master in self.macros:
            return self.macros[master][1].get(pin.split("[")[0])
        return self.library.direction(master, pin)

    def pin_bits(self, module, master, instance, pins):
        """Map each pin bit of an instance to a net of the parent."""
        result = {}
        for pin, parts in pins.items():
            bits = expand(module, parts)
            if master in self.modules:
                child = self.modules[master]
                if isinstance(pin, int):
                    pin = child.port_order[pin]
                names = child.bits(pin)
            elif master in self.macros and len(bits) > 1:
                names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            else:
                names = [pin]
            if len(names) != len(bits):
                raise CheckError(f"{module.name}: pin {pin} of {instance} has {len(bits)} bits, wanted {len(names)}")
            result.update(zip(names, bits))
        return result

    def connect(self, module):
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for first, second in zip(left_bits, right_bits):
                module.join(first, second)
        module.connections = []
        for index, (master, instance, pins) in enumerate(module.instances):
            bits = self.pin_bits(module, master, instance, pins)
            module.connections.append(bits)
            for pin, net in bits.items():
                net = module.find(net)
                direction = self.pin_direction(master, pin)
                if direction is None:
                    raise CheckError(f"{module.name}: {master} has no pin {pin} (instance {instance})")
                if direction == "output":
                    module.drivers[net] = (index, pin)
                else:
                    module.loads.setdefault(net, []).append((index, pin))


# Chain tracing

class Tracer:
    def __init__(self, design):
        self.design = design
        self.memo = {}

    def role(self, master):
        if master in self.design.modules or master in self.design.macros:
            return None
        return self.design.library.role_of(master)

    def scan_outputs(self, module):
        if not hasattr(module, "scan_outputs"):
            module.scan_outputs = {}
            for bit in module.bits(SCAN_OUT):
                module.scan_outputs.setdefault(module.find(bit), []).append(bit)
        return module.scan_outputs

    def endpoints(self, module, net, parity, seen):
        """Chain steps on a net: scan inputs of flops, scan ports of partitions, and this level's scan outputs."""
        net = module.find(net)
        if net in seen:
            return []
        seen.add(net)
        found = [("port", bit, parity) for bit in self.scan_outputs(module).get(net, [])]
        for index, pin in module.loads.get(net, []):
            master = module.instances[index][0]
            role = self.role(master)
            if role == "scan_flop" and pin == "SI":
                found.append(("flop", index, parity))
            elif role in ("buffer", "inverter") and pin == "A":
                output = module.connections[index].get("Y")
                if output is not None:
                    found.extend(self.endpoints(module, output, parity ^ (role == "inverter"), seen))
            elif master in self.design.modules and pin.startswith(SCAN_IN + "["):
                found.append(("child", (index, pin), parity))
        return found

    def trace(self, module_name, start):
        """Follow a chain from an input port bit to a scan output port bit of the same module."""
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.design.modules[module_name]
        result = {"flops": [], "parity": 0, "exit": None, "error": None}
        net = start
        parity = 0
        visited = set()
        while True:
            found = self.endpoints(module, net, 0, set())
            if len(found) != 1:
                where = result["flops"][-1] if result["flops"] else start
                if not found:
                    result["error"] = f"chain ends after {where} in {module_name}"
                else:
                    result["error"] = f"chain forks after {where} in {module_name} to {len(found)} loads"
                break
            kind, item, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                result["exit"] = item
                break
            if kind == "flop":
                if item in visited:
                    result["error"] = f"chain loops at {module.instances[item][1]} in {module_name}"
                    break
                visited.add(item)
                result["flops"].append((item,))
                outputs = module.connections[item]
                net = outputs.get("QN", outputs.get("Q"))
                parity ^= "QN" in outputs
                if net is None:
                    result["error"] = f"{module.instances[item][1]} drives nothing"
                    break
                continue
            index, pin = item
            master, instance, _ = module.instances[index]
            inner = self.trace(master, pin)
            result["flops"].extend((index,) + flop for flop in inner["flops"])
            parity ^= inner["parity"]
            if inner["error"]:
                result["error"] = f"in {instance}: {inner['error']}"
                break
            net = module.connections[index].get(inner["exit"])
            if net is None:
                result["error"] = f"{inner['exit']} of {instance} is not connected"
                break
        result["parity"] = parity
        self.memo[key] = result
        return result

    def flops(self, module_name, role, path=()):
        """Index paths of the flops of one role below a module."""
        module = self.design.modules[module_name]
        found = []
        for index, (master, _, _) in enumerate(module.instances):
            if master in self.design.modules:
                found.extend(self.flops(master, role, path + (index,)))
            elif self.role(master) == role:
                found.append(path + (index,))
        return found

    def name(self, path):
        module = self.design.modules[self.design.top]
        names = []
        for index in path:
            master, instance, _ = module.instances[index]
            names.append(instance)
            module = self.design.modules.get(master)
        return "/".join(names)

    def clock_root(self, path):
        """Follow a flop's clock pin back through buffers and gates to a port of the level."""
        modules = [self.design.modules[self.design.top]]
        for index in path[:-1]:
            modules.append(self.design.modules[modules[-1].instances[index][0]])
        instances = list(path[:-1])
        module = modules[-1]
        net = module.connections[path[-1]].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            net = module.find(net)
            if module.directions.get(net.split("[")[0]) == "input":
                if len(modules) == 1:
                    return net
                modules.pop()
                module = modules[-1]
                net = module.connections[instances.pop()].get(net)
                continue
            driver = module.drivers.get(net)
            if driver is None:
                return None
            inputs = module.connections[driver[0]]
            net = inputs.get("CLK", inputs.get("A"))
        return None


# Chain list

def parse_chains(text):
    """Read "clock {chains} clock {chains}" as in the flow's SCAN_CHAINS."""
    chains = {}
    for clock, numbers in re.findall(r"(\S+)\s*\{([^}]*)\}", text):
        for number in numbers.split():
            if int(number) in chains and chains[int(number)] != clock:
                raise CheckError(f"chain {number} is listed on {chains[int(number)]} and {clock}")
            chains[int(number)] = clock
    if not chains:
        raise CheckError(f"no chains in {text!r}")
    return chains


def default_chains(level):
    if level == "lobelia_mcs":
        return f"{PARTITION_CHAINS} {config_chains(level)}"
    return config_chains(level)


def config_chains(level):
    path = os.path.join(PROJECT, "flow", level, "config.mk")
    with open(path) as handle:
        match = re.search(r"^\s*export\s+SCAN_CHAINS\s*[:?]?=\s*(.*?)\s*$", handle.read(), re.M)
    if not match:
        raise CheckError(f"{path} sets no SCAN_CHAINS")
    return match.group(1)


def stitch_lengths(path):
    lengths = {}
    with open(path) as handle:
        for match in re.finditer(r"Scan stitch: chain (\d+) on (\S+) has (\d+) flops", handle.read()):
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise CheckError(f"no chain lengths in {path}")
    return lengths


# Simulation

def streams(chains, cycles):
    result = {}
    for chain in chains:
        generator = random.Random(1000 + chain)
        bits = WALKING + [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
        bits += [0] * (cycles - len(bits))
        result[chain] = bits
    return result


def write_bench_files(design, chains, cycles, stream, folder):
    top = design.modules[design.top]
    width = len(top.bits(SCAN_IN))
    clocks = sorted(set(chains.values()))
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for chain in chains:
                word[width - 1 - chain] = str(stream[chain][cycle])
            handle.write("".join(word) + "\n")
    lines = [f"localparam SCAN_WIDTH = {width};", f"localparam CYCLES = {cycles};",
             f"localparam OUT_WIDTH = {len(top.bits(SCAN_OUT))};",
             "reg clock;", "reg [SCAN_WIDTH-1:0] scan_in;", "wire [OUT_WIDTH-1:0] scan_out;",
             f"{design.top} dut ("]
    connections = []
    for name in top.port_order:
        direction = top.directions.get(name)
        if name in clocks:
            connections.append(f"  .{name}(clock)")
        elif name == SCAN_ENABLE:
            connections.append(f"  .{name}(1'b1)")
        elif name in (SCAN_IN, SCAN_OUT):
            connections.append(f"  .{name}({name})")
        elif direction == "input":
            connections.append(f"  .{name}({len(top.bits(name))}'d0)")
        else:
            connections.append(f"  .{name}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(folder, "shift_dut.vh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_tool(command, log_path):
    log(f"  $ {' '.join(command[:3])} ... > {log_path}")
    with open(log_path, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def simulate(design, library, netlists, chains, cycles, stream, folder):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    models = os.path.join(folder, "cells.v")
    library.write_models(design.leaf_masters, models)
    write_bench_files(design, chains, cycles, stream, folder)
    sources = netlists + [models] + sorted({path for path, _ in design.macros.values()}) + [BENCH]
    binary = os.path.join(folder, "shift_bench.vvp")
    started = time.time()
    log(f"Compiling {len(design.leaf_masters)} cell models, {len(design.macros)} macro models and the bench")
    if run_tool(["iverilog", "-g2012", "-o", binary, "-s", "shift_bench", "-I", folder] + sources,
                os.path.join(folder, "compile.log")):
        raise CheckError(f"iverilog failed, see {folder}/compile.log")
    log(f"Shifting {cycles} cycles ({time.time() - started:.0f} s to compile)")
    started = time.time()
    observed_path = os.path.join(folder, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    if run_tool(["vvp", "-n", binary, f"+stimulus={folder}/stimulus.mem", f"+observed={observed_path}"],
                os.path.join(folder, "simulate.log")):
        raise CheckError(f"vvp failed, see {folder}/simulate.log")
    if not os.path.exists(observed_path):
        raise CheckError(f"the bench wrote no {observed_path}")
    with open(observed_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    log(f"Simulated in {time.time() - started:.0f} s")
    if len(observed) != cycles:
        raise CheckError(f"the bench wrote {len(observed)} cycles, wanted {cycles}")
    return observed


def compare(observed, chain, length, parity, stream):
    width = len(observed[0])
    column = [row[width - 1 - chain] for row in observed]
    segments = {"walking": (0, len(WALKING)), "random": (len(WALKING), len(WALKING) + RANDOM_BITS)}
    results = {}
    for name, (first, last) in segments.items():
        wrong = 0
        for position in range(first, last):
            expected = str(stream[position] ^ parity)
            wrong += column[position + length] != expected
        results[name] = wrong
    known = next((cycle for cycle, value in enumerate(column) if value in "01"), None)
    found = None
    if any(results.values()):
        pattern_length = len(WALKING) + RANDOM_BITS
        for delay in range(len(column) - pattern_length + 1):
            for flip in (0, 1):
                if all(column[delay + position] == str(stream[position] ^ flip) for position in range(pattern_length)):
                    found = (delay, flip)
                    break
            if found:
                break
    return results, known, found


# Level runs

def level_paths(build, level):
    base = os.path.join(build, level, "results", "asap7", level, "base")
    return base, os.path.join(build, level, "logs", "asap7", level, "base")


def latest_database(base):
    """Take the last stage's database, passing over one left older than the stage before it."""
    chosen = None
    for stage in ("3_place", "4_cts", "5_route", "6_final"):
        path = os.path.join(base, stage + ".odb")
        if not os.path.isfile(path):
            continue
        if chosen and os.path.getmtime(path) < os.path.getmtime(chosen):
            log(f"Passing over {path}, older than {os.path.basename(chosen)}")
            continue
        chosen = path
    return chosen


def level_netlist(build, level, folder):
    """Take the final netlist, or write one from the latest database."""
    base, _ = level_paths(build, level)
    database = latest_database(base)
    if database is None:
        raise CheckError(f"{level} has no database in {base}")
    stage = os.path.basename(database)[:-len(".odb")]
    final = os.path.join(base, "6_final.v")
    if stage == "6_final" and os.path.isfile(final) and os.path.getmtime(final) >= os.path.getmtime(database):
        return final, final
    netlist = os.path.join(folder, f"{level}_{stage}.v")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(database):
        return netlist, database
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    os.makedirs(folder, exist_ok=True)
    log(f"Writing {netlist} from {database}")
    environment = dict(os.environ, SCAN_ODB=database, SCAN_NETLIST=netlist + ".part")
    with open(os.path.join(folder, f"{level}_write_netlist.log"), "w") as handle:
        code = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", WRITE_NETLIST],
                              stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if code or not os.path.isfile(netlist + ".part"):
        raise CheckError(f"openroad could not write the netlist of {database}")
    os.replace(netlist + ".part", netlist)
    return netlist, database


def check(netlists, top, chains, folder, stitch_log=None):
    """Trace and shift every chain; return the number of failures."""
    os.makedirs(folder, exist_ok=True)
    failures = 0
    library = Library()
    design = Design(read_netlists(netlists), top, library)
    tracer = Tracer(design)
    top_module = design.modules[top]
    log(f"Tracing the chains of {top}")
    ports = set(top_module.bits(SCAN_IN))
    listed = {f"{SCAN_IN}[{chain}]" for chain in chains}
    for bit in sorted(ports - listed, key=lambda bit: int(bit[len(SCAN_IN) + 1:-1])):
        log(f"  FAIL  {bit} is on no listed chain")
        failures += 1
    for bit in sorted(listed - ports, key=lambda bit: int(bit[len(SCAN_IN) + 1:-1])):
        log(f"  FAIL  {bit} is not a port of {top}")
        failures += 1
    expected = stitch_lengths(stitch_log) if stitch_log else {}
    traced = {}
    on_chains = []
    for chain in sorted(chains):
        if f"{SCAN_IN}[{chain}]" not in ports:
            continue
        result = tracer.trace(top, f"{SCAN_IN}[{chain}]")
        length = len(result["flops"])
        problems = []
        if result["error"]:
            problems.append(result["error"])
        elif result["exit"] != f"{SCAN_OUT}[{chain}]":
            problems.append(f"ends at {result['exit']}")
        if chain in expected and expected[chain] != length:
            problems.append(f"stitched with {expected[chain]} flops")
        if length == 0:
            problems.append("no flops")
        roots = {}
        for flop in result["flops"]:
            root = tracer.clock_root(flop)
            roots[root] = roots.get(root, 0) + 1
        wrong_clock = sum(count for root, count in roots.items() if root != chains[chain])
        if wrong_clock:
            others = ", ".join(f"{count} on {root}" for root, count in roots.items() if root != chains[chain])
            problems.append(f"{wrong_clock} flops not on {chains[chain]} ({others})")
        inversion = "inverts" if result["parity"] else "keeps"
        status = "FAIL" if problems else "PASS"
        log(f"  {status}  chain {chain} on {chains[chain]}: {length} flops, {inversion} the data"
            + (f"; {'; '.join(problems)}" if problems else ""))
        failures += bool(problems)
        on_chains.extend(result["flops"])
        traced[chain] = (length, result["parity"], not problems)
    all_flops = tracer.flops(top, "scan_flop")
    counts = {}
    for flop in on_chains:
        counts[flop] = counts.get(flop, 0) + 1
    missing = [flop for flop in all_flops if flop not in counts]
    repeated = [flop for flop, count in counts.items() if count > 1]
    ok = not missing and not repeated
    log(f"  {'PASS' if ok else 'FAIL'}  {len(counts)} of {len(all_flops)} scan flops on the chains"
        + (f", {len(missing)} on none (first {tracer.name(missing[0])})" if missing else "")
        + (f", {len(repeated)} on two (first {tracer.name(repeated[0])})" if repeated else ""))
    failures += not ok
    plain = [tracer.name(flop) for flop in tracer.flops(top, "flop")]
    stray = [name for name in plain if not FIRST_STAGE.search(name.split("/")[-1].lstrip("\\"))]
    log(f"  {'FAIL' if stray else 'PASS'}  {len(plain)} flops without scan, {len(stray)} of them not a synchronizer"
        f" first stage" + (f" (first {stray[0]})" if stray else ""))
    for name in plain[:8]:
        log(f"        {name}")
    failures += bool(stray)

    if failures:
        log("Simulation not run: the chains do not trace")
        log(f"{top}: {failures} checks failed")
        return failures
    longest = max(length for length, _, _ in traced.values())
    cycles = longest + len(WALKING) + RANDOM_BITS + 2
    stream = streams(traced, cycles)
    observed = simulate(design, library, netlists, chains, cycles, stream, folder)
    log(f"Checking each scan output against its scan input, {cycles} cycles")
    for chain, (length, parity, _) in sorted(traced.items()):
        results, known, found = compare(observed, chain, length, parity, stream[chain])
        ok = not any(results.values())
        wanted = f"after {length} cycles {'inverted' if parity else 'as shifted in'}"
        if ok:
            detail = f"walking and random patterns back {wanted}"
        else:
            wrong = ", ".join(f"{count} {name} bits" for name, count in results.items() if count)
            seen = (f"the pattern comes back after {found[0]} cycles{' inverted' if found[1] else ''}"
                    if found else "the pattern does not come back")
            detail = f"{wrong} wrong {wanted}, and {seen}"
        first = f"first known output after {known} cycles" if known is not None else "output never known"
        log(f"  {'PASS' if ok else 'FAIL'}  chain {chain}: {detail} ({first})")
        failures += not ok
    log(f"{top}: {failures} checks failed")
    return failures


def level_inputs(args, level, folder):
    build = args.build
    if level == "lobelia_mcs":
        netlist, source = level_netlist(build, level, folder)
        netlists = [netlist]
        for partition in PARTITIONS:
            netlists.append(level_netlist(build, partition, os.path.join(build, "scan", partition))[0])
        chains = args.chains or default_chains(level)
    else:
        netlist, source = level_netlist(build, level, folder)
        netlists = [netlist]
        chains = args.chains or default_chains(level)
    _, logs = level_paths(build, level)
    stitch_log = os.path.join(logs, "3_3_place_gp.log")
    log(f"{level}: netlist from {source}")
    return netlists, chains, stitch_log if os.path.isfile(stitch_log) else None


def run_level(args):
    level = args.level
    folder = args.out or os.path.join(args.build, "scan", level)
    if args.netlist:
        netlists, chains, stitch_log = args.netlist, args.chains or default_chains(level), args.stitch_log
    else:
        netlists, chains, stitch_log = level_inputs(args, level, folder)
        stitch_log = args.stitch_log or stitch_log
    log(f"Chains: {chains}" + (f"; lengths from {stitch_log}" if stitch_log else ""))
    return check(netlists, args.top or level, parse_chains(chains), folder, stitch_log)


# Self-test

def mutate(netlist, path, change):
    with open(netlist) as handle:
        text = handle.read()
    modules = read_netlists([netlist])
    module = next(iter(modules.values()))
    design = Design(modules, module.name, Library())
    tracer = Tracer(design)
    chains = {}
    for bit in module.bits(SCAN_IN):
        flops = tracer.trace(module.name, bit)["flops"]
        chains[int(bit[len(SCAN_IN) + 1:-1])] = [module.instances[flop[0]][:2] for flop in flops]
    text = change(text, chains)
    with open(path, "w") as handle:
        handle.write(text)


def replace_pin(text, flop, pin, value):
    master, instance = flop
    pattern = re.compile(r"\b" + re.escape(master) + r"\s+" + re.escape(instance) + r"\s*\([^;]*?\." + pin
                         + r"\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"cannot find pin {pin} of {instance}")
    return text[:match.start(1)] + value + text[match.end(1):], match.group(1)


def swap_inputs(text, chains):
    """Swap the scan inputs of two flops of the first chain, which leaves the flops between them in a loop."""
    chain = chains[min(chains)]
    first, second = chain[len(chain) // 4], chain[len(chain) // 2]
    log(f"Self-test: swapping the SI connections of {first[1]} and {second[1]}")
    text, first_net = replace_pin(text, first, "SI", "__SWAP__")
    text, second_net = replace_pin(text, second, "SI", first_net)
    return text.replace("__SWAP__", second_net, 1)


def cut_enable(text, chains):
    """Tie the scan enable of one flop of the last chain low, so that it captures its data input instead."""
    chain = chains[max(chains)]
    flop = chain[len(chain) // 3]
    log(f"Self-test: tying SE of {flop[1]} low")
    return replace_pin(text, flop, "SE", "1'b0")[0]


def selftest(args):
    level = args.level
    if level == "lobelia_mcs":
        raise CheckError("the self-test takes a partition")
    folder = args.out or os.path.join(args.build, "scan", "selftest")
    os.makedirs(folder, exist_ok=True)
    if args.netlist:
        netlists, chains, stitch_log = args.netlist, args.chains or default_chains(level), args.stitch_log
    else:
        netlists, chains, stitch_log = level_inputs(args, level, os.path.join(args.build, "scan", level))
        stitch_log = args.stitch_log or stitch_log
    chain_map = parse_chains(chains)
    outcome = {}

    log(f"Self-test on {level}: the netlist as built must pass")
    outcome["intact netlist passes"] = check(netlists, level, chain_map, os.path.join(folder, "intact"), stitch_log) == 0

    log("Self-test: a missing netlist must fail")
    try:
        check([os.path.join(folder, "missing.v")], level, chain_map, os.path.join(folder, "missing"))
        outcome["missing netlist fails"] = False
    except CheckError as error:
        log(f"  FAIL  {error}")
        outcome["missing netlist fails"] = True

    for name, change in (("swapped SI fails", swap_inputs), ("tied-off SE fails", cut_enable)):
        case = os.path.join(folder, name.split()[0].replace("-", "_"))
        os.makedirs(case, exist_ok=True)
        broken = os.path.join(case, "broken.v")
        mutate(netlists[0], broken, change)
        log(f"Self-test: {broken} must fail")
        try:
            outcome[name] = check([broken], level, chain_map, case, stitch_log) > 0
        except CheckError as error:
            log(f"  FAIL  {error}")
            outcome[name] = True

    log("Self-test results")
    for name, ok in outcome.items():
        log(f"  {'PASS' if ok else 'FAIL'}  {name}")
    return sum(not ok for ok in outcome.values())


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a level's netlist")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--build", default=os.path.join(PROJECT, "build"), help="build folder (default build)")
    parser.add_argument("--netlist", action="append", help="netlist to read instead of the level's, repeatable")
    parser.add_argument("--top", help="module to shift (default the level)")
    parser.add_argument("--chains", help='chain list as in SCAN_CHAINS, for example "clk {0 1 2 3}"')
    parser.add_argument("--stitch-log", help="log with the stitched chain lengths")
    parser.add_argument("--out", help="output folder (default BUILD/scan/LEVEL)")
    parser.add_argument("--selftest", action="store_true", help="show that broken chains fail")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    try:
        failures = selftest(args) if args.selftest else run_level(args)
    except CheckError as error:
        log(f"  FAIL  {error}")
        return 1
    if args.selftest:
        log(f"Self-test {'passed' if failures == 0 else 'failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
