#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ("rdch_group", "rdch_top")
MODEL_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
)
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
BUFFER_CELL = re.compile(r"^(BUFx|HB\dx)")
INVERTER_CELL = re.compile(r"^(INVx|CKINVDCx)")
SCAN_CELL = re.compile(r"^SDF[HL]x")
FLOP_CELL = re.compile(r"^(SDF[HL]x|DFF)")
GATE_CELL = re.compile(r"^ICGx")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAPx)")
MACRO_MODELS = {
    "sram_128x64_2clk": os.path.join(ROOT, "views", "sram_128x64_2clk.v"),
    "fakeram_256x64": os.path.join("$FLOW_HOME", "platforms", "asap7", "verilog", "fakeram_256x64.v"),
}

# Flop clock to output delay in ns, so that zero-delay clock trees cannot race the data
FLOP_DELAY_NS = 0.1
SHIFT_PERIOD_NS = 5.0


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


# Structural Verilog reading

TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<attribute>\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        position = match.end()
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.range = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}' near token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = []
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise CheckError(f"{self.path}: expected 'module', found '{word}'")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if bits is not None or name not in module.range:
                module.range[name] = bits
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise CheckError(f"{self.path}: unexpected '{word}' in a declaration of {module.name}")

    def instance(self, module, master):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on an instance of {master} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            parts = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind = self.tokens[self.index][0]
        self.take()
        if kind == "number":
            return ("const", word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return ("select", word, msb, lsb)
        return ("net", word)


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if match is None:
        width = 32
        value = bin(int(text))[2:]
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "b":
            value = digits
        elif base == "h":
            value = "".join(("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b")) for d in digits)
        elif base == "o":
            value = "".join(("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b")) for d in digits)
        else:
            value = bin(int(digits))[2:]
    value = value.rjust(width, "0")[-width:]
    return ["const_" + bit for bit in value]


# Flat connectivity

class Design:
    def __init__(self, modules, top, cell_ports):
        self.modules = modules
        self.cell_ports = cell_ports
        self.parent = {}
        self.cells = []
        self.ports = {}
        self.elaborate(top)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Keep constants as the representative, so a tie is seen as one
        if second.startswith("const_"):
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, prefix, expression):
        kind = expression[0]
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "concat":
            result = []
            for part in expression[1]:
                result.extend(self.bits(module, prefix, part))
            return result
        name = expression[1]
        if kind == "select":
            msb, lsb = expression[2], expression[3]
        else:
            bounds = module.range.get(name)
            if bounds is None:
                return [prefix + name]
            msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{prefix}{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, module, prefix, port):
        bounds = module.range.get(port)
        if bounds is None:
            return [prefix + port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{prefix}{port}[{index}]" for index in range(msb, lsb + step, step)]

    def elaborate(self, top):
        module = self.modules[top]
        for port in module.ports:
            if port not in module.direction:
                raise CheckError(f"port {port} of {top} has no direction")
            for bit in self.port_bits(module, "", port):
                self.ports[bit] = module.direction[port]
        self.walk(module, "")

    def walk(self, module, prefix):
        for left, right in module.assigns:
            left_bits = self.bits(module, prefix, left)
            right_bits = self.bits(module, prefix, right)
            right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
                ["const_0"] * (len(left_bits) - len(right_bits)) + right_bits
            for first, second in zip(left_bits, right_bits):
                self.join(first, second)
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                child_prefix = f"{prefix}{name}/"
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    if pin not in child.direction:
                        raise CheckError(f"{master} has no port {pin} (instance {prefix}{name})")
                    outer = self.bits(module, prefix, expression)
                    inner = self.port_bits(child, child_prefix, pin)
                    if len(outer) != len(inner):
                        raise CheckError(f"{prefix}{name}.{pin}: {len(outer)} bits on a {len(inner)}-bit port")
                    for first, second in zip(outer, inner):
                        self.join(first, second)
                self.walk(child, child_prefix)
                continue
            directions = cell_directions(self.cell_ports, master)
            if directions is None:
                raise CheckError(f"no model for {master} (instance {prefix}{name})")
            connections = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                if pin not in directions:
                    raise CheckError(f"{master} has no pin {pin} (instance {prefix}{name})")
                bits = self.bits(module, prefix, expression)
                width = directions[pin][1]
                if len(bits) != width:
                    raise CheckError(f"{prefix}{name}.{pin}: {len(bits)} bits on a {width}-bit pin")
                connections[pin] = bits
            self.cells.append((master, prefix + name, connections))

    def index(self):
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for master, name, connections in self.cells:
            directions = self.cell_ports[master]
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    self.pin_net[(name, pin_name)] = net
                    if directions[pin][0] == "output":
                        self.drivers.setdefault(net, []).append((master, name, pin_name))
                    else:
                        self.loads.setdefault(net, []).append((master, name, pin_name))
        self.port_net = {}
        self.net_ports = {}
        for bit, direction in self.ports.items():
            net = self.find(bit)
            self.port_net[bit] = net
            self.net_ports.setdefault(net, []).append((bit, direction))
        self.master = {name: master for master, name, _ in self.cells}


# Cell models

def read_cell_models(model_folder):
    ports = {}
    sequential = set()
    for file_name in MODEL_FILES:
        path = os.path.join(model_folder, file_name)
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} not found")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = (kind, 1)
            order = [port.strip() for port in header.split(",") if port.strip()]
            if set(order) != set(directions):
                raise CheckError(f"{path}: cannot read the ports of {name}")
            ports[name] = (order, directions)
            if re.search(r"altos_dff", body):
                sequential.add(name)
    return ports, sequential


