#!/usr/bin/env python3
# Roskilde-NSC supply electromigration

import argparse
import collections
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

LOAD_SCALE = 1.25
LIMIT_SHARE = 0.70
SUPPLY_VOLTS = 1.2
CORE_NETS = ("VDD", "VSS")
BUCKET_UM = 5.0
VIA_REACH_UM = 5.0
SAMPLE_UM = 0.05
WORST_COUNT = 10

# Shape kinds by master type
# A standard cell's own pin metal carries that cell's current alone, so it is reported and not judged.
MASTER_KINDS = {"BLOCK": "SRAM pin", "COVER": "pad ring", "PAD": "pad ring"}
UNJUDGED = "cell pin"

GEOMETRY_TCL = r"""
read_db $::env(EM_DATABASE)
set block [ord::get_db_block]
set out [open $::env(EM_GEOMETRY) w]
set core [$block getCoreArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Write the supply pads and the nets of the bond pads
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {PAD_POWER COVER}} continue
    set net_name -
    foreach iterm [$inst getITerms] {
        if {$type eq "COVER" && [$iterm getNet] ne "NULL"} {
            set net_name [[$iterm getNet] getName]
        }
    }
    set box [$inst getBBox]
    puts $out "pad [$inst getName] $type [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    puts $out "net $name [llength [$net getSWires]]"

    # Write special wires and vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set via_name [$via getName]
            if {![info exists written($via_name)]} {
                set written($via_name) 1
                foreach shape [$via getBoxes] {
                    puts $out "viabox $via_name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
            puts $out "via $name $via_name [join [$box getViaXY]]"
        }
    }

    # Write block pins, which the analysis turns into wires
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }

    # Write supply pin shapes, once for each master
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        set key [[$inst getMaster] getName]/[$mterm getName]
        if {![info exists written($key)]} {
            set written($key) 1
            foreach mpin [$mterm getMPins] {
                set master_type [[$inst getMaster] getType]
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq "NULL"} continue
                    puts $out "termbox $key $master_type [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
        }
        puts $out "term $name $key [$inst getOrient] [join [$inst getOrigin]]"
    }
}
close $out
"""


def fail_now(message):
    print(f"electromigration: FAIL ({message})")
    sys.exit(1)


# Read layer order and DC limits from the technology LEF
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        statements = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        limit = None
        if len(statements) == 1 and re.fullmatch(r"\s*[\d.eE+-]+\s*", statements[0]):
            limit = float(statements[0])
        elif statements:
            limit = "unread"
        layers.append({"name": name, "type": kind.group(1) if kind else "", "limit": limit})
    return layers


# Confirm that the ir group's load is the burst window, so that 1.25 times it is the load to judge
def read_load(limits_path, report_path):
    if not limits_path.exists():
        fail_now(f"{limits_path} is missing, so the load of the current files is unknown")
    power = tomllib.loads(limits_path.read_text()).get("power", {})
    workload, start, end = power.get("workload", ""), power.get("from_ns"), power.get("to_ns")
    print(f"electromigration: load of the ir group: [power] workload {workload!r}, window {start} to {end} "
          f"in {limits_path}")
    if "test=burst" not in workload.split() or start != "burst_start_ns" or end != "burst_end_ns":
        fail_now("the ir group's power is not the burst run's window, so scaling by 1.25 would not give 1.25 times burst")
    if not report_path.exists():
        print(f"electromigration: note: no {report_path}, so the burst power is not shown")
        return None
    figures = json_figures(report_path)
    power_mw = figures.get("power_mw")
    if power_mw is None:
        print(f"electromigration: note: {report_path} gives no power_mw")
        return None

    # Leave out the pads' own power, as the ir group does
    core_mw = power_mw - figures.get("pad_power_mw", 0.0)
    print(f"electromigration: burst power {power_mw:.1f} mW from {report_path}, {core_mw:.1f} mW without the pads, "
          f"{core_mw / SUPPLY_VOLTS:.1f} mA a rail, {LOAD_SCALE * core_mw / SUPPLY_VOLTS:.1f} mA at {LOAD_SCALE} times")
    return core_mw


# Gather the figures of a sign-off report
def json_figures(path):
    report = json.loads(path.read_text())
    figures = dict(report.get("figures", {}))
    for check in report.get("checks", {}).values():
        figures.update(check.get("figures", {}))
    # A check's figure is a table with its value, the report's own figures are plain numbers
    return {name: value.get("value") if isinstance(value, dict) else value for name, value in figures.items()}


ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MYR90": lambda x, y: (-y, -x),
    "MXR90": lambda x, y: (y, x),
}


