#!/usr/bin/env python3
# Flat timing check

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("tbuf", "tbuf_bank", "tbuf_resolve")
MODES = ("func", "shift", "capture")
PARTITIONS = {"u_bank0": "tbuf_bank", "u_bank1": "tbuf_bank", "u_bank2": "tbuf_bank", "u_bank3": "tbuf_bank",
              "u_resolve": "tbuf_resolve"}
CORE_CLOCK = "clk"
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"

# The checks judged in each mode at each corner, a session each. Shift and capture run at 10 ns,
# where the risk is hold, so they are judged on hold at both corners; shift is judged on setup at SS
# as well, and capture's setup at SS is only reported.
JUDGED_CHECKS = {("func", SETUP_CORNER): ["setup"], ("func", HOLD_CORNER): ["hold"],
                 ("shift", SETUP_CORNER): ["setup", "hold"], ("shift", HOLD_CORNER): ["hold"],
                 ("capture", SETUP_CORNER): ["hold"], ("capture", HOLD_CORNER): ["hold"]}
REPORTED_CHECKS = {("capture", SETUP_CORNER): ["setup"]}

# The partitions have no capture constraints. Their functional ones give the port budgets, because
# scan_en is low in capture as in func.
BUDGET_MODE = {"func": "func", "shift": "shift", "capture": "func"}
RECORD_FIELDS = {"partition": 2, "annotation": 2, "unannotated": 2, "clock": 4, "reference": 3, "wns": 2,
                 "tns": 2, "untimed": 1, "latency": 4, "ports": 3, "group": (3, 5), "tree": 5, "tap": 2,
                 "done": 0}

# Cells with a layout view only, which the netlist keeps and no Liberty file describes
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class Unreadable(Exception):
    pass


# Clock tree limits of the plan
CLOCK_INSERTION_PS = {"clk": 595.0, "clk_axi": 714.0}
CLOCK_SKEW_PS = 100.0
TAP_SPREAD_PS = 20.0


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def file_tag(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"{path.stat().st_size} bytes, sha256 {digest.hexdigest()[:12]}"


def read_budgets(sdc_dir, mode):
    # Top's share of each partition port, from the partitions' own constraints
    budgets = {}
    for level in ("tbuf_bank", "tbuf_resolve"):
        path = sdc_dir / f"{level}.{mode}.sdc"
        if not path.exists():
            raise Unreadable(f"{path} does not exist")
        shares = {}
        for line in path.read_text().splitlines():
            match = re.match(r"\s*set_(input|output)_delay\s.*-(max|min)\s+([\d.]+)\s", line)
            if match:
                key = (match.group(1), match.group(2))
                if key in shares:
                    raise Unreadable(f"{path} sets the {key[1]} {key[0]} delay twice")
                shares[key] = float(match.group(3))
        missing = [f"{side} {direction}" for direction in ("input", "output") for side in ("max", "min")
                   if (direction, side) not in shares]
        if missing:
            raise Unreadable(f"{path} has no port delay for {', '.join(missing)}")
        budgets[level] = shares
    return budgets


def region(name):
    # Partition instance that holds a pin or instance, by the first level of its path
    match = re.match(r"((?:[^/\\]|\\.)*)/", name)
    if match and match.group(1) in PARTITIONS:
        return match.group(1)
    return "tbuf"


class Session:
    # One judged check of one mode at one corner. Where a mode is judged on two checks at a corner,
    # the session's name and the keys of its budgets and constraints also name the check.
    def __init__(self, mode, corner, check, out_dir):
        self.mode = mode
        self.corner = corner
        self.check = check
        split = len(JUDGED_CHECKS[mode, corner]) > 1
        self.name = f"{mode}_{corner}" + (f"_{check}" if split else "")
        self.prefix = f"flat_timing.{mode}.{corner}" + (f".{check}" if split else "")
        self.dir = out_dir / self.name
        self.log = self.dir / "sta.log"
        self.reported = list(REPORTED_CHECKS.get((mode, corner), [])) if check == "hold" else []
        self.process = None
        self.handle = None
        self.start = None
        self.seconds = None
        self.status = None
        self.timed_out = False


def start_session(session, arguments, inputs, threads):
    if session.dir.exists():
        shutil.rmtree(session.dir)
    session.dir.mkdir(parents=True)
    environment = dict(os.environ, LEVEL="flat_timing", FLAT_MODE=session.mode, FLAT_CORNER=session.corner,
                       FLAT_OUT=str(session.dir), FLAT_SDC=str(arguments.sdc_dir / f"tbuf.{session.mode}.sdc"),
                       FLAT_JUDGED_CHECK=session.check, FLAT_REPORTED_CHECKS=" ".join(session.reported),
                       FLAT_TOP_V=inputs["tbuf", "netlist"], FLAT_BANK_V=inputs["tbuf_bank", "netlist"],
                       FLAT_RESOLVE_V=inputs["tbuf_resolve", "netlist"],
                       FLAT_TOP_SPEF=inputs.get(("tbuf", "spef"), ""),
                       FLAT_BANK_SPEF=inputs.get(("tbuf_bank", "spef"), ""),
                       FLAT_RESOLVE_SPEF=inputs.get(("tbuf_resolve", "spef"), ""))
    session.handle = open(session.log, "w")
    session.start = time.monotonic()
    session.process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                        str(arguments.script)], stdout=session.handle, stderr=subprocess.STDOUT,
                                       env=environment)
    print(f"flat_timing: {session.name}: started ({threads} threads), log {session.log}", flush=True)