def macro_ports(name):
    path = os.path.expandvars(MACRO_MODELS[name])
    if not os.path.isfile(path):
        raise CheckError(f"macro model {path} not found")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    parameters = {key: int(value) for key, value in re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)", text)}

    def value(expression):
        expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(parameters[match.group(0)]), expression)
        if not re.fullmatch(r"[\d\s+\-*]+", expression):
            raise CheckError(f"{path}: cannot read the bound {expression}")
        return eval(expression)

    directions = {}
    declaration = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b)[A-Za-z_]\w*)*)")
    try:
        for kind, bounds, names in declaration.findall(text):
            width = 1
            if bounds:
                msb, lsb = bounds[1:-1].split(":")
                width = abs(value(msb) - value(lsb)) + 1
            for port in names.split(","):
                directions[port.strip()] = (kind, width)
    except KeyError as error:
        raise CheckError(f"{path}: unknown parameter {error}")
    if not directions:
        raise CheckError(f"{path}: no ports read")
    return directions


def cell_library(model_folder):
    models, sequential = read_cell_models(model_folder)
    cell_ports = {}
    for name, (order, directions) in models.items():
        match = CELL_NAME.match(name)
        if match is None:
            continue
        for vt in ("L", "R", "SL"):
            cell_ports[f"{match.group(1)}_ASAP7_75t_{vt}"] = directions
    for name in MACRO_MODELS:
        cell_ports[name] = macro_ports(name)
    return models, sequential, cell_ports


def cell_directions(cell_ports, master):
    if master not in cell_ports and PHYSICAL_CELL.match(cell_base(master)):
        cell_ports[master] = {}
    return cell_ports.get(master)


# Chain tracing

def clock_source(design, net, seen=None):
    seen = seen if seen is not None else set()
    if net in seen:
        raise CheckError(f"clock net {net} runs in a loop")
    seen.add(net)
    for bit, direction in design.net_ports.get(net, []):
        if direction == "input":
            return bit
    drivers = design.drivers.get(net, [])
    if len(drivers) != 1:
        return None
    master, name, _ = drivers[0]
    base = CELL_NAME.match(master)
    base = base.group(1) if base else master
    if GATE_CELL.match(base):
        return clock_source(design, design.pin_net.get((name, "CLK")), seen)
    if BUFFER_CELL.match(base) or INVERTER_CELL.match(base):
        return clock_source(design, design.pin_net.get((name, "A")), seen)
    return None


