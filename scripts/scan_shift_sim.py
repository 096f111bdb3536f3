#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
PROJECT_MODELS = sorted((ROOT / "sim/cells").glob("*.sv")) + [ROOT / "sim/fakeregfile_128x64.sv"]

LIB_GROUPS = ["SEQ", "INVBUF", "AO", "OA", "SIMPLE"]
VT_FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Shift mode runs clk at 100 MHz
PERIOD_NS = 10
MARGIN_BITS = 64
COMPILE_TIMEOUT = 1800
RUN_TIMEOUT = 600


class RunError(Exception):
    """The check could not run: a missing tool or file, or text it cannot read."""


class ChainError(Exception):
    """A chain is broken, forked or incomplete."""


def say(message):
    print(f"scan-sim: {message}", flush=True)


def display(name):
    return name[1:] if name.startswith("\\") else name


# Verilog netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.X | re.S)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class TokenStream:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text(errors="replace")
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise RunError(f"{self.path}:{line}: cannot parse, {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(token[2], "unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(token[2], f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, text, position = self.take()
        if kind not in ("name", "escaped"):
            self.fail(position, f"expected a name, found {text!r}")
        return text

    def integer(self):
        kind, text, position = self.take()
        if kind != "number" or not text.isdigit():
            self.fail(position, f"expected an integer, found {text!r}")
        return int(text)


def parse_range(stream):
    if stream.peek()[1] != "[":
        return None
    stream.take("[")
    msb = stream.integer()
    stream.take(":")
    lsb = stream.integer()
    stream.take("]")
    return (msb, lsb)


def parse_expression(stream):
    kind, text, position = stream.peek()
    if text == "{":
        stream.take()
        parts = [parse_expression(stream)]
        while stream.peek()[1] == ",":
            stream.take()
            parts.append(parse_expression(stream))
        stream.take("}")
        return ("concat", parts, position)
    if kind == "number":
        stream.take()
        return ("constant", text, position)
    name = stream.identifier()
    if stream.peek()[1] == "[":
        stream.take("[")
        high = stream.integer()
        low = high
        if stream.peek()[1] == ":":
            stream.take()
            low = stream.integer()
        stream.take("]")
        return ("select", (name, high, low), position)
    return ("name", name, position)


def constant_bits(stream, text, position):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        stream.fail(position, f"unsized constant {text!r}")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            stream.fail(position, f"constant {text!r}")
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * per_digit
            else:
                value += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b")
    value = value[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in value]


def expand(module, stream, expression):
    kind, value, position = expression
    if kind == "concat":
        return [bit for part in value for bit in expand(module, stream, part)]
    if kind == "constant":
        return constant_bits(stream, value, position)
    if kind == "select":
        name, high, low = value
        if module.ranges.get(name) is None:
            stream.fail(position, f"bit select on {display(name)}, which has no range")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(value)


def parse_netlist(path):
    stream = TokenStream(path)
    modules = {}
    while stream.peek()[0] != "end":
        stream.take("module")
        module = Module(stream.identifier(), path)
        pending = []

        # Port list of a non-ANSI header
        stream.take("(")
        if stream.peek()[1] != ")":
            module.ports.append(stream.identifier())
            while stream.peek()[1] == ",":
                stream.take()
                module.ports.append(stream.identifier())
        stream.take(")")
        stream.take(";")

        while True:
            kind, text, position = stream.peek()
            if text == "endmodule":
                stream.take()
                break
            if text in ("input", "output", "inout", "wire"):
                stream.take()
                width = parse_range(stream)
                names = [stream.identifier()]
                while stream.peek()[1] == ",":
                    stream.take()
                    names.append(stream.identifier())
                stream.take(";")
                for name in names:
                    module.ranges[name] = width
                    if text != "wire":
                        if name not in module.ports:
                            stream.fail(position, f"{display(name)} is declared but not in the port list")
                        module.directions[name] = text
                continue
            if text == "assign":
                stream.take()
                target = parse_expression(stream)
                stream.take("=")
                source = parse_expression(stream)
                stream.take(";")
                pending.append(("assign", target, source, position))
                continue
            if kind not in ("name", "escaped"):
                stream.fail(position, f"unexpected {text!r}")

            # Cell instance with named connections only
            cell = stream.identifier()
            if stream.peek()[1] == "#":
                stream.fail(position, f"parameters on {display(cell)} are not supported")
            instance = Instance(stream.identifier(), cell)
            stream.take("(")
            connections = []
            while stream.peek()[1] != ")":
                if stream.peek()[1] != ".":
                    stream.fail(stream.peek()[2], f"positional connection on {display(instance.name)}")
                stream.take(".")
                pin = stream.identifier()
                stream.take("(")
                expression = None
                if stream.peek()[1] != ")":
                    expression = parse_expression(stream)
                stream.take(")")
                connections.append((pin, expression))
                if stream.peek()[1] == ",":
                    stream.take()
            stream.take(")")
            stream.take(";")
            if instance.name in module.instances:
                stream.fail(position, f"instance {display(instance.name)} appears twice")
            module.instances[instance.name] = instance
            pending.append(("instance", instance, connections, position))

        # Resolve names once every declaration is known
        for port in module.ports:
            if port not in module.directions:
                stream.fail(len(stream.text), f"port {display(port)} of {module.name} has no direction")
        for item in pending:
            if item[0] == "assign":
                _, target, source, position = item
                left = expand(module, stream, target)
                right = expand(module, stream, source)
                if len(left) != len(right):
                    stream.fail(position, "assign with operands of different widths")
                module.assigns.extend(zip(left, right))
            else:
                _, instance, connections, position = item
                for pin, expression in connections:
                    instance.pins[pin] = [] if expression is None else expand(module, stream, expression)
        if module.name in modules:
            stream.fail(0, f"module {module.name} appears twice")
        modules[module.name] = module
    if not modules:
        raise RunError(f"{path}: no module found")
    return modules


# Liberty reader for the cells in use

def matching_brace(text, opening):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise RunError("unbalanced braces in a Liberty group")


def children(text, start, end):
    """Groups one level below, and the attribute text of this level."""
    groups = []
    flat = []
    position = start
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    while True:
        match = header.search(text, position, end)
        if not match:
            flat.append(text[position:end])
            break
        flat.append(text[position:match.start()])
        close = matching_brace(text, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip().strip('"'), match.end(), close))
        position = close + 1
    return groups, "".join(flat)


def attribute(flat, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", flat)
    return match.group(1).strip() if match else None


class CellInfo:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.kind = "logic"

    def classify(self):
        if re.match(r"SDFH", self.name) and {"SI", "SE", "CLK", "D"} <= set(self.inputs) and "QN" in self.outputs:
            self.kind = "scan"
        elif self.name.startswith("ICG") and "GCLK" in self.outputs:
            self.kind = "gate"
        elif self.sequential:
            self.kind = "flop"
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())) or "")
            if function == self.inputs[0]:
                self.kind = "buffer"
            elif function in (f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
                self.kind = "inverter"


def read_liberty_cells(names, work):
    wanted = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            wanted.setdefault(VT_FLAVOURS[match.group(1)], set()).add(name)
    found = {}
    for flavour, cells in sorted(wanted.items()):
        for group in LIB_GROUPS:
            files = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not files:
                raise RunError(f"no TT Liberty file for {group} {flavour} in {LIB_DIR}")
            path = files[0]
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name not in cells or name in found:
                    continue
                close = matching_brace(text, match.end() - 1)
                info = CellInfo(name, text[match.start():close + 1])
                groups, _ = children(text, match.end(), close)
                for kind, argument, start, end in groups:
                    if kind in ("ff", "latch", "statetable"):
                        info.sequential = True
                    if kind != "pin":
                        continue
                    _, flat = children(text, start, end)
                    direction = attribute(flat, "direction")
                    if direction == "input":
                        info.inputs.append(argument)
                    elif direction == "output":
                        info.outputs[argument] = attribute(flat, "function")
                info.classify()
                found[name] = info

    # Write the cells in use as one small library for Yosys
    library = work / "cells.lib"
    with open(library, "w") as handle:
        handle.write("library (scan_sim_cells) {\n")
        for info in found.values():
            handle.write(info.text + "\n")
        handle.write("}\n")
    return found, library


# Chain tracing

class Level:
    """One module with its connectivity and cell kinds."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.driver = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    bit = self.find(bit)
                    direction = self.direction(instance, pin)
                    if direction == "output":
                        self.driver[bit] = (instance, pin, index)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((instance, pin, index))
        for bit in module.port_bits("input"):
            self.driver[self.find(bit)] = ("port", bit, 0)
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("port", bit, 0))

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)

        # Keep constants as roots, so that a constant never stands for a net
        if left.startswith("1'b"):
            left, right = right, left
        if left != right and not left.startswith("1'b"):
            self.alias[left] = right

    def direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin)
        info = self.cells.get(instance.cell)
        if info is None:
            return None
        if pin in info.outputs:
            return "output"
        return "input" if pin in info.inputs else None

    def kind(self, instance):
        if instance.cell in self.modules:
            return "module"
        info = self.cells.get(instance.cell)
        return info.kind if info else "unknown"

    def net(self, instance, pin, index=0):
        bits = instance.pins.get(pin) or []
        if index >= len(bits) or bits[index].startswith("1'b"):
            return None
        return self.find(bits[index])

    def pin_bit(self, instance, pin):
        """Net or constant on a scalar pin, with an open pin read as unknown."""
        bits = instance.pins.get(pin) or ["1'bx"]
        return bits[0] if bits[0].startswith("1'b") else self.find(bits[0])

    def sub_pin_bit(self, instance, pin, index):
        return self.modules[instance.cell].bits(pin)[index]

    def reach(self, start):
        """Scan inputs reached from a net through buffers and inverters, with their inversion."""
        found = []
        seen = {start}
        queue = deque([(start, 0)])
        while queue:
            bit, parity = queue.popleft()
            for load in self.loads.get(bit, []):
                instance, pin, index = load
                if instance == "port":
                    if re.fullmatch(r"scan_out\[\d+\]|scan_out", pin):
                        found.append((load, parity))
                    continue
                kind = self.kind(instance)
                if kind == "scan" and pin == "SI":
                    found.append((load, parity))
                elif kind == "module" and pin == "scan_in":
                    found.append((load, parity))
                elif kind in ("buffer", "inverter"):
                    output = self.net(instance, next(iter(self.cells[instance.cell].outputs)))
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ (kind == "inverter")))
        return found

    def source(self, bit, through_gates=False):
        """Walk back through buffers and inverters (and clock gates) to the driving port or cell."""
        parity = 0
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit.startswith("1'b"):
                return (bit, parity)
            driver = self.driver.get(bit)
            if driver is None:
                return (f"undriven net {display(bit)}", parity)
            instance, pin, _ = driver
            if instance == "port":
                return (("port", pin), parity)
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                bit = self.net(instance, self.cells[instance.cell].inputs[0])
            elif kind == "gate" and through_gates:
                bit = self.net(instance, "CLK")
            else:
                return (f"{display(instance.name)}/{pin}", parity)
            if bit is None:
                return (f"{display(instance.name)} with an open input", parity)
        return ("a buffer loop", parity)


class Chain:
    def __init__(self, index, entry):
        self.index = index
        self.entry = entry
        self.exit = None
        self.polarity = 0
        self.flops = []
        self.segments = []
        self.count = 0
        self.clocks = []
        self.error = None


def trace_module(level, summaries):
    """Trace every chain of one module, given the chains of the modules it instantiates."""
    module = level.module
    chains = []
    owner = {}
    used_segments = {}
    for bit in module.bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        chain = Chain(index, bit)
        chains.append(chain)
        try:
            net = level.find(bit)
            parity = 0
            while True:
                reached = level.reach(net)
                after = f"after {chain.count} flop{'s' if chain.count != 1 else ''}" if chain.count else "at its input"
                if not reached:
                    raise ChainError(f"chain {index} stops {after}: net {display(net)} reaches no SI pin and no scan_out")
                if len(reached) > 1:
                    names = ", ".join(describe(load) for load, _ in reached[:4])
                    raise ChainError(f"chain {index} forks {after}: net {display(net)} reaches {names}")
                (instance, pin, pin_index), inversion = reached[0]
                parity ^= inversion
                if instance == "port":
                    chain.exit = pin
                    break
                if level.kind(instance) == "scan":
                    if instance.name in owner:
                        raise ChainError(f"chain {index} reaches {display(instance.name)}, already on chain {owner[instance.name]}")
                    owner[instance.name] = index
                    chain.flops.append(instance.name)
                    chain.count += 1
                    chain.clocks.append(clock_root(level, instance))
                    parity ^= 1
                    net = level.net(instance, "QN")
                    if net is None:
                        raise ChainError(f"chain {index} stops at {display(instance.name)}, whose QN is open")
                    continue

                # Pass through a chain of an instantiated partition
                entry = level.sub_pin_bit(instance, pin, pin_index)
                inner = summaries[instance.cell].get(entry)
                if inner is None or inner.error:
                    raise ChainError(f"chain {index} enters {display(instance.name)}.{entry}, which has no working chain")
                key = (instance.name, entry)
                if key in used_segments:
                    raise ChainError(f"chain {index} enters {display(instance.name)}.{entry}, already on chain {used_segments[key]}")
                used_segments[key] = index
                chain.segments.append(key)
                chain.count += inner.count
                chain.clocks.extend(clock_root(level, instance, root) for root in inner.clocks)
                parity ^= inner.polarity
                out_pin = re.match(r"\w+", inner.exit).group()
                ports = level.modules[instance.cell].bits(out_pin)
                net = level.net(instance, out_pin, ports.index(inner.exit))
                if net is None:
                    raise ChainError(f"chain {index} stops at {display(instance.name)}.{inner.exit}, which is open")
            expected = bit.replace("scan_in", "scan_out")
            if chain.exit != expected:
                raise ChainError(f"chain {index} leaves at {chain.exit}, not at {expected}")
            chain.polarity = parity
        except ChainError as error:
            chain.error = str(error)
    chains.sort(key=lambda chain: chain.index)
    return chains, owner, used_segments


def describe(load):
    instance, pin, index = load
    if instance == "port":
        return pin
    return f"{display(instance.name)}.{pin}"


def clock_root(level, instance, inner_root=None):
    """Name the clock source of a flop, followed up through the instances above it."""
    if inner_root is None:
        return level.source(level.pin_bit(instance, "CLK"), through_gates=True)
    root, parity = inner_root
    if not isinstance(root, tuple):
        return (f"{display(instance.name)}.{root}", parity)
    port_bit = root[1]
    name = re.match(r"\w+", port_bit).group()
    index = level.modules[instance.cell].bits(name).index(port_bit)
    connected = instance.pins.get(name) or []
    outer_bit = connected[index] if index < len(connected) else "1'bx"
    if not outer_bit.startswith("1'b"):
        outer_bit = level.find(outer_bit)
    outer, outer_parity = level.source(outer_bit, through_gates=True)
    return (outer, parity ^ outer_parity)


def clock_label(root):
    name, parity = root
    if isinstance(name, tuple):
        name = name[1]
    return name + (" (falling)" if parity else "")


def clock_summary(chain):
    runs = []
    for root in chain.clocks:
        label = clock_label(root)
        if runs and runs[-1][0] == label:
            runs[-1][1] += 1
        else:
            runs.append([label, 1])
    totals = {}
    for label, count in runs:
        totals[label] = totals.get(label, 0) + count
    text = ", ".join(f"{label} {count}" for label, count in totals.items())
    return text, len(runs) - 1


# Models and bench

def run_tool(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise RunError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise RunError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise RunError(f"{command[0]} exited with {result.returncode}, see {log}\n    " + "\n    ".join(tail))


def project_model_names():
    names = {}
    for path in PROJECT_MODELS:
        if not path.is_file():
            raise RunError(f"missing model {path}")
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            names[name] = path
    return names


def build_models(needed, cells, library, physical, work):
    models = work / "cells.v"
    project = project_model_names()
    from_liberty = sorted(name for name in needed if name not in project and name not in physical)
    missing = [name for name in from_liberty if name not in cells]
    if missing:
        raise RunError(f"no Liberty cell and no model for {', '.join(missing)}")

    # Generate functional models of the kit cells from Liberty
    script = f"read_liberty -ignore_miss_func {library}; select {' '.join(from_liberty)}; write_verilog -noattr -selected {models}"
    run_tool(["yosys", "-q", "-p", script], work / "yosys.log", 600)
    written = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    missing = [name for name in from_liberty if name not in written]
    if missing:
        raise RunError(f"Yosys wrote no model for {', '.join(missing)}, see {work / 'yosys.log'}")

    # Physical-only cells become empty modules
    with open(models, "a") as handle:
        for name in sorted(physical):
            handle.write(f"\nmodule {name} ();\nendmodule\n")
    used_project = sorted({project[name] for name in needed if name in project})
    return [models] + used_project


def write_bench(module, inputs_held, chain_count, cycles, work):
    lines = [
        "// Scan shift bench, generated by scripts/scan_shift_sim.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_bench;",
        "",
        f"    localparam int CHAINS = {chain_count};",
        f"    localparam int CYCLES = {cycles};",
        "",
        "    logic clk = 1'b0;",
        "    logic [CHAINS-1:0] scan_in = '0;",
        "    wire [CHAINS-1:0] scan_out;",
        "    logic [CHAINS-1:0] stream [CYCLES];",
        "    integer captured;",
        "",
        f"    {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        if port in ("clk", "scan_in", "scan_out"):
            connections.append(f"        .{port}({port})")
        elif module.directions[port] == "input":
            connections.append(f"        .{port}({inputs_held[port]})")
        else:
            connections.append(f"        .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    initial begin",
        f"        $readmemb(\"{work / 'stream.txt'}\", stream);",
        f"        captured = $fopen(\"{work / 'captured.txt'}\", \"w\");",
        f"        #({PERIOD_NS} * 2);",
        "",
        "        // Sample each output before the edge that shifts the next bit",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            scan_in = stream[cycle];",
        f"            #({PERIOD_NS} * 0.4);",
        "            $fwrite(captured, \"%b\\n\", scan_out);",
        f"            #({PERIOD_NS} * 0.1) clk = 1'b1;",
        f"            #({PERIOD_NS} * 0.5) clk = 1'b0;",
        "        end",
        "",
        "        $fclose(captured);",
        "        $display(\"SHIFT DONE %0d\", CYCLES);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    bench = work / "scan_bench.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def held_value(module, port):
    width = len(module.bits(port))
    if port in ("scan_en", "test_mode"):
        return "1'b1"
    if re.search(r"(rst|reset)\w*n$", port) and width == 1:
        return "1'b1"
    return f"{width}'d0" if width > 1 else "1'b0"


# Stream comparison

def to_integer(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return value


def search_fit(sent, received):
    """Shortest length and polarity with which the output repeats the input, or None."""
    cycles = len(sent)
    sent_value = to_integer(sent)
    received_value = to_integer(received)
    for length in range(0, cycles - MARGIN_BITS + 1):
        mask = (1 << (cycles - length)) - 1
        difference = ((received_value >> length) ^ sent_value) & mask
        if difference == 0:
            return length, 0
        if difference == mask:
            return length, 1
    return None


def polarity_name(polarity):
    return "inverted" if polarity else "true"


# Main

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("--level", required=True, choices=["tbuf_bank", "tbuf_resolve", "tbuf"])
    parser.add_argument("--netlist", action="append", required=True, type=Path,
                        help="gate-level netlist, the level's own first, then those of its partitions")
    parser.add_argument("--work", type=Path, help="build folder, build/scan_sim/<level> by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = (arguments.work or ROOT / "build/scan_sim" / arguments.level).resolve()
    start = time.time()
    try:
        failures = run(arguments, work)
    except RunError as error:
        say(f"ERROR: {error}")
        say("FAIL (the check did not run to its end)")
        return 2
    say(f"{time.time() - start:.1f} s in all")
    if failures:
        say(f"FAIL, {failures} fault{'s' if failures != 1 else ''}")
        return 1
    say("PASS")
    return 0


def run(arguments, work):
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise RunError(f"{tool} is not on PATH")
    build = (ROOT / "build").resolve()
    if build not in work.parents:
        raise RunError(f"the build folder {work} is not under {build}")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Read the netlists
    modules = {}
    for path in arguments.netlist:
        if not path.is_file():
            raise RunError(f"missing netlist {path}")
        began = time.time()
        parsed = parse_netlist(path)
        for name, module in parsed.items():
            if name in modules:
                raise RunError(f"module {name} is defined in {modules[name].path} and in {path}")
            modules[name] = module
        say(f"read {path}: {', '.join(parsed)} ({time.time() - began:.1f} s)")
    if arguments.level not in modules:
        raise RunError(f"no module {arguments.level} in the netlists")
    top = modules[arguments.level]
    for port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in top.directions:
            raise RunError(f"{arguments.level} has no port {port}")

    # Keep the modules below the level, and the cells they use
    below = []
    pending = [top.name]
    while pending:
        name = pending.pop()
        if name in below:
            continue
        below.append(name)
        pending.extend(instance.cell for instance in modules[name].instances.values() if instance.cell in modules)
    needed = sorted({instance.cell for name in below for instance in modules[name].instances.values()
                     if instance.cell not in modules})
    cells, library = read_liberty_cells(needed, work)
    project = project_model_names()
    physical = set()
    for cell in needed:
        if cell in cells or cell in project:
            continue
        if all(not instance.pins for name in below for instance in modules[name].instances.values() if instance.cell == cell):
            physical.add(cell)
    say(f"{len(needed)} cell types, {len(cells)} from Liberty, {len(physical)} without function "
        f"({', '.join(sorted(physical)) or 'none'})")
    for cell in needed:
        if cell not in cells and cell not in physical and cell not in project:
            raise RunError(f"no Liberty cell and no model for {cell}")
        if cell in project and cell not in cells and not cell.startswith("fakeregfile"):
            raise RunError(f"no Liberty cell for {cell}, so its pins are unknown")

    # Trace every module bottom up
    levels = {}
    summaries = {}
    failures = 0
    for name in reversed(below):
        level = Level(modules[name], modules, cells)
        levels[name] = level
        chains, owner, used_segments = trace_module(level, summaries)
        summaries[name] = {chain.entry: chain for chain in chains}
        failures += report_trace(level, chains, owner, used_segments, summaries, name == top.name)

    # Shift a pseudo-random stream through every chain at once
    chains = list(summaries[top.name].values())
    traced = [chain.count for chain in chains if not chain.error]
    scan_total = count_scan(levels, top.name)
    longest = max(traced) if len(traced) == len(chains) else scan_total
    cycles = longest + MARGIN_BITS
    generator = random.Random(arguments.seed)
    streams = []
    for chain in chains:
        bits = [0, 1, 1, 0] + [generator.randint(0, 1) for _ in range(cycles - 4)]
        streams.append(bits)
    width = len(top.bits("scan_in"))
    order = [int(re.search(r"\d+", bit).group()) if "[" in bit else 0 for bit in top.bits("scan_in")]
    with open(work / "stream.txt", "w") as handle:
        for cycle in range(cycles):
            word = [0] * width
            for chain, bits in zip(chains, streams):
                word[order.index(chain.index)] = bits[cycle]
            handle.write("".join(str(bit) for bit in word) + "\n")

    inputs_held = {port: held_value(top, port) for port in top.ports
                   if top.directions[port] == "input" and port not in ("clk", "scan_in")}
    held = ", ".join(f"{port} 1" for port, value in inputs_held.items() if value == "1'b1")
    say(f"shift mode: clk at {PERIOD_NS} ns, {held}, other inputs 0")

    sources = build_models(needed, cells, library, physical, work)
    bench = write_bench(top, inputs_held, width, cycles, work)
    netlists = [path.resolve() for path in arguments.netlist]

    # Compile the bench
    say(f"compiling {len(netlists)} netlists with Verilator, {arguments.jobs} jobs")
    began = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--top-module", "scan_bench",
               "-Mdir", str(work / "obj"), "-o", "scan_bench", str(bench)] + [str(path) for path in sources + netlists]
    run_tool(command, work / "verilator.log", COMPILE_TIMEOUT)
    say(f"compiled in {time.time() - began:.1f} s")

    # Run the shift
    say(f"shifting {cycles} cycles")
    began = time.time()
    run_tool([str(work / "obj/scan_bench")], work / "shift.log", RUN_TIMEOUT, cwd=work)
    if f"SHIFT DONE {cycles}" not in (work / "shift.log").read_text():
        raise RunError(f"the bench did not finish, see {work / 'shift.log'}")
    say(f"shifted in {time.time() - began:.1f} s")
    captured = (work / "captured.txt").read_text().split()
    if len(captured) != cycles or any(not re.fullmatch(rf"[01]{{{width}}}", word) for word in captured):
        raise RunError(f"{work / 'captured.txt'} does not hold {cycles} words of {width} known bits")

    # Compare each output with its input
    print()
    print(f"{'chain':>5}  {'scan flops':>10}  {'length':>6}  {'polarity':<8}  {'clock changes':>13}  result")
    for chain, sent in zip(chains, streams):
        column = order.index(chain.index)
        received = [int(word[column]) for word in captured]
        observed = search_fit(sent, received)
        length = f"{observed[0]}" if observed else "-"
        polarity = polarity_name(observed[1]) if observed else "-"
        problems = []
        if chain.error:
            problems.append(chain.error)
        if observed is None:
            missed = ""
            if not chain.error:
                wrong = sum(received[cycle] != sent[cycle - chain.count] ^ chain.polarity
                            for cycle in range(chain.count, cycles))
                missed = f", {wrong} of {cycles - chain.count} bits did not arrive"
            problems.append(f"scan_out[{chain.index}] repeats scan_in[{chain.index}] at no length and polarity{missed}")
        elif not chain.error and observed != (chain.count, chain.polarity):
            problems.append(f"scan_out[{chain.index}] repeats scan_in[{chain.index}] after {observed[0]} cycles, "
                            f"{polarity_name(observed[1])}, but the netlist has {chain.count} flops, "
                            f"{polarity_name(chain.polarity)}")
        elif observed[0] == 0:
            problems.append(f"scan_out[{chain.index}] follows scan_in[{chain.index}] with no flop between them")
        changes = clock_summary(chain)[1] if chain.clocks else 0
        result = "FAIL" if problems else "PASS"
        print(f"{chain.index:>5}  {chain.count:>10}  {length:>6}  {polarity:<8}  {changes:>13}  {result}")
        for problem in problems:
            print(f"       {problem}")
        failures += len(problems)
    print()
    return failures


def count_scan(levels, name):
    level = levels[name]
    total = 0
    for instance in level.module.instances.values():
        kind = level.kind(instance)
        if kind == "scan":
            total += 1
        elif kind == "module":
            total += count_scan(levels, instance.cell)
    return total


def report_trace(level, chains, owner, used_segments, summaries, is_top):
    """Print the traced chains of one module and count its faults."""
    module = level.module
    failures = 0
    scan_flops = [instance for instance in module.instances.values() if level.kind(instance) == "scan"]
    other_flops = [instance for instance in module.instances.values() if level.kind(instance) in ("flop", "gate")]
    say(f"{module.name}: {len(scan_flops)} scan flops of its own, {len(chains)} chains")
    for chain in chains:
        if chain.error:
            say(f"  chain {chain.index}: trace FAIL, {chain.error}")
            failures += 0 if is_top else 1
            continue
        clocks, changes = clock_summary(chain)
        parts = f", through {', '.join(f'{display(name)}.{port}' for name, port in chain.segments)}" if chain.segments else ""
        say(f"  chain {chain.index}: {chain.count} flops, {polarity_name(chain.polarity)} at {chain.exit}{parts}")
        say(f"    clocks {clocks}, {changes} changes of clock source along the chain")

    # Every scan flop on exactly one chain
    missing = [instance.name for instance in scan_flops if instance.name not in owner]
    if missing:
        names = ", ".join(display(name) for name in missing[:5])
        say(f"  FAIL: {len(missing)} of {len(scan_flops)} scan flops are on no chain ({names})")
        failures += 1
    else:
        say(f"  every scan flop is on exactly one chain ({len(owner)} of {len(scan_flops)})")
    for instance in module.instances.values():
        if level.kind(instance) != "module" or "scan_in" not in instance.pins:
            continue
        for entry in summaries[instance.cell]:
            if (instance.name, entry) not in used_segments:
                say(f"  FAIL: {display(instance.name)}.{entry} is on no chain")
                failures += 1

    # Scan enable of every scan flop
    wrong_enable = []
    for instance in scan_flops:
        root, parity = level.source(level.pin_bit(instance, "SE"))
        if root != ("port", "scan_en") or parity:
            wrong_enable.append((instance.name, root, parity))
    if wrong_enable:
        name, root, parity = wrong_enable[0]
        root = root[1] if isinstance(root, tuple) else root
        say(f"  FAIL: {len(wrong_enable)} scan flops take SE from elsewhere than scan_en "
            f"(first {display(name)} from {'inverted ' if parity else ''}{root})")
        failures += 1

    # Flops left out of the chains
    for instance in other_flops:
        if level.kind(instance) == "flop":
            say(f"  not scanned: {display(instance.name)} ({instance.cell})")

    # Clock gates must pass the clock in shift mode
    enables = {}
    closed = []
    for instance in other_flops:
        if level.kind(instance) != "gate":
            continue
        root, parity = level.source(level.pin_bit(instance, "SE"))
        label = (root[1] if isinstance(root, tuple) else root) + (" inverted" if parity else "")
        enables[label] = enables.get(label, 0) + 1
        if root not in (("port", "scan_en"), ("port", "test_mode")) or parity:
            closed.append(f"{display(instance.name)} from {label}")
    if enables:
        say(f"  {sum(enables.values())} clock gates, test enable from "
            f"{', '.join(f'{label} ({count})' for label, count in sorted(enables.items()))}")
    if closed:
        say(f"  FAIL: {len(closed)} clock gates take their test enable from neither scan_en nor test_mode "
            f"(first {closed[0]})")
        failures += 1
    return failures


if __name__ == "__main__":
    sys.exit(main())
