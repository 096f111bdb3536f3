#!/usr/bin/env python3
# Static drop of the top at the partitions' supply pins

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

# Hold the solver libraries to the threads given, ahead of their import
THREADS = os.environ.get("THREADS", "2")
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = THREADS

import numpy as np
from scipy import sparse
from scipy.sparse import csgraph
from scipy.sparse.linalg import splu

NETS = ("VDD", "VSS")
PIN_LAYER = "M5"
LANDING_LAYER = "M6"

# The own solve of PSM's attachment must come within this share of PSM's figure on the same network
REPRODUCE_TOLERANCE = 0.03

NODE_NAME = re.compile(r"(ITermNode|BPinNode|Node)_(\w+?)_(-?\d+)_(-?\d+)$")


class CannotRun(Exception):
    pass


def say(text):
    print(f"ir_partitions: {text}", flush=True)


def read_limit(config):
    # Limit of the top, from its own sign-off file or one it includes
    settings = tomllib.loads(config.read_text())
    limit = settings.get("limits", {}).get("ir_drop_pct")
    if limit is None and "include" in settings:
        included = Path(settings["include"])
        limit = tomllib.loads(included.read_text()).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise CannotRun(f"{config} gives no limits.ir_drop_pct")
    return float(limit)


def read_points(config, net):
    points = tomllib.loads(config.read_text()).get("power", {}).get("sources", {}).get(net)
    if not points:
        raise CannotRun(f"{config} gives no power.sources.{net}")
    return points


def signoff_figure(folder, net):
    # Figure of the sign-off run's log, for the record only
    log = folder / f"{net}.log"
    if not log.exists():
        return None
    match = re.search(r"Percentage drop\s*:\s*([\d.]+)\s*%", log.read_text())
    return float(match.group(1)) if match else None


def start_session(arguments, net, folder):
    points = folder / f"{net}.points"
    points.write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in read_points(arguments.config, net)))
    environment = dict(os.environ, IR_NET=net, IR_OUT=str(folder), IR_ODB=str(arguments.odb),
                       IR_SIGNOFF=str(arguments.signoff_ir), IR_POINTS=str(points))
    handle = open(folder / f"{net}.log", "w")
    process = subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(arguments.script)],
                               stdout=handle, stderr=subprocess.STDOUT, env=environment)
    say(f"{net}: network of {arguments.odb} started, log {folder / f'{net}.log'}")
    return process, handle


def read_network(path):
    index = {}
    names = []

    def node(name):
        number = index.get(name)
        if number is None:
            number = index[name] = len(names)
            names.append(name)
        return number

    first, second, ohms = [], [], []
    sinks = {}
    sources = set()
    owner = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("R"):
                _, one, other, value = line.split()
                first.append(node(one))
                second.append(node(other))
                ohms.append(float(value[2:]))
            elif line.startswith("* Sink for "):
                owner = line[len("* Sink for "):].strip()
            elif line.startswith("I"):
                _, name, _, _, value = line.split()
                sinks[node(name)] = (owner, float(value))
            elif line.startswith("V"):
                sources.add(node(line.split()[1]))
    if not first or not sources:
        raise CannotRun(f"{path} holds no resistor or no source")
    return names, np.array(first), np.array(second), np.array(ohms), sinks, sources


def read_pins(path):
    partitions = {}
    for line in path.read_text().splitlines():
        kind, name, *rest = line.split()
        if kind == "inst":
            partitions[name] = {"master": rest[0], "box": tuple(map(int, rest[1:5])), "pins": []}
        elif kind == "pin" and rest[0] == PIN_LAYER:
            partitions[name]["pins"].append(tuple(map(int, rest[1:5])))
    return partitions


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def solve(size, first, second, ohms, keep, currents, sources):
    # Drop at every node kept, with the sources held at no drop
    # Nodes in a piece without a source are left out and returned as floating.
    chosen = keep[first] & keep[second]
    conductance = 1.0 / ohms[chosen]
    rows, columns = first[chosen], second[chosen]
    graph = sparse.coo_matrix((conductance, (rows, columns)), shape=(size, size)).tocsr()
    pieces, label = csgraph.connected_components(graph, directed=False)
    fed = np.zeros(pieces, dtype=bool)
    fed[label[list(sources)]] = True
    floating = keep & ~fed[label]

    held = np.zeros(size, dtype=bool)
    held[list(sources)] = True
    free = keep & fed[label] & ~held
    number = -np.ones(size, dtype=np.int64)
    number[free] = np.arange(free.sum())

    diagonal = np.zeros(size)
    np.add.at(diagonal, rows, conductance)
    np.add.at(diagonal, columns, conductance)
    both = free[rows] & free[columns]
    matrix = sparse.coo_matrix(
        (np.concatenate([-conductance[both], -conductance[both], diagonal[free]]),
         (np.concatenate([number[rows[both]], number[columns[both]], number[free]]),
          np.concatenate([number[columns[both]], number[rows[both]], number[free]]))),
        shape=(free.sum(), free.sum())).tocsc()
    drop = np.zeros(size)
    drop[free] = splu(matrix).solve(currents[free])
    drop[~keep] = np.nan
    return drop, floating


