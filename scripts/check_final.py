#!/usr/bin/env python3
# Final layout check

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (DUMP_TCL, TARGETS, Report, Unreadable, area, check_pins, check_utilization,
                             overlaps, parse_dump, plain, read_pending, run_dump)

SLVT_LIMIT = 28.0
HOLD_LIMIT = 10.0
CHANNEL_LIMIT = 12.0

# Find hold buffers by the name that repair_timing -hold gives them (hold<N>)
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

# List the class of every master in use, ahead of the dump's END record
MASTERS_TCL = r"""
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] [$master getType]
}
dict for {name type} $masters {
    puts $out [join [list MASTER $name $type] \t]
}
"""


def run_final_dump(level, odb, threads):
    end = "puts $out END\n"
    if DUMP_TCL.count(end) != 1:
        raise Unreadable("the floorplan dump script has no single END record to extend")
    lines = run_dump(level, odb, threads, tcl=DUMP_TCL.replace(end, MASTERS_TCL + end))

    # Take the master records out, and leave the rest to the floorplan parser
    masters = {}
    rest = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("MASTER\t"):
            rest.append(line)
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unreadable(f"dump line {number} cannot be read: {line[:120]}")
        masters[fields[1]] = fields[2]
    design = parse_dump(rest)
    design["masters"] = masters
    return design


def classify(design):
    # Sort instances into macros, taps, fillers and standard cells by their LEF class
    kinds = {}
    for name, inst in design["insts"].items():
        kind = design["masters"].get(inst["master"])
        if kind is None:
            raise Unreadable(f"the dump gives no class for master {inst['master']}")
        if inst["block"] or kind == "BLOCK":
            kinds[name] = "macro"
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            kinds[name] = "tap"
        elif kind == "CORE_SPACER":
            kinds[name] = "filler"
        elif kind == "CORE" or kind.startswith("CORE_"):
            kinds[name] = "cell"
        else:
            raise Unreadable(f"{plain(name)} is a {kind} instance, which this check does not know")
    return kinds


def check_slvt(report, design, kinds):
    counts = {"L": 0, "R": 0, "SL": 0}
    problems = []
    for name, kind in kinds.items():
        if kind != "cell":
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", design["insts"][name]["master"])
        if not match:
            problems.append(f"{plain(name)} ({design['insts'][name]['master']}) has no Vt flavour in its name")
            continue
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 0.0
    if share > SLVT_LIMIT:
        problems.append(f"{counts['SL']} SLVT cells are {share:.1f}% of {cells}, above the {SLVT_LIMIT:.0f}% limit")
    report.item("slvt", problems, f"{counts['SL']} of {cells} cells SLVT ({share:.1f}%), "
                f"{counts['L']} LVT, {counts['R']} RVT, limit {SLVT_LIMIT:.0f}%")


def check_hold(report, design, kinds):
    cells = [name for name, kind in kinds.items() if kind == "cell"]
    cell_area = sum(area(design["insts"][name]["box"]) for name in cells)
    holds = [name for name in cells if HOLD_NAME.search(plain(name))]
    hold_area = sum(area(design["insts"][name]["box"]) for name in holds)
    share = 100.0 * hold_area / cell_area
    masters = sorted({design["insts"][name]["master"] for name in holds})
    problems = []
    if share >= HOLD_LIMIT:
        problems.append(f"{len(holds)} hold buffers take {share:.1f}% of the cell area, "
                        f"at or above the {HOLD_LIMIT:.0f}% limit")
    report.item("hold", problems, f"{len(holds)} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2 of cells "
                f"({share:.2f}%), limit under {HOLD_LIMIT:.0f}%" + (f", as {', '.join(masters)}" if masters else ""))


def subtract(intervals, low, high):
    kept = []
    for start, end in intervals:
        if high <= start or low >= end:
            kept.append((start, end))
            continue
        if start < low:
            kept.append((start, low))
        if high < end:
            kept.append((high, end))
    return kept


def find_gaps(design):
    # Walk out from every side of every macro to the nearest macro or to the core edge
    core = design["core"]
    macros = {name: inst["box"] for name, inst in design["insts"].items() if inst["block"]}
    gaps = {}
    epsilon = 0.001
    for name, box in macros.items():
        for side in ("west", "east", "south", "north"):
            vertical = side in ("west", "east")
            along = (box[1], box[3]) if vertical else (box[0], box[2])
            face = {"west": box[0], "east": box[2], "south": box[1], "north": box[3]}[side]
            outward = 1 if side in ("east", "north") else -1
            edge = {"west": core[0], "east": core[2], "south": core[1], "north": core[3]}[side]
            facing = []
            for other, other_box in macros.items():
                if other == name:
                    continue
                other_along = (other_box[1], other_box[3]) if vertical else (other_box[0], other_box[2])
                near = {"west": other_box[2], "east": other_box[0],
                        "south": other_box[3], "north": other_box[1]}[side]
                if outward * (near - face) < -epsilon:
                    continue
                if other_along[1] <= along[0] or other_along[0] >= along[1]:
                    continue
                facing.append((outward * (near - face), other, near, other_along))
            free = [along]
            for distance, other, near, other_along in sorted(facing):
                for start, end in free:
                    low, high = max(start, other_along[0]), min(end, other_along[1])
                    if high > low:
                        add_gap(gaps, name, other, side, face, near, low, high)
                free = subtract(free, *other_along)
            for start, end in free:
                add_gap(gaps, name, "core edge", side, face, edge, start, end)
    return list(gaps.values())