def run_sessions(sessions, arguments, inputs):
    jobs = max(1, min(len(sessions), arguments.threads))
    threads = max(1, arguments.threads // jobs)
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < jobs:
            session = waiting.pop(0)
            start_session(session, arguments, inputs, threads)
            running.append(session)
        time.sleep(2)
        for session in list(running):
            elapsed = time.monotonic() - session.start
            if session.process.poll() is None and elapsed > arguments.timeout:
                session.process.kill()
                session.process.wait()
                session.timed_out = True
            if session.process.poll() is None:
                continue
            session.status = session.process.returncode
            session.seconds = elapsed
            session.handle.close()
            running.remove(session)
            state = "timed out" if session.timed_out else f"exit {session.status}"
            print(f"flat_timing: {session.name}: {state} after {elapsed:.0f} s", flush=True)


def read_log(session, dev_levels):
    # Warnings raised while linking, reading parasitics or reading constraints make the run unusable
    problems = []
    notes = []
    stage = "start"
    stages = {"reading Liberty": "liberty", "linking": "link", "reading parasitics": "spef",
              "parasitics read": "after spef", "constraints read": "timing"}
    prefix = f"flat_timing: {session.mode} {session.corner}: "
    for line in session.log.read_text(errors="replace").splitlines():
        if line.startswith(prefix):
            step = line[len(prefix):]
            stage = "sdc" if step.startswith("reading ") and step.endswith(".sdc") else stages.get(step, stage)
            continue
        if re.match(r"(Error|\[ERROR)", line):
            problems.append(f"tool error: {line.strip()}")
            continue
        if not re.match(r"(Warning|\[WARNING)", line):
            continue
        missing = re.search(r"module (\S+) not found", line)
        if stage == "link" and missing and PHYSICAL_CELLS.match(missing.group(1)):
            continue
        if stage in ("link", "spef", "sdc") and not (stage == "spef" and dev_levels):
            problems.append(f"{stage} warning: {line.strip()}")
        else:
            notes.append(line.strip())
    return problems, notes


def read_records(session):
    path = session.dir / "records.tsv"
    if not path.exists():
        raise Unreadable(f"{path} was not written")
    records = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        expected = RECORD_FIELDS.get(kind)
        counts = expected if isinstance(expected, tuple) else (expected,)
        if expected is None or len(values) not in counts:
            raise Unreadable(f"{path} line {number} cannot be parsed: {line!r}")
        records.setdefault(kind, []).append(values)
    if "done" not in records:
        raise Unreadable(f"{path} ends before the session finished")
    return records


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")


def read_uncertainty(session):
    path = session.dir / "constraints.sdc"
    if not path.exists():
        raise Unreadable(f"{path} was not written")
    found = {"setup": 0.0, "hold": 0.0}
    for line in path.read_text().splitlines():
        match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(.*)$", line.strip())
        if match and re.search(rf"(^|[\s{{\[]){CORE_CLOCK}([\s}}\]]|$)", match.group(3)):
            found[match.group(1)] = number(match.group(2), path)
    return found


def read_ports(session):
    path = session.dir / "ports.tsv"
    if not path.exists():
        raise Unreadable(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["partition", "port", "direction", "leaf", "clock", "value_ps"]:
        raise Unreadable(f"{path} has no header")
    ports = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("input", "output") or fields[0] not in PARTITIONS:
            raise Unreadable(f"{path} line {line_number} cannot be parsed: {line!r}")
        ports.append({"partition": fields[0], "port": fields[1], "direction": fields[2], "leaf": fields[3],
                      "clock": fields[4], "value": number(fields[5], f"{path} line {line_number}")})
    return ports


def read_group_path(path):
    try:
        checks = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path} cannot be parsed: {error}")
    if len(checks) != 1:
        raise Unreadable(f"{path} holds {len(checks)} paths, not one")
    return checks[0]


def launch_time(clocks, name, edge):
    if name not in clocks:
        raise Unreadable(f"clock {name} is not in the session's clock list")
    period, rise, fall = clocks[name]
    return rise if edge == "rise" else fall


def capture_time(clocks, name, edge, launch, check):
    # Find the edge that checks a launch, the next one for setup and the same or last one for hold
    period = clocks[name][0]
    base = launch_time(clocks, name, edge)
    cycles = (launch - base) / period
    if abs(cycles - round(cycles)) < 1e-6:
        cycles = round(cycles)
    count = math.floor(cycles) + 1 if check == "setup" else math.floor(cycles)
    return base + count * period


def evaluate(session, arguments, budgets, dev_levels):
    result = {"session": session, "problems": [], "notes": [], "failed": {}, "passed": set()}
    problems = result["problems"]
    if session.timed_out:
        problems.append(f"timed out after {arguments.timeout} s")
        return result
    log_problems, result["notes"] = read_log(session, dev_levels)
    problems.extend(log_problems)
    if session.status != 0:
        problems.append(f"sta exited with status {session.status}, see {session.log}")
        return result
    records = read_records(session)
    uncertainty = read_uncertainty(session)
    ports = read_ports(session)

    # Check the partitions against the plan
    found = {name: level for name, level in records.get("partition", [])}
    if found != PARTITIONS:
        problems.append(f"the top holds the partitions {found}, the plan has {PARTITIONS}")

    # Require parasitics on every driver that has loads
    counts = {kind: int(count) for kind, count in records.get("annotation", [])}
    if set(counts) != {"unannotated", "partially unannotated"}:
        problems.append("report_parasitic_annotation gave no counts")
    unused = [name for name, loads in records.get("unannotated", []) if loads == "0"]
    bare = [name for name, loads in records.get("unannotated", []) if loads != "0"]
    if counts.get("unannotated", 0) != len(records.get("unannotated", [])):
        problems.append("the unannotated drivers could not all be listed")
    if dev_levels:
        result["notes"].append(f"development run without parasitics for {', '.join(dev_levels)}: "
                               f"{len(bare)} unannotated and {counts.get('partially unannotated')} partly "
                               "annotated drivers are let through")
    else:
        if bare:
            problems.append(f"{len(bare)} drivers with loads have no parasitics, such as {', '.join(bare[:3])}")
        if counts.get("partially unannotated", 0):
            problems.append(f"{counts['partially unannotated']} drivers are partly annotated, see "
                            f"{session.dir / 'annotation.rpt'}")
    result["unused_drivers"] = unused

    clocks = {name: tuple(number(value, "clock") for value in values)
              for name, *values in records.get("clock", [])}
    if CORE_CLOCK not in clocks:
        problems.append(f"the constraints create no clock {CORE_CLOCK}")
        return result
    period = clocks[CORE_CLOCK][0]
    result["clocks"] = clocks
    result["references"] = records.get("reference", [])
    wns = {check: number(value, "wns") for check, value in records.get("wns", [])}
    tns = {check: number(value, "tns") for check, value in records.get("tns", [])}
    if session.check not in wns or session.check not in tns:
        problems.append(f"no {session.check} WNS or TNS was recorded")
        return result
    result["wns"] = wns[session.check]
    result["tns"] = tns[session.check]
    missing = [check for check in session.reported if check not in wns or check not in tns]
    if missing:
        problems.append(f"no {' or '.join(missing)} WNS or TNS was reported")
        return result
    result["reported"] = {check: (wns[check], tns[check]) for check in session.reported}
    for check, (worst, total) in result["reported"].items():
        if worst < 0:
            result["notes"].append(f"{check} WNS {worst:.1f} ps, TNS {total:.1f} ps, reported and not judged")
    latency = {name: {"count": int(count), "early": number(early, "latency"), "late": number(late, "latency")}
               for name, count, early, late in records.get("latency", [])}
    result["latency"] = latency
    missing = [name for name in PARTITIONS if name not in latency]
    if missing:
        problems.append(f"no registers on {CORE_CLOCK} were found in {', '.join(missing)}")
        return result
    # Judge the clock trees in the functional mode, where the divider runs
    trees = {name: (int(count), number(mean, "tree"), number(low, "tree"), number(high, "tree"))
             for name, count, mean, low, high in records.get("tree", [])}
    taps = dict(records.get("tap", []))
    result["trees"] = trees
    result["taps"] = taps
    if session.mode == "func":
        base = f"flat_timing.{session.mode}.{session.corner}.clock"
        for clock, limit in CLOCK_INSERTION_PS.items():
            if clock not in trees:
                problems.append(f"no register on {clock} was measured")
                return result
            count, mean, low, high = trees[clock]
            key = f"{base}.insertion.{clock}"
            if high > limit:
                result["failed"][key] = f"{clock} reaches its latest register at {high:.1f} ps, limit {limit:.0f} ps"
            else:
                result["passed"].add(key)
            key = f"{base}.skew.{clock}"
            if high - low > CLOCK_SKEW_PS:
                result["failed"][key] = (f"{clock} arrives between {low:.1f} and {high:.1f} ps, "
                                         f"a skew of {high - low:.1f} ps, limit {CLOCK_SKEW_PS:.0f} ps")
            else:
                result["passed"].add(key)
        missing = [tap for tap, value in taps.items() if value == "missing"]
        if missing or not taps:
            problems.append(f"H-tree taps not found: {', '.join(missing) or 'none recorded'}")
            return result
        values = [number(value, "tap") for value in taps.values()]
        key = f"{base}.taps"
        if max(values) - min(values) > TAP_SPREAD_PS:
            result["failed"][key] = (f"the taps spread over {max(values) - min(values):.1f} ps, "
                                     f"limit {TAP_SPREAD_PS:.0f} ps")
        else:
            result["passed"].add(key)

    untimed = [int(count) for count, in records.get("untimed", [])]
    if len(untimed) != 1:
        problems.append("check_setup gave no count")
        return result
    result["untimed"] = untimed[0]
    key = f"{session.prefix}.constraints"
    if untimed[0]:
        result["failed"][key] = (f"check_setup lists {untimed[0]} untimed endpoints, unclocked registers or "
                                 f"loops, see {session.dir / 'check_setup.rpt'}")
    else:
        result["passed"].add(key)
    key = f"flat_timing.{session.mode}.{session.corner}.{session.check}"
    if result["wns"] < 0:
        result["failed"][key] = f"{session.check} WNS {result['wns']:.1f} ps, TNS {result['tns']:.1f} ps"
    else:
        result["passed"].add(key)

    # Weigh each port against its budget, from the partition's mean clock arrival
    # A port delay with a reference pin counts from its late arrival for setup and its early arrival
    # for hold, on inputs and outputs alike, so the mean is taken the same way.
    setup = session.check == "setup"
    judged = []
    for port in ports:
        name = port["partition"]
        shares = budgets[PARTITIONS[name]]
        mean = latency[name]
        if setup:
            limit = period - shares[port["direction"], "max"]
            if port["direction"] == "output":
                share = port["value"] - mean["late"] + uncertainty["setup"]
            else:
                share = mean["late"] - port["value"]
            margin = limit - share
        else:
            limit = shares[port["direction"], "min"]
            if port["direction"] == "output":
                share = port["value"] - mean["early"] - uncertainty["hold"]
            else:
                share = mean["early"] - port["value"]
            margin = share - limit
        judged.append(dict(port, share=share, limit=limit, margin=margin))
    judged.sort(key=lambda entry: entry["margin"])
    with open(session.dir / "budget.txt", "w") as handle:
        handle.write(f"# Port budgets of the {session.check} check, generated by scripts/flat_timing.py\n")
        handle.write("# partition port direction leaf share_ps limit_ps margin_ps\n")
        for entry in judged:
            handle.write(f"{entry['partition']} {entry['port']} {entry['direction']} {entry['leaf']} "
                         f"{entry['share']:.1f} {entry['limit']:.1f} {entry['margin']:.1f}\n")

    # Find the worst port of each side and the ports over budget
    result["ports"] = {}
    for entry in judged:
        result["ports"].setdefault((entry["partition"], entry["direction"]), entry)
    result["over"] = {}
    for name in PARTITIONS:
        key = f"{session.prefix}.budget.{name}"
        over = [entry for entry in judged if entry["partition"] == name and entry["margin"] < 0]
        result["over"][name] = over
        if not any((name, direction) in result["ports"] for direction in ("input", "output")):
            problems.append(f"no timed port was found on {name}")
        elif over:
            ports_over = len({entry["port"] for entry in over})
            result["failed"][key] = (f"{ports_over} ports of {name} over budget, worst {over[0]['port']} "
                                     f"({over[0]['direction']}) by {-over[0]['margin']:.1f} ps")
        else:
            result["passed"].add(key)

    # Split the worst path of each group at the boundaries
    groups = []
    for values in records.get("group", []):
        origin, target, slack = values[:3]
        if slack == "none":
            continue
        path = read_group_path(session.dir / "groups" / f"{origin}__{target}.json")
        points = path.get("source_path", [])
        if not points:
            raise Unreadable(f"the {origin} to {target} path has no points")
        arrival = number(path["data_arrival_time"], "arrival") * 1e12
        required = number(path["required_time"], "required") * 1e12
        launch = launch_time(clocks, path["source_clock"], path["source_clock_edge"]) \
            if path.get("source_clock") else 0.0
        group = {"from": origin, "to": target, "slack": number(slack, "slack"), "start": path["startpoint"],
                 "end": path["endpoint"], "inside": {}}
        regions = [region(point["pin"]) for point in points]
        if origin in PARTITIONS:
            last = max(index for index, name in enumerate(regions) if name == origin)
            out = number(points[last]["arrival"], "arrival") * 1e12 - launch
            mean = latency[origin]
            group["inside"][origin] = out - mean["late"] + uncertainty["setup"] if setup \
                else out - mean["early"] - uncertainty["hold"]
        if target in PARTITIONS:
            first = min(index for index, name in enumerate(regions) if name == target)
            entry = number(points[first]["arrival"], "arrival") * 1e12
            capture = capture_time(clocks, path["target_clock"], path["target_clock_edge"], launch, session.check)
            mean = latency[target]
            local = required - (arrival - entry) - capture
            group["inside"][target] = mean["late"] - local if setup else mean["early"] - local
        groups.append(group)
    result["groups"] = groups
    return result


def format_summary(results, arguments, sources, budgets, dev_levels):
    lines = ["Flat timing of tbuf", "Generated by scripts/flat_timing.py from the files below; do not edit.", ""]
    if dev_levels:
        lines += [f"Development run: no parasitics for {', '.join(dev_levels)}. Not a sign-off result.", ""]
    lines.append("Inputs")
    for (level, kind), path in sorted(sources.items()):
        copy = arguments.out / "inputs" / f"{level}.{'v' if kind == 'netlist' else 'spef'}"
        lines.append(f"  {level:13} {kind:8} {path}  ({file_tag(copy)}, read from a copy)")
    for mode in sorted({result["session"].mode for result in results}):
        lines.append(f"  constraints   {mode:8} {arguments.sdc_dir / f'tbuf.{mode}.sdc'}")
        if BUDGET_MODE[mode] != mode:
            files = ", ".join(str(arguments.sdc_dir / f"{level}.{BUDGET_MODE[mode]}.sdc")
                              for level in ("tbuf_bank", "tbuf_resolve"))
            lines.append(f"  budgets       {mode:8} {files}")
    lines.append("")

    # Sessions
    lines.append("Sessions")
    lines.append(f"  {'mode':7} {'corner':6} {'check':6} {'WNS ps':>10} {'TNS ps':>14} {'untimed':>8} "
                 f"{'run s':>6}  result")
    for result in results:
        session = result["session"]
        state = "cannot judge" if result["problems"] else ("FAIL" if result["failed"] else "pass")
        wns = f"{result['wns']:.1f}" if "wns" in result else "-"
        tns = f"{result['tns']:.1f}" if "tns" in result else "-"
        untimed = str(result.get("untimed", "-"))
        seconds = f"{session.seconds:.0f}" if session.seconds is not None else "-"
        lines.append(f"  {session.mode:7} {session.corner:6} {session.check:6} {wns:>10} {tns:>14} {untimed:>8} "
                     f"{seconds:>6}  {state}")
        for check, (worst, total) in result.get("reported", {}).items():
            lines.append(f"  {session.mode:7} {session.corner:6} {check:6} {worst:>10.1f} {total:>14.1f} {'-':>8} "
                         f"{'-':>6}  reported")
    lines.append("")

    # Clock references and means
    lines.append("Mean clock arrival at the registers of each region (ps, early / late)")
    for result in results:
        if "latency" not in result:
            continue
        session = result["session"]
        means = ", ".join(f"{name} {value['early']:.1f} / {value['late']:.1f} ({value['count']})"
                          for name, value in sorted(result["latency"].items()))
        lines.append(f"  {session.name:14} {means}")
        for clock, pin, place in result.get("references", []):
            lines.append(f"  {'':14} port delays of {clock} count from {pin} ({place})")
    lines.append("")

    # Clock trees
    lines.append("Clock trees, late arrival at the registers and at the H-tree taps (ps)")
    for result in results:
        if "trees" not in result or result["session"].mode not in ("func", "capture"):
            continue
        session = result["session"]
        for clock, (count, mean, low, high) in sorted(result["trees"].items()):
            lines.append(f"  {session.name:14} {clock:8} {count:6} registers  mean {mean:7.1f}  min {low:7.1f}  "
                         f"max {high:7.1f}  skew {high - low:6.1f}")
        if "clk" in result["trees"] and "clk_axi" in result["trees"]:
            lines.append(f"  {'':14} clk_axi mean less clk mean: "
                         f"{result['trees']['clk_axi'][1] - result['trees']['clk'][1]:.1f}")
        taps = {tap: value for tap, value in result["taps"].items() if value != "missing"}
        if taps:
            values = [float(value) for value in taps.values()]
            lines.append(f"  {'':14} taps " + ", ".join(f"{tap} {float(value):.1f}" for tap, value in taps.items()))
            lines.append(f"  {'':14} tap spread {max(values) - min(values):.1f}")
    lines.append("")

    # Groups
    lines.append("Worst path of each group across a boundary (ps). Each partition's share of the path counts its")
    lines.append("register and the uncertainty, from its mean clock arrival, against the largest (setup) or")
    lines.append("smallest (hold) share that its port delays leave it.")
    lines.append(f"  {'session':14} {'from':9} {'to':9} {'slack':>9}  partition share")
    for result in results:
        for group in result.get("groups", []):
            session = result["session"]
            shares = []
            for name, used in sorted(group["inside"].items()):
                direction = "output" if name == group["from"] else "input"
                share = budgets[session.mode][PARTITIONS[name]]
                if session.check == "setup":
                    limit = result["clocks"][CORE_CLOCK][0] - share[direction, "max"]
                    shares.append(f"{name} {used:.1f} (max {limit:.1f})")
                else:
                    shares.append(f"{name} {used:.1f} (min {share[direction, 'min']:.1f})")
            lines.append(f"  {session.name:14} {group['from']:9} {group['to']:9} {group['slack']:9.1f}  "
                         f"{'; '.join(shares)}")
            lines.append(f"  {'':14} {group['start']} -> {group['end']}")
    lines.append("")

    # Ports
    lines.append("Port budgets, worst port of each partition side (ps; the share the partition takes, its limit,")
    lines.append("and the margin to it)")
    lines.append(f"  {'session':14} {'partition':10} {'side':7} {'share':>9} {'limit':>9} {'margin':>9}  port")
    for result in results:
        session = result["session"]
        for name in PARTITIONS:
            for direction in ("input", "output"):
                entry = result.get("ports", {}).get((name, direction))
                if entry is None:
                    continue
                over = len({item["port"] for item in result["over"][name] if item["direction"] == direction})
                note = f"  ({over} over)" if over else ""
                lines.append(f"  {session.name:14} {name:10} {direction:7} {entry['share']:9.1f} "
                             f"{entry['limit']:9.1f} {entry['margin']:9.1f}  {entry['port']}{note}")
    lines.append("")

    # Notes
    notes = []
    for result in results:
        session = result["session"]
        if result.get("unused_drivers"):
            notes.append(f"{session.name}: drivers without loads and without parasitics: "
                         f"{', '.join(result['unused_drivers'])}")
        for problem in result["problems"]:
            notes.append(f"{session.name}: cannot judge: {problem}")
        for note in sorted(set(result["notes"]))[:20]:
            notes.append(f"{session.name}: {note}")
    if notes:
        lines.append("Notes")
        lines += [f"  {note}" for note in notes]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Time the chip flat from every level's final netlist and SPEF.")
    parser.add_argument("--mode", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corner", nargs="+", default=[SETUP_CORNER, HOLD_CORNER],
                        choices=[SETUP_CORNER, HOLD_CORNER])
    parser.add_argument("--out", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--sdc-dir", type=Path, default=Path("flow/sdc"))
    parser.add_argument("--script", type=Path, default=Path("scripts/flat_timing.tcl"))
    for level in LEVELS:
        option = level.replace("tbuf_", "").replace("tbuf", "top")
        parser.add_argument(f"--{option}-netlist", type=Path, default=Path(f"build/{level}/final.v"))
        parser.add_argument(f"--{option}-spef", type=Path, default=Path(f"build/{level}/final.spef"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--dev-without-spef", action="append", default=[], choices=LEVELS,
                        help="development only: time a level without parasitics")
    arguments = parser.parse_args()
    dev_levels = sorted(set(arguments.dev_without_spef))

    # Copy the inputs, so that every session reads the same files while the flow runs on
    arguments.out.mkdir(parents=True, exist_ok=True)
    snapshot = arguments.out / "inputs"
    inputs = {}
    sources = {}
    try:
        if not Path("flow/common.tcl").exists():
            raise Unreadable("flow/common.tcl is not here; run from the top of the repository")
        if "FLOW_HOME" not in os.environ:
            raise Unreadable("FLOW_HOME is not set")
        if shutil.which("sta") is None:
            raise Unreadable("sta is not on the PATH")
        for path in [arguments.script] + [arguments.sdc_dir / f"tbuf.{mode}.sdc" for mode in arguments.mode]:
            if not path.exists():
                raise Unreadable(f"{path} does not exist")
        budgets = {mode: read_budgets(arguments.sdc_dir, BUDGET_MODE[mode]) for mode in arguments.mode}
        snapshot.mkdir(exist_ok=True)
        for level in LEVELS:
            option = level.replace("tbuf_", "").replace("tbuf", "top")
            kinds = ["netlist"] + ([] if level in dev_levels else ["spef"])
            for kind in kinds:
                source = getattr(arguments, f"{option}_{kind}")
                if not source.exists():
                    raise Unreadable(f"{source} does not exist")
                copy = snapshot / f"{level}.{'v' if kind == 'netlist' else 'spef'}"
                if source.resolve() != copy.resolve():
                    shutil.copyfile(source, copy)
                inputs[level, kind] = str(copy)
                sources[level, kind] = source
                print(f"flat_timing: {level} {kind}: {source}", flush=True)
    except Unreadable as error:
        print(f"flat_timing: cannot check: {error}")
        print(f"flat_timing FAIL: {error}")
        return 2

    # Run one session per mode and corner
    sessions = [Session(mode, corner, check, arguments.out) for mode in arguments.mode for corner in arguments.corner
                for check in JUDGED_CHECKS[mode, corner]]
    run_sessions(sessions, arguments, inputs)

    results = []
    for session in sessions:
        try:
            result = evaluate(session, arguments, budgets[session.mode], dev_levels)
        except Unreadable as error:
            result = {"session": session, "problems": [str(error)], "notes": [], "failed": {}, "passed": set()}
        results.append(result)
        for problem in result["problems"][:5]:
            print(f"flat_timing: {session.name}: cannot judge: {problem}")
        if len(result["problems"]) > 5:
            print(f"flat_timing: {session.name}: and {len(result['problems']) - 5} more, see the summary")
        for key, text in result["failed"].items():
            print(f"flat_timing: {session.name}: {key} fails: {text}")

    summary = format_summary(results, arguments, sources, budgets, dev_levels)
    (arguments.out / "summary.txt").write_text(summary)
    print(summary, end="")

    # Weigh failures against the pending list
    pending = read_pending(arguments.pending)
    unjudged = [f"{result['session'].name} cannot be judged" for result in results if result["problems"]]
    failed = [key for result in results for key in result["failed"] if key not in pending]
    open_items = [key for result in results for key in result["failed"] if key in pending]
    stale = [key for result in results for key in sorted(result["passed"]) if key in pending]
    for key in stale:
        print(f"flat_timing: {key} passes, so its row in {arguments.pending} must go")
    for key in open_items:
        print(f"flat_timing: {key} fails and is pending")
    if unjudged:
        print(f"flat_timing FAIL: {', '.join(unjudged + failed + stale)}")
        return 2
    if failed or stale:
        print(f"flat_timing FAIL: {', '.join(failed + stale)}")
        return 1
    if open_items:
        print(f"flat_timing OPEN: {', '.join(open_items)}")
        return 0
    print("flat_timing PASS" + (" (development run)" if dev_levels else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