def where(names, node, partitions):
    kind, layer, x, y = NODE_NAME.match(names[node]).groups()
    x, y = int(x), int(y)
    inst = next((name for name, partition in partitions.items() if inside(x, y, partition["box"])), "the top")
    return f"{names[node]} ({x / 1000:g}, {y / 1000:g}) in {inst}"


def check_net(arguments, net, folder, limit, log):
    names, first, second, ohms, sinks, sources = read_network(folder / f"{net}.sp")
    partitions = read_pins(folder / f"{net}.pins")
    size = len(names)
    parsed = [NODE_NAME.match(name) for name in names]
    if any(match is None for match in parsed):
        raise CannotRun(f"{folder / f'{net}.sp'} holds a node name of unknown form")
    kinds = np.array([match.group(1) for match in parsed])
    layers = np.array([match.group(2) for match in parsed])
    xs = np.array([int(match.group(3)) for match in parsed])
    ys = np.array([int(match.group(4)) for match in parsed])
    volts = float(re.search(r"instance powers at ([\d.]+) V", log).group(1))
    held = volts if re.search(rf"{net}: POWER net", log) else 0.0
    say(f"{net}: {size} nodes, {len(ohms)} resistors, {len(sinks)} sinks, {len(sources)} source nodes, "
        f"{len(partitions)} partitions")

    # Find each partition's attachment node, pin nodes and via landings
    owners = {}
    for node, (owner, current) in sinks.items():
        owners.setdefault(owner.rsplit("/", 1)[0], []).append((node, current))
    neighbours = sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(size, size)).tocsr()
    neighbours = neighbours + neighbours.T
    on_landing_layer = layers == LANDING_LAYER
    for name, partition in partitions.items():
        pin = np.zeros(size, dtype=bool)
        for box in partition["pins"]:
            pin |= (layers == PIN_LAYER) & (kinds == "Node") & (xs >= box[0]) & (xs <= box[2]) \
                   & (ys >= box[1]) & (ys <= box[3])
        landing = pin & (neighbours @ on_landing_layer.astype(float) > 0)
        partition["landed"] = sum(bool(((xs[landing] >= box[0]) & (xs[landing] <= box[2]) & (ys[landing] >= box[1])
                                        & (ys[landing] <= box[3])).any()) for box in partition["pins"])
        partition["pin_nodes"] = np.flatnonzero(pin)
        partition["landings"] = np.flatnonzero(landing)
        partition["attachment"] = [node for node, _ in owners.get(name, [])]
        partition["current"] = sum(current for _, current in owners.get(name, []))
    attached = {node for partition in partitions.values() for node in partition["attachment"]}
    cells = np.array([kind == "ITermNode" for kind in kinds]) & ~np.isin(np.arange(size), list(attached))

    results = {}
    for style in ("psm", "distributed"):
        keep = np.ones(size, dtype=bool)
        currents = np.zeros(size)
        for node, (owner, current) in sinks.items():
            currents[node] = current
        unconnected = []
        if style == "distributed":
            # Spread each partition's current evenly over its via landings, without PSM's attachment node
            for name, partition in partitions.items():
                for node in partition["attachment"]:
                    keep[node] = False
                    currents[node] = 0.0
                if partition["current"] > 0 and len(partition["landings"]) == 0:
                    unconnected.append(f"{name} (no {PIN_LAYER}-{LANDING_LAYER} via on its pins)")
                elif partition["current"] > 0:
                    currents[partition["landings"]] += partition["current"] / len(partition["landings"])
        start = time.monotonic()
        drop, floating = solve(size, first, second, ohms, keep, currents, sources)
        for name, partition in partitions.items():
            if partition["current"] > 0 and floating[partition["landings"]].any():
                unconnected.append(f"{name} ({int(floating[partition['landings']].sum())} of "
                                   f"{len(partition['landings'])} landings reach no bump)")
        floating_load = [sinks[node][0] for node in np.flatnonzero(floating) if node in sinks and currents[node] > 0]
        unconnected += floating_load[:5]
        drop[floating] = np.nan
        worst = int(np.nanargmax(drop))
        results[style] = {"drop": drop, "worst": worst, "unconnected": unconnected}
        say(f"{net}: {style} attachment solved in {time.monotonic() - start:.1f} s, worst "
            f"{1e3 * drop[worst]:.1f} mV ({100 * drop[worst] / volts:.2f}%) at {where(names, worst, partitions)}")

    # Cross-check the own solve against PSM's on the same network and attachment
    psm_drops = []
    with open(folder / f"{net}.psm_voltage.csv") as stream:
        next(stream)
        for line in stream:
            psm_drops.append(abs(float(line.rsplit(",", 1)[1]) - held))
    psm_figure = 100 * max(psm_drops) / volts
    own = results["psm"]["drop"]
    own_figure = 100 * np.nanmax(np.where(kinds == "ITermNode", own, np.nan)) / volts
    recorded = signoff_figure(arguments.signoff_ir, net)
    agreement = abs(own_figure - psm_figure) <= REPRODUCE_TOLERANCE * psm_figure
    say(f"{net}: PSM attachment: own solve {own_figure:.2f}%, PSM on this network {psm_figure:.2f}%, "
        f"sign-off log {'none' if recorded is None else f'{recorded:.2f}%'}"
        f"{'' if agreement else ' (the own solve does not reproduce PSM)'}")

    drop = results["distributed"]["drop"]
    rows = []
    for name, partition in partitions.items():
        pins = partition["pin_nodes"]
        pin_drop = drop[pins] if len(pins) else np.array([np.nan])
        node = int(pins[np.nanargmax(pin_drop)]) if len(pins) and not np.isnan(pin_drop).all() else None
        rows.append({"name": name, "master": partition["master"], "current": partition["current"],
                     "straps": len(partition["pins"]), "landed": partition["landed"], "landings": len(partition["landings"]),
                     "worst": None if node is None else drop[node], "node": node})
    cell_drop = np.where(cells, drop, np.nan)
    worst_cell = int(np.nanargmax(cell_drop)) if not np.isnan(cell_drop).all() else None
    worst = results["distributed"]["worst"]
    unconnected = results["distributed"]["unconnected"]
    passed = agreement and not unconnected and 100 * drop[worst] / volts <= limit
    return {"net": net, "volts": volts, "names": names, "partitions": partitions, "rows": rows,
            "worst": worst, "drop": drop, "cell": worst_cell, "psm_own": own_figure, "psm_tool": psm_figure,
            "psm_worst": results["psm"]["worst"], "psm_drop": own, "recorded": recorded,
            "agreement": agreement, "unconnected": unconnected, "passed": passed}