def cell_base(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def next_stages(design, net, parity, outputs):
    found = []
    pending = [(net, parity)]
    visited = set()
    while pending:
        net, parity = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for bit, direction in design.net_ports.get(net, []):
            if direction == "output" and bit in outputs:
                found.append(("port", bit, parity))
        for master, name, pin in design.loads.get(net, []):
            base = cell_base(master)
            if SCAN_CELL.match(base) and pin == "SI":
                found.append(("flop", name, parity))
            elif pin == "A" and (BUFFER_CELL.match(base) or INVERTER_CELL.match(base)):
                inverted = 1 if INVERTER_CELL.match(base) else 0
                output = design.pin_net.get((name, "Y"))
                if output is not None:
                    pending.append((output, parity ^ inverted))
    return found


def trace_chains(design, count):
    outputs = {f"scan_out[{number}]" for number in range(count)}
    chains = []
    chained = set()
    for number in range(count):
        chain = {"number": number, "flops": [], "parity": 0, "clocks": set(), "error": None}
        chains.append(chain)
        net = design.port_net.get(f"scan_in[{number}]")
        if net is None:
            chain["error"] = f"no port scan_in[{number}]"
            continue
        parity = 0
        where = f"scan_in[{number}]"
        while True:
            found = next_stages(design, net, parity, outputs)
            if not found:
                chain["error"] = f"broken after {where}, no SI pin or scan_out reached"
                break
            if len(found) > 1:
                names = ", ".join(entry[1] for entry in found[:4])
                chain["error"] = f"forks after {where} into {names}"
                break
            kind, name, parity = found[0]
            if kind == "port":
                if name != f"scan_out[{number}]":
                    chain["error"] = f"ends at {name}"
                chain["parity"] = parity
                break
            if name in chained:
                chain["error"] = f"{name} is reached twice"
                break
            chained.add(name)
            chain["flops"].append(name)
            source = clock_source(design, design.pin_net.get((name, "CLK")))
            chain["clocks"].add(source if source else "unknown")
            net = design.pin_net.get((name, "QN"))
            if net is None:
                chain["error"] = f"{name} has no QN net"
                break
            parity ^= 1
            where = name
        if not chain["error"] and len(chain["clocks"]) > 1:
            chain["error"] = "mixes clocks " + ", ".join(sorted(chain["clocks"]))
        if not chain["flops"] and not chain["error"]:
            chain["error"] = "holds no scan flop"
    loose = [name for master, name, _ in design.cells if SCAN_CELL.match(cell_base(master)) and name not in chained]
    return chains, loose


# Simulation files

def sim_name(master):
    match = CELL_NAME.match(master)
    return f"scan_sim_{match.group(1)}_{match.group(2)}" if match else master


def write_wrappers(path, used, models, sequential):
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for master in sorted(used):
            match = CELL_NAME.match(master)
            if match is None:
                continue
            model = f"{match.group(1)}_ASAP7_75t_R"
            if PHYSICAL_CELL.match(match.group(1)) and model not in models:
                handle.write(f"\nmodule {sim_name(master)};\nendmodule\n")
                continue
            if model not in models:
                raise CheckError(f"no ASAP7 model for {master}")
            order, directions = models[model]
            handle.write(f"\nmodule {sim_name(master)} ({', '.join(order)});\n")
            for port in order:
                handle.write(f"    {directions[port][0]} {port};\n")
            connections = []
            for port in order:
                if model in sequential and directions[port][0] == "output":
                    handle.write(f"    wire {port}_model;\n    assign #{FLOP_DELAY_NS} {port} = {port}_model;\n")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            handle.write(f"    {model} base ({', '.join(connections)});\n")
            handle.write("endmodule\n")


def write_stubs(path, used):
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            directions = macro_ports(name)
            handle.write(f"\nmodule {name} ({', '.join(directions)});\n")
            for port, (kind, width) in directions.items():
                bounds = f"[{width - 1}:0] " if width > 1 else ""
                handle.write(f"    {kind} {bounds}{port};\n")
                if kind == "output":
                    handle.write(f"    assign {port} = {width}'d0;\n")
            handle.write("endmodule\n")


def rename_for_sim(source, target, rename_modules):
    statement = re.compile(r"^(\s*)(\w+)(\s+)", re.M)

    def replace(match):
        word = match.group(2)
        if word in rename_modules:
            word = rename_modules[word]
        elif CELL_NAME.match(word):
            word = sim_name(word)
        return match.group(1) + word + match.group(3)

    with open(source) as handle:
        text = handle.read()
    text = statement.sub(replace, text)
    text = re.sub(r"^module\s+(\w+)", lambda m: "module " + rename_modules.get(m.group(1), m.group(1)), text, flags=re.M)
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(text)


def write_bench(path, top, module, chains, domains, periods, folder):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    declared = []
    for port in module.ports:
        bounds = module.range.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if module.direction[port] == "input":
            lines.append(f"    reg {width}{port};")
        else:
            lines.append(f"    wire {width}{port};")
        declared.append(port)
    lines.append("")
    lines.append(f"    {top} dut (")
    lines.append(",\n".join(f"        .{port}({port})" for port in declared))
    lines.append("    );")
    lines.append("")

    # Hold inputs
    lines.append("    initial begin")
    for port in module.ports:
        if module.direction[port] != "input" or port in domains or port == "scan_in":
            continue
        value = "1'b1" if port in ("scan_en", "test_mode") or re.search(r"rst_n|resetn", port) else "0"
        lines.append(f"        {port} = {value};")
    lines.append("        scan_in = 0;")
    lines.append("    end")
    lines.append("")

    # Clocks
    for port in sorted(periods):
        half = periods[port] / 2
        lines.append(f"    initial begin\n        {port} = 1'b1;\n        forever #{half:.3f} {port} = ~{port};\n    end")
    lines.append("")

    # Shift every chain
    for chain in chains:
        number = chain["number"]
        clock = chain["clock"]
        steps = chain["steps"]
        lines.append(f"    reg [{steps - 1}:0] pattern_{number};")
        lines.append(f"    reg [{steps - 1}:0] pattern_{number}_memory [0:0];")
        lines.append(f"    integer step_{number} = 0;")
        lines.append(f"    integer file_{number};")
        lines.append(f"    initial begin")
        lines.append(f"        $readmemb(\"{folder}/pattern_{number}.txt\", pattern_{number}_memory);")
        lines.append(f"        pattern_{number} = pattern_{number}_memory[0];")
        lines.append(f"        file_{number} = $fopen(\"{folder}/out_{number}.txt\", \"w\");")
        lines.append(f"    end")
        lines.append(f"    always @(negedge {clock}) begin")
        lines.append(f"        if (step_{number} < {steps}) begin")
        lines.append(f"            $fwrite(file_{number}, \"%b\", scan_out[{number}]);")
        lines.append(f"            scan_in[{number}] = pattern_{number}[step_{number}];")
        lines.append(f"            step_{number} = step_{number} + 1;")
        lines.append(f"        end")
        lines.append(f"    end")
        lines.append("")

    # Finish when every chain is through
    done = " && ".join(f"step_{chain['number']} >= {chain['steps']}" for chain in chains) or "1"
    slowest = max(chains, key=lambda chain: chain["steps"] * periods[chain["clock"]])
    number = slowest["number"]
    report = slowest["steps"] // 8 + 1
    lines.append(f"    always @(step_{number}) begin")
    lines.append(f"        if (step_{number} % {report} == 0) begin")
    lines.append(f"            $display(\"scan_shift: %0.0f ns, chain {number} at step %0d of {slowest['steps']}\",")
    lines.append(f"                     $realtime, step_{number});")
    lines.append("            $fflush;")
    lines.append("        end")
    lines.append("    end")
    lines.append("    initial begin")
    lines.append(f"        wait ({done});")
    for chain in chains:
        lines.append(f"        $fclose(file_{chain['number']});")
    lines.append("        $display(\"scan_shift: every chain shifted\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Result

def compare(chain, samples):
    length = len(chain["flops"])
    bits = chain["bits"]
    width = length + 64
    if len(samples) != chain["steps"]:
        return False, f"{len(samples)} of {chain['steps']} samples"
    expected_ok = all(samples[length + index] == str(bits[index] ^ chain["parity"]) for index in range(width))
    if expected_ok:
        return True, ""

    # Find the delay and parity that the chain shows
    best = (-1, None, None)
    for delay in range(0, chain["steps"] - 63):
        for parity in (0, 1):
            count = sum(1 for index in range(min(width, chain["steps"] - delay))
                        if samples[delay + index] == str(bits[index] ^ parity))
            span = min(width, chain["steps"] - delay)
            if count == span and span >= 64 and count > best[0]:
                best = (count, delay, parity)
    unknown = sum(1 for value in samples[length:] if value not in "01")
    if best[1] is None:
        note = f"pattern not found at scan_out, {unknown} unknown samples"
    elif best[1] < length:
        note = f"lost {length - best[1]} bits (delay {best[1]}, parity {best[2]})"
    elif best[1] > length:
        note = f"gained {best[1] - length} bits (delay {best[1]}, parity {best[2]})"
    else:
        note = f"inversion parity {best[2]}, trace says {chain['parity']}"
    return False, note


def update_pending(path, key, failures):
    lines = []
    if os.path.exists(path):
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if line.split()[:1] != [key]]
    if failures:
        summary = failures[0] if len(failures) == 1 else f"{len(failures)} misses, first {failures[0]}"
        lines.append(f"{key}  {summary}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))


def default_netlist(level):
    return os.path.join(ROOT, "build", "flow", level, "results", "asap7", level, "base", "6_final.v")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's netlist")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="netlist of the level (default: the flow's 6_final.v)")
    parser.add_argument("--partition", help="rdch_group netlist for the top (default: the flow's 6_final.v)")
    parser.add_argument("--work", help="folder for the simulation files (default: a temporary folder)")
    parser.add_argument("--keep", action="store_true", help="keep the simulation files after a pass")
    parser.add_argument("--pending", help="pending list to update with this check's row")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="simulation time-out in seconds")
    arguments = parser.parse_args()

    key = f"scan_shift_{arguments.level}"
    failures = []
    try:
        failures = run(arguments)
    except CheckError as error:
        say(f"scan_shift: cannot run: {error}")
        failures = [f"cannot run: {error}"]
    except (OSError, subprocess.SubprocessError) as error:
        say(f"scan_shift: cannot run: {error}")
        failures = [f"cannot run: {error}"]
    if arguments.pending:
        update_pending(arguments.pending, key, failures)
        say(f"scan_shift: {'row written to' if failures else 'own row cleared in'} {arguments.pending}")
    if failures:
        say(f"SCAN SHIFT FAIL {arguments.level}: {'; '.join(failures)}")
        return 1
    say(f"SCAN SHIFT PASS {arguments.level}")
    return 0