def add_gap(gaps, first, second, side, face, near, low, high):
    if side in ("west", "east"):
        box = (min(face, near), low, max(face, near), high)
    else:
        box = (low, min(face, near), high, max(face, near))

    # Take the narrow side as the width
    # Macros snap to their own tracks, which can leave a sliver some tens of nanometres tall that runs
    # from one macro across to the next, so the distance between the two faces is not always the width.
    width = min(box[2] - box[0], box[3] - box[1])
    if width < 0.001:
        return
    key = tuple(round(value, 3) for value in box)
    if key not in gaps:
        gaps[key] = {"between": (first, second), "side": side, "width": width, "box": box}


def check_channels(report, design):
    macros = [name for name, inst in design["insts"].items() if inst["block"]]
    if not macros:
        report.item("channels", ["the top holds no partition macro"], "cannot find the channels")
        return
    problems = []
    plain_channels = []
    logic_channels = []
    for gap in find_gaps(design):
        first, second = gap["between"]
        label = f"{plain(first)} {gap['side']} to {plain(second)}"
        if any(overlaps(row, gap["box"]) for row in design["rows"]):
            logic_channels.append((gap["width"], label))
            continue
        plain_channels.append((gap["width"], label))
        if gap["width"] > CHANNEL_LIMIT + 0.001:
            problems.append(f"the plain channel from {label} is {gap['width']:.2f} um wide, "
                            f"above the {CHANNEL_LIMIT:.0f} um limit")
    widest = max(plain_channels, default=None)
    widest = f"widest {widest[0]:.2f} um ({widest[1]})" if widest else "none"
    report.item("channels", problems, f"{len(plain_channels)} plain channels, {widest}, "
                f"{len(logic_channels)} gaps with rows, limit {CHANNEL_LIMIT:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Hold a finished level to the targets that sign-off does not measure.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", help="final database (default build/LEVEL/final.odb)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    level = arguments.level
    odb = Path(arguments.odb or f"build/{level}/final.odb")
    pending = read_pending(Path("signoff/pending"))

    print(f"check_final: {level}: reading {odb}")
    try:
        if not odb.exists():
            raise Unreadable(f"{odb} does not exist")
        design = run_final_dump(level, odb, arguments.threads)
        unplaced = [name for name, inst in design["insts"].items() if inst["status"] in ("NONE", "UNPLACED")]
        if unplaced:
            raise Unreadable(f"{len(unplaced)} instances are not placed, such as {plain(unplaced[0])}")
        kinds = classify(design)
        counts = {kind: list(kinds.values()).count(kind) for kind in ("cell", "tap", "filler", "macro")}
        if counts["cell"] == 0:
            raise Unreadable("the database holds no standard cell")
        print(f"check_final: {level}: {counts['cell']} cells, {counts['tap']} taps, {counts['filler']} fillers, "
              f"{counts['macro']} macros, {len(design['ports'])} ports")
        report = Report(level)
        check_slvt(report, design, kinds)
        check_hold(report, design, kinds)

        # Judge utilization on cells, taps and macros, with fillers and decaps left out
        # The final figure is held to the placed check's band around the target. Five points is about a
        # tenth of the occupied area, which bounds what the clock tree, hold buffers and late repair may
        # add to a core that was sized at placement.
        occupied = dict(design, insts={name: inst for name, inst in design["insts"].items()
                                       if kinds[name] != "filler"})
        check_utilization(report, occupied, TARGETS[level]["utilization"])
        if level == "tbuf":
            check_channels(report, design)
        check_pins(report, design, level, Path(f"flow/{level}/pins.cfg"))
    except Unreadable as error:
        print(f"check_final: {level}: cannot check: {error}")
        print(f"check_final: {level} FAIL")
        return 2

    # Weigh failures against the pending list
    keys = {name: f"final.{level}.{name}" for name in list(report.failed) + sorted(report.passed)}
    open_items = [name for name in report.failed if keys[name] in pending]
    failed = [name for name in report.failed if keys[name] not in pending]
    stale = [name for name in report.passed if keys[name] in pending]
    for name in stale:
        print(f"check_final: {level}: {keys[name]} passes, so its row in signoff/pending must go")
    for name in open_items:
        print(f"check_final: {level}: {keys[name]} fails and is pending")
    if failed or stale:
        print(f"check_final: {level} FAIL: {', '.join(failed + stale)}")
        return 1
    if open_items:
        print(f"check_final: {level} OPEN: {', '.join(open_items)}")
        return 0
    print(f"check_final: {level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
