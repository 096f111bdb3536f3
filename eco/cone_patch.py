#!/usr/bin/env python3
"""Functional patch of a routed netlist

Copies the fan-in cone of each changed register from the new synthesis into the routed netlist
and writes the edits as an OpenROAD Tcl script.
"""

import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile|tbuf_)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
STRENGTH = re.compile(r"(x[0-9p]+)?_ASAP7_75t_(L|R|SL)$")


def log(message):
    print(f"cone_patch: {message}", flush=True)


# Read pin directions from Liberty
def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        group = None
        for match in re.finditer(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?', text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = name
                directions.setdefault(cell, {})
            elif kind in ("pin", "bus"):
                group = name
            elif direction and cell and group:
                directions[cell][group] = direction
    return directions


# Parse a structural Verilog netlist
def unescape(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    inputs = set()
    outputs = set()
    aliases = []
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            declaration = words[1]
            width = None
            range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", declaration, re.S)
            if range_match:
                high, low, declaration = int(range_match.group(1)), int(range_match.group(2)), range_match.group(3)
                width = range(min(high, low), max(high, low) + 1)
            for name in [unescape(part) for part in declaration.split(",") if part.strip()]:
                bits = [f"{name}[{index}]" for index in width] if width else [name]
                if words[0] == "input":
                    inputs.update(bits)
                elif words[0] == "output":
                    outputs.update(bits)
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases.append((normalize(left), normalize(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cone_patch: cannot read statement in {path}: {statement[:120]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in connection_list(connections):
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [part for part in expression.strip("{} ").split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = normalize(part)
            else:
                pins[pin] = normalize(expression)
        instances[name] = (master, pins)
    return instances, inputs, outputs, aliases


def connection_list(text):
    position = 0
    while True:
        match = re.compile(r"\.(\\\S+|\w+)\s*\(").search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        yield unescape(match.group(1)), text[match.end():index - 1].strip()
        position = index


def normalize(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    if re.fullmatch(r"1'b[01]", expression):
        return expression
    return re.sub(r"\s+", "", expression)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances, self.inputs, self.outputs, aliases = parse_netlist(path)
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = {}
        physical = [name for name, (master, _) in self.instances.items() if PHYSICAL.match(master)]
        for name in physical:
            del self.instances[name]
        for name, (master, pins) in self.instances.items():
            cell_pins = directions.get(master)
            if cell_pins is None:
                raise SystemExit(f"cone_patch: {path}: no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                net = self.find(net)
                direction = cell_pins.get(pin) or cell_pins.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"cone_patch: {path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.instances[instance][0]))

    def input_pins(self, instance, directions):
        master, pins = self.instances[instance]
        return sorted(pin for pin in pins if directions[master].get(pin) != "output")


def function(master):
    return STRENGTH.sub("", master)


# Structural signatures over leaves that keep their names
class Signatures:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}
        self.ids = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            key, pending = self.key(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.ids.setdefault(key, len(self.ids))
            stack.pop()
        return self.memo[net]

    def key(self, net):
        netlist = self.netlist
        if re.fullmatch(r"1'b[01]", net):
            return ("const", net), []
        if net not in netlist.driver:
            if net in netlist.inputs:
                return ("port", net), []
            raise SystemExit(f"cone_patch: {netlist.path}: net {net} has no driver")
        instance, pin = netlist.driver[net]
        if netlist.sequential(instance):
            return ("register", instance, pin), []
        inputs = [(pin_name, netlist.net(instance, pin_name)) for pin_name in netlist.input_pins(instance, self.directions)]
        pending = [input_net for _, input_net in inputs if input_net not in self.memo]
        if pending:
            return None, pending
        master = netlist.instances[instance][0]
        return ("gate", function(master), pin, tuple((p, self.memo[n]) for p, n in inputs)), []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file naming the changed registers")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    log(f"{len(directions)} Liberty cells read")
    old = Netlist(args.old_synth, directions)
    new = Netlist(args.new_synth, directions)
    routed = Netlist(args.routed, directions)
    log(f"{len(old.instances)} cells in the 1.0 synthesis, {len(new.instances)} in the new one, "
        f"{len(routed.instances)} in the routed netlist")
    with open(args.registers) as handle:
        registers = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

    old_signatures = Signatures(old, directions)
    new_signatures = Signatures(new, directions)
    old_by_signature = {}
    for net in old.driver:
        instance, _ = old.driver[net]
        if not old.sequential(instance):
            old_by_signature.setdefault(old_signatures.of(net), net)
    for net in old.inputs:
        old_by_signature.setdefault(old_signatures.of(net), net)
    # Translate the new synthesis's signature ids into the old one's by key
    old_ids = old_signatures.ids
    new_key = {value: key for key, value in new_signatures.ids.items()}

    def old_id(new_id):
        if new_id not in new_key:
            new_key.update({value: key for key, value in new_signatures.ids.items()})
        key = new_key[new_id]
        if key[0] == "gate":
            translated = tuple((pin, old_id(value)) for pin, value in key[3])
            if any(value is None for _, value in translated):
                return None
            key = key[:3] + (translated,)
        return old_ids.get(key)

    # Routed nets that carry the old netlist's signals
    def port_net(port):
        # An input port drives its port buffer alone, whose output is the signal inside.
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and function(routed.instances[loads[0][0]][0]).startswith("BUF"):
            instance = loads[0][0]
            output = [pin for pin, direction in directions[routed.instances[instance][0]].items()
                      if direction == "output"][0]
            return routed.net(instance, output)
        return port

    def routed_net_of_old(net):
        if net in old.inputs:
            return port_net(net)
        instance, pin = old.driver[net]
        if instance not in routed.instances:
            return None
        if function(routed.instances[instance][0]) != function(old.instances[instance][0]):
            return None
        return routed.net(instance, pin)

    created = []
    new_nets = {}
    reused = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def build(net):
        if net in new_nets:
            return new_nets[net]
        if re.fullmatch(r"1'b[01]", net):
            raise SystemExit(f"cone_patch: a constant {net} reaches the cone")
        signature = new_signatures.of(net)
        translated = old_id(signature)
        if translated is not None and translated in old_by_signature:
            target = routed_net_of_old(old_by_signature[translated])
            if target is not None:
                new_nets[net] = target
                reused[target] = net
                return target
        if net not in new.driver:
            raise SystemExit(f"cone_patch: input {net} of the new cone has no routed net")
        instance, pin = new.driver[net]
        if new.sequential(instance):
            if instance not in routed.instances:
                raise SystemExit(f"cone_patch: register {instance} is not in the routed netlist")
            target = routed.net(instance, pin)
            if target is None:
                raise SystemExit(f"cone_patch: {instance}/{pin} is unconnected in the routed netlist")
            new_nets[net] = target
            return target
        master = new.instances[instance][0]
        name = fresh("cell")
        output = fresh("net")
        new_nets[net] = output
        connections = {"_output": output, pin: output}
        for input_pin in new.input_pins(instance, directions):
            connections[input_pin] = build(new.net(instance, input_pin))
        created.append((name, master, connections, instance))
        return output

    edits = []
    for register in registers:
        if register not in new.instances or register not in routed.instances:
            raise SystemExit(f"cone_patch: register {register} is missing from a netlist")
        target = build(new.net(register, "D"))
        current = routed.net(register, "D")
        edits.append((register, current, target))
        log(f"{register}/D: {current} -> {target}")

    # Write the edits
    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by eco/cone_patch.py, do not edit\n")
        tcl.write("set block [ord::get_db_block]\n")
        tcl.write("set eco_new_cells {}\n")
        for name, _, connections, _ in created:
            tcl.write(f"odb::dbNet_create $block {{{connections['_output']}}}\n")
        for name, master, connections, _ in created:
            tcl.write(f"eco_add_cell {{{name}}} {{{master}}} {{{' '.join(f'{{{p}}} {{{n}}}' for p, n in connections.items() if p != '_output')}}}\n")
        for register, current, target in edits:
            tcl.write(f"eco_reconnect {{{register}}} D {{{target}}} {{{current}}}\n")
    with open(args.report, "w") as report:
        report.write("# generated by eco/cone_patch.py\n")
        report.write(f"registers {len(edits)}\n")
        report.write(f"cells_added {len(created)}\n")
        report.write(f"nets_reused {len(reused)}\n")
        for name, master, connections, origin in created:
            report.write(f"cell {name} {master} from {origin}\n")
        for target, origin in sorted(reused.items()):
            report.write(f"reused {target} for {origin}\n")
        for register, current, target in edits:
            report.write(f"register {register} D {current} -> {target}\n")
    log(f"{len(created)} cells to add, {len(reused)} routed signals reused, {len(edits)} register pins to reconnect")


if __name__ == "__main__":
    main()