def run(arguments):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    model_folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")

    # Read the netlists
    netlist = arguments.netlist or default_netlist(arguments.level)
    sources = [netlist]
    if arguments.level == "rdch_top":
        sources.append(arguments.partition or default_netlist("rdch_group"))
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
    models, sequential, cell_ports = cell_library(model_folder)
    modules = {}
    renames = []
    for position, path in enumerate(sources):
        say(f"scan_shift: reading {path}")
        rename = {}
        for module in read_modules(path):
            name = module.name
            if name in modules:
                if position == 0 or name == "rdch_group":
                    raise CheckError(f"module {name} is defined twice")
                rename[name] = f"scan_sim_group_{name}"
                name = rename[name]
            modules[name] = module
        renames.append(rename)
    for position, rename in enumerate(renames):
        for module in modules.values():
            if module.path != sources[position]:
                continue
            module.instances = [(rename.get(master, master), name, pins) for master, name, pins in module.instances]
    if arguments.level not in modules:
        raise CheckError(f"module {arguments.level} not found in {netlist}")
    if arguments.level == "rdch_top" and "rdch_group" not in modules:
        raise CheckError("module rdch_group not found in the partition netlist")

    design = Design(modules, arguments.level, cell_ports)
    design.index()
    top = modules[arguments.level]
    bounds = top.range.get("scan_in")
    if bounds is None or "scan_out" not in top.direction:
        raise CheckError("scan_in or scan_out port missing")
    count = abs(bounds[0] - bounds[1]) + 1
    say(f"scan_shift: {len(design.cells)} cells, {count} chains to trace")

    # Trace every chain
    chains, loose = trace_chains(design, count)
    failures = []
    for chain in chains:
        chain["clock"] = next(iter(chain["clocks"])) if len(chain["clocks"]) == 1 else None
        if not chain["error"] and chain["clock"] not in top.direction:
            chain["error"] = f"clocked from {chain['clock']}, which is not a port"
        if chain["error"]:
            failures.append(f"chain {chain['number']} {chain['error']}")
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain (first {loose[0]})")

    # Clock every domain at its own period
    clock_ports = set()
    for master, name, connections in design.cells:
        if FLOP_CELL.match(cell_base(master)) or GATE_CELL.match(cell_base(master)):
            source = clock_source(design, design.pin_net.get((name, "CLK")))
            if source:
                clock_ports.add(source)
    for port in top.ports:
        if top.direction[port] == "input" and re.search(r"clk", port) and top.range.get(port) is None:
            clock_ports.add(port)
    periods = {}
    for offset, port in enumerate(sorted(clock_ports)):
        periods[port] = SHIFT_PERIOD_NS + 0.6 * offset
    say("scan_shift: clocks " + ", ".join(f"{port} {period:.1f} ns" for port, period in sorted(periods.items())))

    # Simulate the chains that traced
    runnable = [chain for chain in chains if chain["clock"] and not chain["error"]]
    results = {}
    if runnable:
        results = simulate(arguments, design, top, modules, sources, renames, runnable, models, sequential,
                           model_folder, periods)

    # Report every chain
    say("")
    say(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'parity':>6}  result")
    for chain in chains:
        number = chain["number"]
        length = len(chain["flops"])
        clock = chain["clock"] or "-"
        if chain["error"]:
            verdict = f"FAIL trace: {chain['error']}"
        else:
            ok, note = results.get(number, (False, "not simulated"))
            verdict = "PASS" if ok else f"FAIL {note}"
            if not ok:
                failures.append(f"chain {number} {note}")
        say(f"{number:>5}  {clock:<10} {length:>6}  {chain['parity']:>6}  {verdict}")
    total = sum(len(chain["flops"]) for chain in chains)
    passed = sum(1 for chain in chains if not chain["error"] and results.get(chain["number"], (False,))[0])
    say(f"scan_shift {arguments.level}: {passed} of {len(chains)} chains pass, {total} scan flops in chains, "
        f"{len(loose)} outside")
    return failures


