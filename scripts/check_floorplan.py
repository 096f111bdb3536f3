#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TARGETS = {
    "tbuf_bank": {"utilization": 54.0, "top_layer": 5, "supply_layer": 5, "own_chains": 2},
    "tbuf_resolve": {"utilization": 50.0, "top_layer": 5, "supply_layer": 5, "own_chains": 2},
    "tbuf": {"utilization": None, "top_layer": 7, "supply_layer": 9, "own_chains": 2},
}

# Placed utilization may sit this many points from the target, because the core is sized
# for about 10% growth in cell area after placement.
UTILIZATION_TOLERANCE = 5.0

# Edges fixed by the floorplan, in each level's own frame
PLAN_SIDES = {
    "tbuf_bank": [("line_*", "east"), ("frag_*", "south"), ("clk", "south")],
    "tbuf_resolve": [],
    "tbuf": [("frag_*", "south"), ("px_*", "south"), ("clk", "south"), ("s_axi_*", "west"),
             ("axi_clk", "west"), ("scan_*", "west")],
}

# Hardened blocks at the top: orientation and quadrant around resolve
TOP_BLOCKS = {
    "u_bank0": ("R0", "west", "north"),
    "u_bank1": ("MY", "east", "north"),
    "u_bank2": ("MX", "west", "south"),
    "u_bank3": ("R180", "east", "south"),
}

# Tcl run inside openroad: the level's flow settings, then the database, one record a line
DUMP_TCL = r"""
set out [open $::env(FLOORPLAN_DUMP) w]
set level $::env(LEVEL)
source flow/common.tcl
source flow/$level/config.tcl
foreach name {core_utilization signal_layers clock_layers pin_layers sram_name_pattern sram_halo scan_exclude} {
    if {[info exists $name]} {
        puts $out [join [list SETTING $name [set $name]] \t]
    }
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
if {$block == "NULL"} {
    error "no block in $::env(FLOORPLAN_ODB)"
}
proc microns {box} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $out [join [concat DIE [microns [$block getDieArea]]] \t]
puts $out [join [concat CORE [microns [$block getCoreArea]]] \t]
foreach row [$block getRows] {
    puts $out [join [concat ROW [microns [$row getBBox]]] \t]
}
foreach blockage [$block getBlockages] {
    puts $out [join [concat BLOCKAGE [$blockage isSoft] [microns [$blockage getBBox]]] \t]
}

# Instances and their connections
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set halo [$inst getHalo]
    set halo_box [expr {$halo == "NULL" ? {none} : [microns $halo]}]
    puts $out [join [concat INST [list [$inst getName] [$master getName] [$master isBlock] \
        [$inst getPlacementStatus] [$inst getOrient]] [microns [$inst getBBox]] [list $halo_box]] \t]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL"} {
            puts $out [join [list TERM [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
                [$net getName] [$net getSigType]] \t]
        }
        if {[$master isBlock] && [$iterm getSigType] == "SIGNAL"} {
            lappend pins [microns [$iterm getBBox]]
        }
    }
    if {[llength $pins]} {
        set xs {}
        set ys {}
        foreach pin $pins {
            lappend xs [lindex $pin 0] [lindex $pin 2]
            lappend ys [lindex $pin 1] [lindex $pin 3]
        }
        puts $out [join [list MACROPINS [$inst getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \t]
    }
}

# Ports and their shapes
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list PORT [$bterm getName] [$bterm getIoType] [$net getName] [$net getSigType]] \t]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [join [concat PINBOX [list [$bterm getName] [[$box getTechLayer] getName]] [microns $box]] \t]
        }
    }
}

# Supply wiring layers
foreach net [$block getNets] {
    if {[$net getSigType] != "POWER" && [$net getSigType] != "GROUND"} {
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via != "NULL"} {
                    lappend layers [[$via getTopLayer] getName]
                }
            } else {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer [lsort -unique $layers] {
        puts $out [join [list SUPPLY [$net getName] $layer] \t]
    }
}
puts $out END
close $out
"""

FIELD_COUNTS = {"SETTING": 3, "DIE": 5, "CORE": 5, "ROW": 5, "BLOCKAGE": 6, "INST": 11, "TERM": 6,
                "MACROPINS": 6, "PORT": 5, "PINBOX": 7, "SUPPLY": 3}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"layer name '{name}' is not of the form M<n>")
    return int(match.group(1))