# Place a master-relative box at an instance's origin and orientation
def place_box(orient, origin_x, origin_y, box):
    turn = ORIENTATIONS[orient]
    x0, y0 = turn(box[0], box[1])
    x1, y1 = turn(box[2], box[3])
    return (min(x0, x1) + origin_x, min(y0, y1) + origin_y, max(x0, x1) + origin_x, max(y0, y1) + origin_y)


class BoxIndex:
    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = collections.defaultdict(list)

    def add(self, box, item):
        for i in range(int(box[0] // self.bucket), int(box[2] // self.bucket) + 1):
            for j in range(int(box[1] // self.bucket), int(box[3] // self.bucket) + 1):
                self.cells[(i, j)].append((box, item))

    def near(self, x, y):
        return self.cells.get((int(x // self.bucket), int(y // self.bucket)), ())


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


# Width across a segment in a box, by the analysis' own rule: across its longer run
def across(box, x0, y0, x1, y1):
    return box[3] - box[1] if abs(x1 - x0) > abs(y1 - y0) else box[2] - box[0]


# Pick the widest of the shapes, preferring grid metal to a cell's own pin
def widest(shapes, x0, y0, x1, y1):
    best = None
    for box, kind in shapes:
        key = (kind != UNJUDGED, across(box, x0, y0, x1, y1))
        if best is None or key > best[0]:
            best = (key, kind)
    return (best[0][1], best[1]) if best else (0, None)


# Give the least width along a segment that no single shape holds, or 0 where it leaves the metal
# A segment that passes through a cell's own pin is that cell's connection, so it is not judged as grid metal.
def along(index, x0, y0, x1, y1, units):
    steps = max(1, math.ceil(math.hypot(x1 - x0, y1 - y0) / (SAMPLE_UM * units)))
    width, kinds = None, set()
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        here, kind = widest([(box, kind) for box, kind in index.near(x, y) if inside(box, x, y)], x0, y0, x1, y1)
        if not here:
            return 0, None
        width = here if width is None else min(width, here)
        kinds.add(kind)
    if UNJUDGED in kinds:
        return width, UNJUDGED
    return width, sorted(kinds)[0]


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF's DC limits")
    parser.add_argument("ir_folder", nargs="?", default="build/signoff/roskilde_nsc/ir")
    parser.add_argument("--database", default="build/roskilde_nsc/9_final.odb")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--limits", default="signoff/roskilde_nsc.limits.toml")
    parser.add_argument("--self-test", action="store_true",
                        help="run on a copy with tests/scripts/raise_currents.py planted, and expect a failure")
    arguments = parser.parse_args()

    if arguments.self_test:
        self_test(arguments)
        return

    folder = Path(arguments.ir_folder)
    print(f"electromigration: currents from {folder}, geometry from {arguments.database}")
    for path in (folder, Path(arguments.database), Path(arguments.lef)):
        if not path.exists():
            fail_now(f"{path} is missing")

    # Check the load and state the scale
    power_mw = read_load(Path(arguments.limits), folder.parent / "report.json")
    print(f"electromigration: each current is multiplied by {LOAD_SCALE} to give {LOAD_SCALE} times the burst load, "
          f"and must stay under {LIMIT_SHARE:.0%} of its DC limit")

    # Read the limits
    layers = read_lef(arguments.lef)
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    print("DC limits from the technology LEF (mA per um of width, or per cut)")
    for name in order:
        limit = by_name[name]["limit"]
        text = "none stated" if limit is None else "not a single value" if limit == "unread" else f"{limit:g}"
        print(f"  {name:10s} {by_name[name]['type']:8s} {text}")

    # Find the cut layer between two routing layers
    routing = [name for name in order if by_name[name]["type"] == "ROUTING"]
    between = {}
    for lower, upper in zip(routing, routing[1:]):
        cuts = [name for name in order[order.index(lower) + 1:order.index(upper)] if by_name[name]["type"] == "CUT"]
        if len(cuts) == 1:
            between[(lower, upper)] = cuts[0]

    # Dump the supply geometry
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "geometry.tcl"
        geometry = Path(scratch) / "geometry.tsv"
        script.write_text(GEOMETRY_TCL)
        environment = dict(os.environ, EM_DATABASE=str(arguments.database), EM_GEOMETRY=str(geometry))
        print("electromigration: reading the supply geometry")
        try:
            run = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                                 env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail_now(f"openroad could not run: {error}")
        if run.returncode != 0 or not geometry.exists():
            print(run.stdout[-2000:], run.stderr[-2000:])
            fail_now("openroad could not read the supply geometry")
        records = [line.split() for line in geometry.read_text().splitlines()]

    # Index the shapes of each net and layer
    units = float(next(record[1] for record in records if record[0] == "units"))
    bucket = BUCKET_UM * units
    reach = VIA_REACH_UM * units
    wires = collections.defaultdict(lambda: BoxIndex(bucket))
    vias = collections.defaultdict(lambda: BoxIndex(bucket))
    via_shapes = collections.defaultdict(list)
    terminal_shapes = collections.defaultdict(list)
    nets = {}
    pads = []
    for record in records:
        kind = record[0]
        if kind == "pad":
            pads.append((record[1], record[2], tuple(int(value) for value in record[3:7]), record[7]))
        elif kind == "net":
            nets[record[1]] = int(record[2])
        elif kind == "wire":
            wires[(record[1], record[2])].add(tuple(int(value) for value in record[3:7]), "grid wire")
        elif kind == "termbox":
            master_kind = MASTER_KINDS.get(record[2].split("_")[0], UNJUDGED)
            terminal_shapes[record[1]].append((record[3], tuple(int(value) for value in record[4:8]), master_kind))
        elif kind == "term":
            for layer, box, master_kind in terminal_shapes[record[2]]:
                wires[(record[1], layer)].add(place_box(record[3], int(record[4]), int(record[5]), box), master_kind)
        elif kind == "viabox":
            via_shapes[record[1]].append((record[2], tuple(int(value) for value in record[3:7])))
        elif kind == "via":
            net, x, y = record[1], int(record[3]), int(record[4])
            shapes = via_shapes[record[2]]
            cuts = [(layer, box) for layer, box in shapes if by_name.get(layer, {}).get("type") == "CUT"]
            if not cuts:
                fail_now(f"via {record[2]} has no cut")
            cut_box = (min(box[0] for _, box in cuts) + x, min(box[1] for _, box in cuts) + y,
                       max(box[2] for _, box in cuts) + x, max(box[3] for _, box in cuts) + y)
            entry = {"box": cut_box, "cuts": len(cuts), "layer": cuts[0][0], "current": 0.0, "rows": 0, "peak": 0.0}
            vias[(net, cuts[0][0])].add((cut_box[0] - reach, cut_box[1] - reach, cut_box[2] + reach, cut_box[3] + reach), entry)
            for layer, box in shapes:
                if by_name.get(layer, {}).get("type") == "ROUTING":
                    wires[(net, layer)].add((box[0] + x, box[1] + y, box[2] + x, box[3] + y), "grid wire")
    supplies = sorted(net for net, count in nets.items() if count)
    print(f"electromigration: supply nets with a grid: {' '.join(supplies)}")
    missing = [net for net in CORE_NETS if net not in supplies]
    if missing:
        fail_now(f"the database has no grid on {' '.join(missing)}")

    # Find each net's bond pads and the supply pads beside them
    supply_pads = collections.defaultdict(list)
    for name, kind, box, net in pads:
        if kind != "COVER" or net not in nets:
            continue
        supply_pads[net].append((name, box))
        for other, other_kind, other_box, _ in pads:
            if other_kind == "PAD_POWER" and touching(box, other_box):
                supply_pads[net].append((other, other_box))

    # Name the supply pad or bond pad that holds a point
    def pad_at(net, x, y):
        return next((name for name, box in supply_pads[net] if inside(box, x, y)), None)

    items = collections.defaultdict(list)
    problems = []
    for net in supplies:
        stem = re.sub(r"[^\w.!-]", "_", net)
        path = folder / f"{stem}.current.csv"
        if not path.exists():
            problems.append(f"{path} is missing")
            continue
        print(f"electromigration: reading {path}")
        unread = unmatched = rows = 0
        via_entries = []
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or len(header) != 7 or header[0].strip() != "Node0 Layer" or header[6].strip() != "Current":
                problems.append(f"{path} does not start with the analysis' header")
                continue
            for row in reader:
                rows += 1
                try:
                    if len(row) != 7 or row[0] not in by_name or row[3] not in by_name:
                        raise ValueError
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (round(float(value) * units) for value in (row[1], row[2], row[4], row[5]))
                    current = abs(float(row[6])) * LOAD_SCALE
                    if not math.isfinite(current):
                        raise ValueError
                except ValueError:
                    unread += 1
                    continue

                # Judge a wire segment by the widest shape that holds both ends
                if layer0 == layer1:
                    index = wires[(net, layer0)]
                    holding = [(box, kind) for box, kind in index.near(x0, y0) if inside(box, x0, y0) and inside(box, x1, y1)]
                    width, kind = widest(holding, x0, y0, x1, y1)

                    # Walk the segment where the analysis merged several shapes into one
                    if not width:
                        width, kind = along(index, x0, y0, x1, y1, units)
                    if not width:
                        unmatched += 1
                        continue
                    pad = pad_at(net, (x0 + x1) / 2, (y0 + y1) / 2)
                    items[layer0].append({
                        "net": net, "kind": "pad connection" if pad else kind, "pad": pad,
                        "where": f"({x0 / units:.2f}, {y0 / units:.2f}) to ({x1 / units:.2f}, {y1 / units:.2f})",
                        "current": current, "size": width / units})
                    continue

                # Add a via row to the nearest via on its cut layer
                cut = between.get(tuple(sorted((layer0, layer1), key=order.index)))
                if cut is None:
                    unread += 1
                    continue
                best = None
                for _, entry in vias[(net, cut)].near(x0, y0):
                    gap = distance(entry["box"], x0, y0) + distance(entry["box"], x1, y1)
                    if gap <= 2 * reach and (best is None or gap < best[0]):
                        best = (gap, entry)
                if best is None:
                    unmatched += 1
                    continue
                best[1]["current"] += current
                best[1]["rows"] += 1
                best[1]["peak"] = max(best[1]["peak"], current)
                if best[1]["rows"] == 1:
                    via_entries.append(best[1])

        # Turn each via into one item
        for entry in via_entries:
            box = entry["box"]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            pad = pad_at(net, x, y)
            items[entry["layer"]].append({
                "net": net, "kind": "pad connection" if pad else "via", "pad": pad,
                "where": f"({x / units:.2f}, {y / units:.2f})", "current": entry["current"], "size": entry["cuts"],
                "peak": entry["peak"], "rows": entry["rows"]})
        print(f"  {rows} rows, {len(via_entries)} vias, {unread} unread rows, {unmatched} rows on no shape of {net}")
        if not rows:
            problems.append(f"{path} holds no segment")
        if unread:
            problems.append(f"{unread} rows of {path} could not be read")
        if unmatched:
            problems.append(f"{unmatched} rows of {path} lie on no wire or via of {net}")

    # Judge each layer
    over_total = 0
    pad_worst = {}
    layer_rows = []
    cell_pins = []
    for layer in order:
        if layer not in items:
            continue
        entries = items[layer]
        limit = by_name[layer]["limit"]
        unit = "um" if by_name[layer]["type"] == "ROUTING" else "cut"
        if limit is None:
            problems.append(f"{layer} carries supply current, and the technology LEF states no DC limit for it")
            continue
        if limit == "unread":
            problems.append(f"the DC limit of {layer} is not a single value")
            continue
        for entry in entries:
            entry["density"] = entry["current"] * 1e3 / entry["size"]
            entry["share"] = entry["density"] / limit
            if entry["pad"] and entry["current"] > pad_worst.get(entry["pad"], (0, "", 0.0))[2]:
                pad_worst[entry["pad"]] = (entry["share"], layer, entry["current"])
        cell_pins += [dict(entry, layer=layer) for entry in entries if entry["kind"] == UNJUDGED]
        entries = sorted((entry for entry in entries if entry["kind"] != UNJUDGED), key=lambda entry: entry["share"],
                         reverse=True)
        over = sum(1 for entry in entries if entry["share"] >= LIMIT_SHARE)
        over_total += over
        kinds = collections.Counter(entry["kind"] for entry in entries)
        worst = entries[0] if entries else None
        layer_rows.append((layer, len(entries), limit, unit, worst, over))
        print("")
        print(f"{layer}: {len(entries)} items ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
              f"limit {limit:g} mA per {unit}, {over} at or over {LIMIT_SHARE:.0%}")
        if unit == "cut":
            print("  note: a via's current is shared evenly by its cuts, because the analysis joins nodes and not single cuts")
        print(f"  {'net':5s} {'kind':15s} {'mA':>8s} {'size':>8s} {'mA/' + unit:>8s} {'share':>7s}  place")
        for entry in entries[:WORST_COUNT]:
            size = f"{entry['size']:.2f}um" if unit == "um" else f"{entry['size']}"
            place = entry["where"] + (f" in {entry['pad']}" if entry["pad"] else "")
            if unit == "cut":
                place += f", largest of {entry['rows']} rows {entry['peak'] * 1e3:.3f} mA"
            print(f"  {entry['net']:5s} {entry['kind']:15s} {entry['current'] * 1e3:8.3f} {size:>8s} "
                  f"{entry['density']:8.3f} {entry['share']:7.1%}  {place}")

    # Show the cells' own pins, which are not grid metal
    print("")
    cell_pins.sort(key=lambda entry: entry["share"], reverse=True)
    print(f"Standard-cell pin metal: {len(cell_pins)} segments, not judged because each carries one cell's current")
    for entry in cell_pins[:3]:
        print(f"  {entry['net']:5s} {entry['layer']:10s} {entry['current'] * 1e3:8.3f} mA {entry['size']:6.2f}um "
              f"{entry['share']:7.1%}  {entry['where']}")

    # Sum up the supply pads
    print("")
    print("Largest current in each core supply pad and its bond pad, at 1.25 times burst")
    for net in supplies:
        if not supply_pads[net]:
            problems.append(f"{net} has no bond pad")
        total = 0.0
        for pad, _ in supply_pads[net]:
            if pad in pad_worst:
                share, layer, current = pad_worst[pad]
                if pad.startswith("IO_BOND_"):
                    total += current
                print(f"  {net:5s} {pad:32s} {layer:10s} {current * 1e3:8.3f} mA {share:7.1%}")
            else:
                print(f"  {net:5s} {pad:32s} no segment of the analysis lies in it")
        expected = LOAD_SCALE * power_mw / SUPPLY_VOLTS / 1e3 if power_mw else None
        against = f", against {expected * 1e3:.1f} mA from the power figure" if expected else ""
        print(f"  {net:5s} bond pads together {total * 1e3:.1f} mA{against}")
        if expected and total < 0.8 * expected:
            print(f"  note: the bond pads of {net} carry {total / expected:.0%} of its current, "
                  "so the analysis fed the grid elsewhere and the pad connections are not fully judged")

    # Tabulate the worst item of each layer
    print("")
    print(f"Worst item of each layer at {LOAD_SCALE} times burst")
    print(f"  {'layer':10s} {'items':>7s} {'limit':>9s} {'worst':>9s} {'share':>7s} {'over':>5s}  kind")
    for layer, count, limit, unit, worst, over in layer_rows:
        if worst:
            print(f"  {layer:10s} {count:7d} {limit:6g}/{unit:3s} {worst['density']:9.3f} {worst['share']:7.1%} {over:5d}  "
                  f"{worst['kind']}")

    # Give the verdict
    print("")
    print(f"electromigration: {over_total} items at or over {LIMIT_SHARE:.0%} of their DC limit")
    if over_total:
        problems.insert(0, f"{over_total} items at or over {LIMIT_SHARE:.0%} of their DC limit")
    if problems:
        for problem in problems:
            print(f"  failed: {problem}")
        fail_now(problems[0])
    print("electromigration: PASS")


# Plant raised currents in a copy of the current files and expect the check to fail on them
def self_test(arguments):
    folder = Path(arguments.ir_folder)
    files = sorted(folder.glob("*.current.csv"))
    if not files:
        fail_now(f"self-test: no current file in {folder}")
    command = [sys.executable, __file__, "--database", arguments.database, "--lef", arguments.lef,
               "--limits", arguments.limits]
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "ir"
        copy.mkdir()
        for path in files:
            shutil.copy(path, copy / path.name)
        if (folder.parent / "report.json").exists():
            shutil.copy(folder.parent / "report.json", Path(scratch) / "report.json")

        print(f"electromigration: self-test, clean run on a copy of {folder}")
        clean = subprocess.run(command + [str(copy)], capture_output=True, text=True)
        clean_over = over_count(clean.stdout)
        print(f"  clean: exit {clean.returncode}, {clean_over} items over")

        print("electromigration: self-test, planting tests/scripts/raise_currents.py")
        plant = subprocess.run([sys.executable, "tests/scripts/raise_currents.py", str(copy)], text=True)
        if plant.returncode != 0:
            fail_now("self-test: the fault could not be planted")
        fault = subprocess.run(command + [str(copy)], capture_output=True, text=True)
        fault_over = over_count(fault.stdout)
        print(f"  with the fault: exit {fault.returncode}, {fault_over} items over")
        for line in fault.stdout.splitlines():
            if line.startswith("electromigration: FAIL") or line.startswith("  failed:"):
                print(f"  | {line}")

    if clean_over is None or fault_over is None:
        fail_now("self-test: a run printed no count of items over the limit")
    if fault.returncode == 0 or "electromigration: FAIL" not in fault.stdout or fault_over <= clean_over:
        fail_now("self-test: the raised currents were not caught")
    print("electromigration: self-test PASS (the raised currents fail the check"
          f"{'' if clean.returncode == 0 else ', which the clean input fails too'})")


def over_count(text):
    found = re.search(r"^electromigration: (\d+) items at or over", text, re.M)
    return int(found.group(1)) if found else None


if __name__ == "__main__":
    main()