def simulate(arguments, design, top, modules, sources, renames, chains, models, sequential, model_folder, periods):
    folder = arguments.work or tempfile.mkdtemp(prefix="scan_shift_", dir=os.environ.get("TMPDIR", "/tmp"))
    os.makedirs(folder, exist_ok=True)
    folder = os.path.abspath(folder)
    say(f"scan_shift: simulation files in {folder}")

    # Patterns of length plus 64 bits, then filler up to twice the length
    generator = random.Random(arguments.seed)
    for chain in chains:
        length = len(chain["flops"])
        chain["steps"] = 2 * length + 64
        chain["bits"] = [generator.randint(0, 1) for _ in range(chain["steps"])]
        with open(os.path.join(folder, f"pattern_{chain['number']}.txt"), "w") as handle:
            handle.write("".join(str(bit) for bit in reversed(chain["bits"])) + "\n")

    # Netlists with cells renamed to their delayed wrappers
    used = {master for master, _, _ in design.cells}
    files = []
    for position, path in enumerate(sources):
        target = os.path.join(folder, f"netlist_{position}.v")
        rename_for_sim(path, target, renames[position])
        files.append(target)
    write_wrappers(os.path.join(folder, "cells.v"), [cell for cell in used if CELL_NAME.match(cell)], models, sequential)
    stubs = [name for name in used if name in MACRO_MODELS]
    write_stubs(os.path.join(folder, "macros.v"), stubs)
    write_bench(os.path.join(folder, "scan_shift_tb.v"), top.name, top, chains, set(periods), periods, folder)
    files += [os.path.join(folder, "cells.v"), os.path.join(folder, "macros.v"), os.path.join(folder, "scan_shift_tb.v")]
    files += [os.path.join(model_folder, name) for name in MODEL_FILES]

    # Compile and run
    program = os.path.join(folder, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program] + files
    say("scan_shift: compiling with iverilog")
    started = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    with open(os.path.join(folder, "iverilog.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if "error" in line.lower() and "sorry" not in line.lower()]
    if compiled.returncode != 0 or errors:
        for line in errors[:10]:
            say("  " + line)
        raise CheckError(f"iverilog failed, see {folder}/iverilog.log")
    say(f"scan_shift: compiled in {time.time() - started:.0f} s, simulating")
    started = time.time()
    log_path = os.path.join(folder, "vvp.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=folder)
        finished = False
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                say("  " + line.rstrip())
                finished = finished or "every chain shifted" in line
            if time.time() - started > arguments.timeout:
                process.kill()
                raise CheckError(f"simulation timed out after {arguments.timeout} s")
        process.wait()
    if process.returncode != 0 or not finished:
        raise CheckError(f"simulation did not finish, see {log_path}")
    say(f"scan_shift: simulated in {time.time() - started:.0f} s")

    results = {}
    for chain in chains:
        with open(os.path.join(folder, f"out_{chain['number']}.txt")) as handle:
            samples = handle.read().strip()
        results[chain["number"]] = compare(chain, samples)
    if not arguments.work and not arguments.keep and all(ok for ok, _ in results.values()):
        shutil.rmtree(folder, ignore_errors=True)
    return results


if __name__ == "__main__":
    sys.exit(main())