def top_of_range(text):
    layers = re.findall(r"M(\d+)", text)
    if not layers:
        raise Unreadable(f"setting '{text}' names no layer")
    return max(int(layer) for layer in layers)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def run_dump(level, odb, threads, tcl=DUMP_TCL):
    # Dump settings and database through openroad
    with tempfile.TemporaryDirectory(prefix="check_floorplan_") as scratch:
        script = Path(scratch) / "dump.tcl"
        dump = Path(scratch) / "dump.txt"
        script.write_text(tcl)
        environment = dict(os.environ, LEVEL=level, BUILD_DIR=scratch, FLOORPLAN_ODB=str(odb),
                           FLOORPLAN_DUMP=str(dump))
        if "FLOW_HOME" not in environment:
            raise Unreadable("FLOW_HOME is not set, so the flow settings cannot be read")
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
        try:
            result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
        except FileNotFoundError:
            raise Unreadable("openroad is not on PATH")
        except subprocess.TimeoutExpired:
            raise Unreadable("openroad did not finish the dump within 900 s")
        if result.returncode != 0 or not dump.exists():
            tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
            raise Unreadable(f"openroad exited with {result.returncode}:\n{tail}")
        return dump.read_text().splitlines()


def parse_dump(lines):
    # Parse every record, and refuse any line that is not one
    design = {"settings": {}, "rows": [], "blockages": [], "insts": {}, "terms": [], "macro_pins": {},
              "ports": {}, "pin_boxes": {}, "supply": []}
    if not lines or lines[-1] != "END":
        raise Unreadable("the dump has no END record, so it was cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELD_COUNTS or len(fields) != FIELD_COUNTS[kind]:
            raise Unreadable(f"dump line {number} cannot be read: {line[:120]}")
        try:
            if kind == "SETTING":
                design["settings"][fields[1]] = fields[2]
            elif kind in ("DIE", "CORE"):
                design[kind.lower()] = tuple(float(value) for value in fields[1:])
            elif kind == "ROW":
                design["rows"].append(tuple(float(value) for value in fields[1:]))
            elif kind == "BLOCKAGE":
                design["blockages"].append((fields[1] == "1", tuple(float(value) for value in fields[2:])))
            elif kind == "INST":
                name, master, is_block, status, orient = fields[1:6]
                box = tuple(float(value) for value in fields[6:10])
                halo = None if fields[10] == "none" else tuple(float(value) for value in fields[10].split())
                design["insts"][name] = {"master": master, "block": is_block == "1", "status": status,
                                         "orient": orient, "box": box, "halo": halo}
            elif kind == "TERM":
                design["terms"].append(tuple(fields[1:]))
            elif kind == "MACROPINS":
                design["macro_pins"][fields[1]] = tuple(float(value) for value in fields[2:])
            elif kind == "PORT":
                design["ports"][fields[1]] = {"io": fields[2], "net": fields[3], "type": fields[4]}
            elif kind == "PINBOX":
                design["pin_boxes"].setdefault(fields[1], []).append(
                    (fields[2], tuple(float(value) for value in fields[3:])))
            elif kind == "SUPPLY":
                design["supply"].append((fields[1], fields[2]))
        except ValueError:
            raise Unreadable(f"dump line {number} has a field that is not a number: {line[:120]}")
    for kind in ("die", "core"):
        if kind not in design:
            raise Unreadable(f"the dump has no {kind.upper()} record")
    return design


def expand_pins(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if first <= last else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    # Read the flow's pin-order file: side, span, pins in order
    if not path.exists():
        raise Unreadable(f"{path} does not exist")
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(south|north|west|east)\s+([0-9.]+)\s+([0-9.]+)\s+(.+)", line)
        if not match:
            raise Unreadable(f"{path}:{number} cannot be read: {line}")
        names = [name for word in match.group(4).split() for name in expand_pins(word)]
        groups.append((match.group(1), float(match.group(2)), float(match.group(3)), names))
    return groups


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = {}
        self.passed = set()

    def item(self, name, problems, summary):
        if problems:
            self.failed[name] = problems
            print(f"  FAIL  {name}: {summary}")
            for problem in problems[:12]:
                print(f"          {problem}")
            if len(problems) > 12:
                print(f"          and {len(problems) - 12} more")
        else:
            self.passed.add(name)
            print(f"  PASS  {name}: {summary}")


def port_side(design, name):
    # Find the die edge that a port's shapes touch, and its place along that edge
    die = design["die"]
    boxes = design["pin_boxes"].get(name)
    if not boxes:
        return None, None
    box = boxes[0][1]
    epsilon = 0.001
    if abs(box[1] - die[1]) < epsilon:
        side, along = "south", ((box[0] + box[2]) / 2 - die[0]) / (die[2] - die[0])
    elif abs(box[3] - die[3]) < epsilon:
        side, along = "north", ((box[0] + box[2]) / 2 - die[0]) / (die[2] - die[0])
    elif abs(box[0] - die[0]) < epsilon:
        side, along = "west", ((box[1] + box[3]) / 2 - die[1]) / (die[3] - die[1])
    elif abs(box[2] - die[2]) < epsilon:
        side, along = "east", ((box[1] + box[3]) / 2 - die[1]) / (die[3] - die[1])
    else:
        side, along = "inside", None
    return side, along


def check_utilization(report, design, target):
    cell_area = sum(area(inst["box"]) for inst in design["insts"].values())
    utilization = 100.0 * cell_area / area(design["core"])
    setting = design["settings"].get("core_utilization")
    problems = []
    if target is None:
        report.item("utilization", problems, f"{utilization:.1f}% of the core (no target at this level)")
        return
    if setting is None:
        problems.append("the flow settings have no core_utilization")
    elif abs(100.0 * float(setting) - target) > 0.05:
        problems.append(f"core_utilization is {setting}, the target is {target / 100:.2f}")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        problems.append(f"placed utilization {utilization:.1f}% is outside {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")
    report.item("utilization", problems,
                f"{utilization:.1f}% placed, core_utilization {setting}, target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")


def check_keepouts(report, design, level):
    srams = {name: inst for name, inst in design["insts"].items() if inst["master"] == "fakeregfile_128x64"}
    if level == "tbuf":
        report.item("keepouts", [], "no SRAM at this level; each bank holds its own")
        return
    if not srams:
        report.item("keepouts", [], "no SRAM in this partition")
        return
    if "sram_halo" not in design["settings"]:
        report.item("keepouts", ["the flow settings have no sram_halo"], "cannot judge keep-outs")
        return
    halo = float(design["settings"]["sram_halo"])
    cells = [(name, inst["box"]) for name, inst in design["insts"].items() if not inst["block"]]
    problems = []
    for name, sram in sorted(srams.items()):
        keepout = grow(sram["box"], halo - 0.001)
        blocked = any(covers(box, keepout) for soft, box in design["blockages"] if not soft)
        halo_set = sram["halo"] is not None and min(sram["halo"]) >= halo - 0.001
        rows = [row for row in design["rows"] if overlaps(row, keepout)]
        if rows and not blocked and not halo_set:
            problems.append(f"{plain(name)}: {len(rows)} rows reach into its {halo} um keep-out")
        intruders = [cell for cell, box in cells if overlaps(box, keepout)]
        if intruders:
            problems.append(f"{plain(name)}: {len(intruders)} cells inside its keep-out, such as {plain(intruders[0])}")
    report.item("keepouts", problems, f"{len(srams)} SRAMs, each with {halo} um free of rows and cells")


def check_pins(report, design, level, pin_file):
    groups = read_pin_order(pin_file)
    problems = []
    placed = set()
    for side, start, end, names in groups:
        previous = None
        slack = 0.01
        for name in names:
            if name not in design["ports"]:
                problems.append(f"{pin_file.name} names {name}, which is not a port")
                continue
            placed.add(name)
            found, along = port_side(design, name)
            if found is None:
                problems.append(f"{name} has no pin shape")
                continue
            if found != side:
                problems.append(f"{name} is on the {found} edge, {pin_file.name} puts it on the {side} edge")
                continue
            if not start - slack <= along <= end + slack:
                problems.append(f"{name} lies at {along:.3f} of the {side} edge, outside {start} to {end}")
            if previous is not None and along <= previous:
                problems.append(f"{name} breaks the order of its group on the {side} edge")
            previous = along
    signal_ports = [name for name, port in design["ports"].items() if port["type"] not in ("POWER", "GROUND")]
    for name in sorted(set(signal_ports) - placed):
        problems.append(f"{name} is missing from {pin_file.name}")

    # Hold the edges to the floorplan
    rules = list(PLAN_SIDES[level])
    if level == "tbuf_resolve":
        width = len([name for name in signal_ports if name.startswith("line_data[")])
        for name in signal_ports:
            match = re.fullmatch(r"line_(valid|data)\[(\d+)\]", name)
            if match:
                bank = int(match.group(2)) if match.group(1) == "valid" else int(match.group(2)) // (width // 4)
                rules.append((name, "west" if bank % 2 == 0 else "east"))
    for name in signal_ports:
        for pattern, side in rules:
            if fnmatch.fnmatchcase(name, pattern):
                found, along = port_side(design, name)
                if found != side:
                    problems.append(f"{name} is on the {found} edge, the floorplan wants the {side} edge")
                break
    if level == "tbuf":
        for name in signal_ports:
            found, along = port_side(design, name)
            if along is None:
                continue
            if name == "clk" and not 0.4 <= along <= 0.6:
                problems.append(f"clk lies at {along:.2f} of the south edge, not at its centre")
            if name.startswith("frag_") and along >= 0.5:
                problems.append(f"{name} lies on the east half of the south edge")
            if name.startswith("px_") and along <= 0.5:
                problems.append(f"{name} lies on the west half of the south edge")
    report.item("pins", problems, f"{len(placed)} ports against {pin_file} and the floorplan's edges")


def facing_side(inst, pins):
    box = inst["box"]
    distances = {"west": pins[0] - box[0], "east": box[2] - pins[2], "south": pins[1] - box[1],
                 "north": box[3] - pins[3]}
    return min(distances, key=distances.get)


def check_orientation(report, design, level):
    problems = []
    if level == "tbuf":
        resolve = design["insts"].get("u_resolve")
        if resolve is None:
            report.item("orientation", ["u_resolve is not in the database"], "cannot judge the block array")
            return
        centre_x = (resolve["box"][0] + resolve["box"][2]) / 2
        centre_y = (resolve["box"][1] + resolve["box"][3]) / 2
        for name, (orient, east_west, north_south) in TOP_BLOCKS.items():
            inst = design["insts"].get(name)
            if inst is None:
                problems.append(f"{name} is not in the database")
                continue
            if inst["orient"] != orient:
                problems.append(f"{name} is placed {inst['orient']}, the floorplan wants {orient}")
            x = (inst["box"][0] + inst["box"][2]) / 2
            y = (inst["box"][1] + inst["box"][3]) / 2
            if (x < centre_x) != (east_west == "west") or (y > centre_y) != (north_south == "north"):
                problems.append(f"{name} is not {north_south}-{east_west} of u_resolve")
        report.item("orientation", problems, "banks mirrored around the resolve column")
        return

    srams = {name: inst for name, inst in design["insts"].items() if inst["master"] == "fakeregfile_128x64"}
    if not srams:
        report.item("orientation", [], "no SRAM in this partition")
        return
    pattern = design["settings"].get("sram_name_pattern")
    if pattern is None:
        report.item("orientation", ["the flow settings have no sram_name_pattern"], "cannot find the lanes")
        return
    ordered = sorted(srams, key=lambda name: srams[name]["box"][0])
    lanes = []
    for name in ordered:
        match = re.search(pattern, plain(name))
        if not match:
            problems.append(f"{plain(name)} does not match {pattern}")
            continue
        lanes.append(int(match.group(1)))
    if lanes != sorted(lanes):
        problems.append("lane 0 SRAMs are not all west of lane 1 SRAMs")
    if len({srams[name]["box"][1] for name in ordered}) != 1:
        problems.append("the SRAMs are not in one row")
    if abs(max(srams[name]["box"][3] for name in ordered) - design["core"][3]) > 0.6:
        problems.append("the SRAM row is not flush with the north edge of the core")
    if len(ordered) % 2:
        problems.append(f"{len(ordered)} SRAMs cannot form facing pairs")
    for west, east in zip(ordered[0::2], ordered[1::2]):
        west_side = facing_side(srams[west], design["macro_pins"][west])
        east_side = facing_side(srams[east], design["macro_pins"][east])
        if west_side != "east" or east_side != "west":
            problems.append(f"{plain(west)} ({srams[west]['orient']}, pins {west_side}) and "
                            f"{plain(east)} ({srams[east]['orient']}, pins {east_side}) do not face each other")
    report.item("orientation", problems, f"{len(ordered) // 2} facing SRAM pairs along the north edge")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for inst, pin, io, net, sig_type in design["terms"]:
            self.pins.setdefault(inst, {})[pin] = net
            if io == "OUTPUT":
                self.drivers.setdefault(net, []).append((inst, pin))
            else:
                self.loads.setdefault(net, []).append((inst, pin))
        self.port_nets = {}
        for name, port in design["ports"].items():
            self.port_nets.setdefault(port["net"], []).append(name)

    def master(self, inst):
        return self.design["insts"][inst]["master"]

    def passes_through(self, inst):
        # Buffers, inverters and lock-up latches carry a chain unchanged
        master = self.master(inst)
        if re.match(r"(BUF|INV|HB|CKINV|DLL|DHL)", master):
            outputs = [pin for pin in self.pins[inst] if pin in ("Y", "Q")]
            return outputs[0] if outputs else None
        return None

    def follow(self, net, targets):
        # Find the scan inputs and chain ends that a net reaches through buffers
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, depth = stack.pop()
            if current in seen or depth > 40:
                continue
            seen.add(current)
            for port in self.port_nets.get(current, []):
                if port.startswith("scan_out["):
                    reached.append(("port", port))
            for inst, pin in self.loads.get(current, []):
                if (inst, pin) in targets:
                    reached.append(("pin", (inst, pin)))
                    continue
                output = self.passes_through(inst)
                if output is not None and pin in ("A", "D") and output in self.pins[inst]:
                    stack.append((self.pins[inst][output], depth + 1))
        return reached


def check_chains(report, design, level):
    netlist = Netlist(design)
    scan_flops = sorted(name for name, inst in design["insts"].items() if inst["master"].startswith("SDF"))
    scan_inputs = {(flop, "SI") for flop in scan_flops if "SI" in netlist.pins.get(flop, {})}
    block_inputs = set()
    expected = {}
    own = TARGETS[level]["own_chains"]
    if level == "tbuf":
        for bank in range(4):
            for bit in range(2):
                expected[2 * bank + bit] = (f"u_bank{bank}", bit)
        for bit in range(2):
            expected[8 + bit] = ("u_resolve", bit)
        for chain, (inst, bit) in expected.items():
            block_inputs.add((inst, f"scan_in[{bit}]"))
        first_own = 10
    else:
        first_own = 0
    chain_count = len([name for name in design["ports"] if re.fullmatch(r"scan_in\[\d+\]", name)])
    if chain_count != first_own + own:
        report.item("chains", [f"{chain_count} scan_in ports, the plan has {first_own + own}"], "wrong port count")
        return

    # Recognize an unstitched design
    if not scan_flops and level != "tbuf":
        report.item("chains", ["scan chains are not yet stitched: the database holds no scan flop"],
                    "no scan flops")
        return
    if not scan_inputs:
        report.item("chains", ["scan chains are not yet stitched: no scan flop has its SI connected"],
                    f"{len(scan_flops)} scan flops, none stitched")
        return

    problems = []
    on_chain = {}
    lengths = []
    targets = scan_inputs | block_inputs
    for chain in range(chain_count):
        port = design["ports"].get(f"scan_in[{chain}]")
        end_port = f"scan_out[{chain}]"
        if chain in expected:
            inst, bit = expected[chain]
            reached = netlist.follow(port["net"], targets)
            if reached != [("pin", (inst, f"scan_in[{bit}]"))]:
                problems.append(f"scan_in[{chain}] does not reach {inst}/scan_in[{bit}] alone")
            out_net = netlist.pins.get(inst, {}).get(f"scan_out[{bit}]")
            if out_net is None or ("port", end_port) not in netlist.follow(out_net, targets):
                problems.append(f"{inst}/scan_out[{bit}] does not reach {end_port}")
            continue
        net = port["net"]
        length = 0
        while True:
            reached = netlist.follow(net, targets)
            if len(reached) != 1:
                names = ", ".join(item if kind == "port" else "/".join(item)
                                  for kind, item in reached[:3]) or "nothing"
                names = plain(names)
                problems.append(f"chain {chain} splits or breaks after {length} flops, reaching {names}")
                break
            kind, item = reached[0]
            if kind == "port":
                if item != end_port:
                    problems.append(f"chain {chain} ends at {item}, not at {end_port}")
                break
            flop = item[0]
            if flop in on_chain:
                problems.append(f"{plain(flop)} is on chains {on_chain[flop]} and {chain}")
                break
            on_chain[flop] = chain
            length += 1
            outputs = [pin for pin in ("QN", "Q") if pin in netlist.pins[flop]]
            if not outputs:
                problems.append(f"chain {chain} stops at {plain(flop)}, whose output is open")
                break
            net = netlist.pins[flop][outputs[0]]
        lengths.append(length)

    # Every scan flop on a chain, and no plain flop left but the listed ones
    missing = [flop for flop in scan_flops if flop not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {plain(missing[0])}")
    excluded = design["settings"].get("scan_exclude", "").split()
    plain_flops = [name for name, inst in design["insts"].items()
                   if re.match(r"DFFH", inst["master"])
                   and not any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in excluded)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} plain flops are not scanned, such as {plain(plain_flops[0])}")
    summary = f"{len(lengths)} own chains of {', '.join(str(length) for length in lengths)} flops"
    if level == "tbuf":
        summary += f", {len(expected)} passed to the partitions"
    report.item("chains", problems, summary)


def check_layers(report, design, level):
    target = TARGETS[level]["top_layer"]
    supply_target = TARGETS[level]["supply_layer"]
    settings = design["settings"]
    problems = []
    for name in ("signal_layers", "clock_layers", "pin_layers"):
        if name not in settings:
            problems.append(f"the flow settings have no {name}")
            continue
        top = top_of_range(settings[name])
        if top > target:
            problems.append(f"{name} is {settings[name]}, above M{target}")
        if name == "signal_layers" and top < target:
            problems.append(f"signal_layers is {settings[name]}, so M{target} is not used")
    for name, boxes in design["pin_boxes"].items():
        for layer, box in boxes:
            limit = supply_target if design["ports"][name]["type"] in ("POWER", "GROUND") else target
            if layer_number(layer) > limit:
                problems.append(f"port {name} is on {layer}, above M{limit}")
    for net, layer in design["supply"]:
        if layer_number(layer) > supply_target:
            problems.append(f"{net} has wires on {layer}, above M{supply_target}")
    report.item("layers", problems, f"signal routing to M{target}, supplies to M{supply_target} "
                f"(signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", help="placed database (default build/LEVEL/4_place.odb)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    level = arguments.level
    odb = Path(arguments.odb or f"build/{level}/4_place.odb")
    pending = read_pending(Path("signoff/pending"))

    print(f"check_floorplan: {level}: reading {odb}")
    try:
        if not odb.exists():
            raise Unreadable(f"{odb} does not exist")
        design = parse_dump(run_dump(level, odb, arguments.threads))
        unplaced = [name for name, inst in design["insts"].items() if inst["status"] in ("NONE", "UNPLACED")]
        if unplaced:
            raise Unreadable(f"{len(unplaced)} instances are not placed, such as {plain(unplaced[0])}")
        print(f"check_floorplan: {level}: {len(design['insts'])} instances, {len(design['ports'])} ports")
        report = Report(level)
        check_utilization(report, design, TARGETS[level]["utilization"])
        check_keepouts(report, design, level)
        check_pins(report, design, level, Path(f"flow/{level}/pins.cfg"))
        check_orientation(report, design, level)
        check_chains(report, design, level)
        check_layers(report, design, level)
    except Unreadable as error:
        print(f"check_floorplan: {level}: cannot check: {error}")
        print(f"check_floorplan: {level} FAIL")
        return 1

    # Weigh failures against the pending list
    keys = {name: f"floorplan.{level}.{name}" for name in list(report.failed) + sorted(report.passed)}
    open_items = [name for name in report.failed if keys[name] in pending]
    failed = [name for name in report.failed if keys[name] not in pending]
    stale = [name for name in report.passed if keys[name] in pending]
    for name in stale:
        print(f"check_floorplan: {level}: {keys[name]} passes, so its row in signoff/pending must go")
    for name in open_items:
        print(f"check_floorplan: {level}: {keys[name]} fails and is pending")
    if failed or stale:
        print(f"check_floorplan: {level} FAIL: {', '.join(failed + stale)}")
        return 1
    if open_items:
        print(f"check_floorplan: {level} OPEN: {', '.join(open_items)}")
        return 0
    print(f"check_floorplan: {level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