def unconnected_result(net, log):
    # PSM stops on a net in pieces, and names the instances cut off
    instances = sorted(set(re.findall(r"PSM-0039\] Unconnected instance (\S+)", log)))
    return {"net": net, "unconnected": instances or ["some shapes (PSM-0069)"], "passed": False, "stopped": True}


def write_report(path, arguments, results, limit):
    lines = [f"Static drop of the top at the partitions' pins", "",
             f"Database {arguments.odb}, powers from {arguments.signoff_ir}, limit {limit:g}% of the supply.", ""]
    for result in results:
        net = result["net"]
        if result.get("stopped"):
            lines += [f"{net}: not solved, PSM finds the net in pieces; cut off: {', '.join(result['unconnected'])}", ""]
            continue
        volts, names, drop = result["volts"], result["names"], result["drop"]
        partitions = result["partitions"]
        lines += [f"{net} ({'pass' if result['passed'] else 'FAIL'})", "",
                  "| attachment | worst drop (mV) | % of supply | where |",
                  "| --- | --- | --- | --- |",
                  f"| PSM, one node per pin strap | {1e3 * result['psm_drop'][result['psm_worst']]:.1f} | "
                  f"{100 * result['psm_drop'][result['psm_worst']] / volts:.2f} | "
                  f"{where(names, result['psm_worst'], partitions)} |",
                  f"| spread over the via landings | {1e3 * drop[result['worst']]:.1f} | "
                  f"{100 * drop[result['worst']] / volts:.2f} | {where(names, result['worst'], partitions)} |",
                  "",
                  f"Cross-check at the instances: own solve {result['psm_own']:.2f}%, PSM on the same network "
                  f"{result['psm_tool']:.2f}%, sign-off log "
                  f"{'none' if result['recorded'] is None else format(result['recorded'], '.2f') + '%'}.", "",
                  "| partition | current (mA) | pin straps landed | landings | worst at pins (mV) | % of supply | node |",
                  "| --- | --- | --- | --- | --- | --- | --- |"]
        for row in result["rows"]:
            worst = "-" if row["worst"] is None else f"{1e3 * row['worst']:.2f}"
            share = "-" if row["worst"] is None else f"{100 * row['worst'] / volts:.2f}"
            node = "-" if row["node"] is None else names[row["node"]]
            lines.append(f"| {row['name']} ({row['master']}) | {1e3 * row['current']:.1f} | {row['landed']} of {row['straps']} | "
                         f"{row['landings']} | {worst} | {share} | {node} |")
        if result["cell"] is not None:
            lines += ["", f"Worst at a standard cell: {1e3 * drop[result['cell']]:.2f} mV "
                          f"({100 * drop[result['cell']] / volts:.2f}%) at {where(names, result['cell'], partitions)}."]
        if result["unconnected"]:
            lines += ["", f"Cut off from the bumps: {', '.join(result['unconnected'])}."]
        lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top from the bumps to the partitions' pins.")
    parser.add_argument("--odb", type=Path, default=Path("build/tbuf/final.odb"))
    parser.add_argument("--signoff-ir", type=Path, required=True, help="ir folder of the latest sign-off run")
    parser.add_argument("--config", type=Path, default=Path("signoff/tbuf.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/ir_partitions"))
    parser.add_argument("--nets", nargs="+", default=list(NETS), choices=NETS)
    parser.add_argument("--script", type=Path, default=Path("scripts/ir_partitions.tcl"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds an OpenROAD session may take")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        limit = read_limit(arguments.config)
        for path in (arguments.odb, arguments.script):
            if not path.exists():
                raise CannotRun(f"{path} does not exist")
        for net in arguments.nets:
            if not (arguments.signoff_ir / f"{net}.tcl").exists():
                raise CannotRun(f"{arguments.signoff_ir / f'{net}.tcl'} does not exist; give a sign-off run's ir folder")
            read_points(arguments.config, net)
        arguments.out.mkdir(parents=True, exist_ok=True)

        # Write both nets' networks side by side, one thread each
        sessions = {net: start_session(arguments, net, arguments.out) for net in arguments.nets}
        results = []
        for net, (process, handle) in sessions.items():
            try:
                status = process.wait(timeout=max(1, arguments.timeout - (time.monotonic() - start)))
            except subprocess.TimeoutExpired:
                process.kill()
                raise CannotRun(f"{net}: OpenROAD took over {arguments.timeout} s")
            handle.close()
            log = (arguments.out / f"{net}.log").read_text()
            say(f"{net}: network written in {time.monotonic() - start:.0f} s")
            if status != 0 and "PSM-0069" in log:
                results.append(unconnected_result(net, log))
                say(f"{net}: the net is in pieces, cut off: {', '.join(results[-1]['unconnected'])}")
                continue
            if status != 0 or not (arguments.out / f"{net}.sp").exists():
                error = [line for line in log.splitlines() if line.startswith(("Error", "[ERROR"))]
                raise CannotRun(f"{net}: OpenROAD failed ({error[-1] if error else f'exit {status}'}), see "
                                f"{arguments.out / f'{net}.log'}")
            results.append(check_net(arguments, net, arguments.out, limit, log))
    except CannotRun as error:
        say(f"cannot check: {error}")
        print(f"ir_partitions FAIL: {error}")
        return 2

    write_report(arguments.out / "report.md", arguments, results, limit)
    for result in results:
        net = result["net"]
        if result.get("stopped"):
            say(f"{net}: FAIL, cut off from the bumps: {', '.join(result['unconnected'])}")
            continue
        volts, drop = result["volts"], result["drop"]
        for row in result["rows"]:
            if row["worst"] is not None:
                say(f"{net}: {row['name']}: {1e3 * row['current']:.1f} mA over {row['landings']} landings on "
                    f"{row['landed']} of {row['straps']} pin straps, worst at pins "
                    f"{1e3 * row['worst']:.2f} mV ({100 * row['worst'] / volts:.2f}%)")
        if result["cell"] is not None:
            say(f"{net}: standard cells: worst {1e3 * drop[result['cell']]:.2f} mV "
                f"({100 * drop[result['cell']] / volts:.2f}%)")
        share = 100 * drop[result["worst"]] / volts
        verdict = "pass" if result["passed"] else "FAIL"
        detail = []
        if share > limit:
            detail.append(f"over {limit:g}%")
        if result["unconnected"]:
            detail.append(f"cut off: {', '.join(result['unconnected'])}")
        if not result["agreement"]:
            detail.append("the own solve does not reproduce PSM")
        say(f"{net}: {verdict}: worst {1e3 * drop[result['worst']]:.1f} mV ({share:.2f}%) against {limit:g}%"
            + (f" ({'; '.join(detail)})" if detail else ""))
    say(f"report in {arguments.out / 'report.md'}, {time.monotonic() - start:.0f} s in all")
    if all(result["passed"] for result in results):
        print("ir_partitions PASS")
        return 0
    print("ir_partitions FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
