#!/usr/bin/env python3
"""Roskilde-NSC floorplan and scan check."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
SRAMS = {"RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"}
HALO_UM = 20.0
# Bands derived in Roskilde-NSC floorplan, section Utilization bands
UTILIZATION_BANDS = {"placed": (0.437, 0.470), "final": (0.50, 0.54)}
TOP_SIGNAL_LAYER = "Metal5"
LAYERS_BELOW_TOPMETAL2 = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap|antennanp)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")

failures = []


def judge(passed, message):
    print(f"{'PASS' if passed else 'FAIL'}: {message}", flush=True)
    if not passed:
        failures.append(message)


def stage_of(routed, signal_nets):
    """The stage whose utilization band applies: final once most signal nets carry detailed routes."""
    if signal_nets == 0:
        return None
    return "final" if 2 * routed > signal_nets else "placed"


def judge_utilization(utilization, stage):
    """Judge utilization, rounded to a tenth of a point as printed, against the stage's band, edges included."""
    low, high = (round(1000 * edge) for edge in UTILIZATION_BANDS[stage])
    tenths = round(1000 * utilization)
    judge(low <= tenths <= high,
          f"utilization {tenths / 10:.1f}% of the free area, within {low / 10:.1f} to {high / 10:.1f}% for a {stage} database")


def self_test():
    """Plant utilization values and routing counts at the bands' edges and see each verdict follow."""
    planted = [("placed", 0.436, False), ("placed", 0.437, True), ("placed", 0.470, True), ("placed", 0.471, False),
               ("final", 0.499, False), ("final", 0.500, True), ("final", 0.540, True), ("final", 0.541, False),
               ("placed", 0.530, False), ("final", 0.460, False)]
    wrong = []

    # Judge each planted utilization
    for stage, utilization, passes in planted:
        print(f"Planting {100 * utilization:.1f}% in a {stage} database, which must {'pass' if passes else 'fail'}", flush=True)
        failures.clear()
        judge_utilization(utilization, stage)
        if bool(failures) == passes:
            wrong.append(f"{100 * utilization:.1f}% in a {stage} database {'failed' if failures else 'passed'}")

    # Tell the stage from planted routing counts
    for routed, signal_nets, expected in ((0, 120000, "placed"), (40, 120000, "placed"), (119000, 120000, "final"), (0, 0, None)):
        stage = stage_of(routed, signal_nets)
        print(f"Planting {routed} of {signal_nets} signal nets routed: {stage or 'no stage'}, {expected or 'no stage'} expected", flush=True)
        if stage != expected:
            wrong.append(f"{routed} of {signal_nets} routed signal nets read as {stage or 'no stage'}")

    failures.clear()
    for message in wrong:
        print(f"FAIL: self-test, {message}")
    if wrong:
        sys.exit(1)
    print("Self-test passed: each band fails just outside its edges and on the other stage's figure, and passes at its edges")


def overlaps(first, second, margin=0.001):
    """Whether two boxes share area, ignoring a touch within the margin."""
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def union_area(boxes):
    """The area that a set of rectangles covers, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def microns(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def wire_shapes(net):
    """Layer and box of each segment and via of a signal net's routing."""
    wire = net.getWire()
    if wire is None:
        return
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            layer = box.getTechLayer()
            if layer is None and box.isVia():
                via = box.getTechVia() or box.getVia()
                layer = via.getBottomLayer()
            yield layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def through_buffers(net):
    """The nets that a net reaches through repair and stitching buffers, itself included."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        if current in found:
            continue
        found.append(current)
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "A" and BUFFERS.match(iterm.getInst().getMaster().getName()):
                output = iterm.getInst().findITerm("X")
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def driver_through_buffers(net):
    """The master that drives a net, looking back through buffers."""
    while net is not None:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        if not BUFFERS.match(drivers[0].getMaster().getName()):
            return drivers[0].getMaster()
        net = drivers[0].findITerm("A").getNet()
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or final database to the floorplan and scan targets.")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build/roskilde_nsc/5_place.odb"))
    parser.add_argument("--pad-map", default=str(ROOT / "flow/pad_map.csv"))
    parser.add_argument("--self-test", action="store_true", help="judge planted utilization values, with no database")
    arguments = parser.parse_args()

    if arguments.self_test:
        self_test()
        return

    for path in (arguments.database, arguments.pad_map):
        if not Path(path).is_file():
            print(f"FAIL: missing input {path}")
            sys.exit(1)

    print(f"Reading {arguments.database}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    if database.getChip() is None:
        print("FAIL: the database holds no design")
        sys.exit(1)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = microns(block.getCoreArea(), dbu)
    die = microns(block.getDieArea(), dbu)
    width, height = (core[2] - core[0]) / 3, (core[3] - core[1]) / 2
    corner = (core[0] + 2 * width, core[1] + height, core[2], core[3])
    print(f"Die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um")
    print("Reserved corner at {:.1f} {:.1f} {:.1f} {:.1f}".format(*corner))

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().getName() in SRAMS]
    cells = [inst for inst in instances if inst.getMaster().getType() == "CORE" and not FILL_MASTERS.match(inst.getMaster().getName())]

    # Macros
    judge(len(macros) == 12, f"{len(macros)} SRAM macros, 12 expected")
    lanes = {}
    for inst in macros:
        name = inst.getName()
        found = re.search(r"lane[^0-9]*([0-3])", name)
        lanes.setdefault(found[1] if found else "none", []).append(name)
        judge(inst.getOrient() in ("R0", "MX"), f"{name} is {inst.getOrient()}, R0 or MX expected")
        box = microns(inst.getBBox(), dbu)
        judge(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} lies in the core")
        judge(not overlaps(box, corner), f"{name} stays out of the reserved corner")
        if inst.getOrient() in ("R0", "MX"):
            pins_down = inst.getOrient() == "R0"
            facing = (box[0], box[1] - 2 * HALO_UM, box[2], box[1]) if pins_down else (box[0], box[3], box[2], box[3] + 2 * HALO_UM)
            blocked = [other.getName() for other in macros if other is not inst and overlaps(facing, microns(other.getBBox(), dbu))]
            judge(not blocked and facing[1] >= core[1] and facing[3] <= core[3], f"{name} faces its pins to a logic channel")
    judge(sorted(lanes) == ["0", "1", "2", "3"] and all(len(names) == 3 for names in lanes.values()),
          f"three macros in each of lanes 0 to 3 ({ {lane: len(names) for lane, names in lanes.items()} })")

    # Keep-outs
    halos = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
             for box in (microns(inst.getBBox(), dbu) for inst in macros)]
    in_halos = [inst.getName() for inst in cells if any(overlaps(microns(inst.getBBox(), dbu), halo) for halo in halos)]
    judge(not in_halos, f"no standard cell in a macro halo ({len(in_halos)} found{': ' + in_halos[0] if in_halos else ''})")
    in_corner = [inst.getName() for inst in instances if overlaps(microns(inst.getBBox(), dbu), corner)]
    judge(not in_corner, f"no cell or macro in the reserved corner ({len(in_corner)} found{': ' + in_corner[0] if in_corner else ''})")
    hard = [microns(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    judge(any(box[0] <= corner[0] + 0.01 and box[1] <= corner[1] + 0.01 and box[2] >= corner[2] - 0.01 and box[3] >= corner[3] - 0.01
              for box in hard), "a hard placement blockage covers the reserved corner")
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if overlaps(microns(obstruction.getBBox(), dbu), corner)
                  and microns(obstruction.getBBox(), dbu)[0] <= corner[0] + 0.01 and microns(obstruction.getBBox(), dbu)[3] >= corner[3] - 0.01}
    judge(LAYERS_BELOW_TOPMETAL2 <= obstructed, f"routing obstructions cover the corner on {sorted(LAYERS_BELOW_TOPMETAL2)}")

    corner_dbu = tuple(round(value * dbu) for value in corner)
    intruders = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else (shape.getTechVia() or shape.getBlockVia()).getBottomLayer()
                if layer.getName() in LAYERS_BELOW_TOPMETAL2 and overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), corner_dbu, 1):
                    intruders.append(f"{net.getName()} on {layer.getName()}")
        if net.getSigType() in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            for layer, box in wire_shapes(net):
                if layer in LAYERS_BELOW_TOPMETAL2 and overlaps(box, corner_dbu, 1):
                    intruders.append(f"{net.getName()} on {layer}")
    judge(not intruders, f"no wire or grid below TopMetal2 in the reserved corner ({len(intruders)} found)")

    # Utilization of the L's free area
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (corner[2] - corner[0]) * (corner[3] - corner[1])
    blocked = union_area([clip(halo, core) for halo in halos])
    free = l_area - blocked
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
    utilization = cell_area / free
    print(f"L {l_area / 1e6:.3f} mm2, macros and halos {blocked / 1e6:.3f} mm2, free {free / 1e6:.3f} mm2, "
          f"{len(cells)} cells of {cell_area / 1e6:.3f} mm2")

    # Tell the stage by detailed routes
    signal_nets = [net for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK", "RESET", "SCAN")]
    routed = sum(1 for net in signal_nets if net.getWire() is not None)
    stage = stage_of(routed, len(signal_nets))
    print(f"{routed} of {len(signal_nets)} signal nets routed, so the {stage or 'no'} band applies", flush=True)
    if stage is None:
        judge(False, "utilization judged (no signal net to tell the stage by)")
    else:
        judge_utilization(utilization, stage)

    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    judge(not unplaced, f"every instance is placed ({len(unplaced)} not)")

    # Pad sides and order
    with open(arguments.pad_map) as stream:
        rows = list(csv.DictReader(stream))
    judge(len(rows) == 69, f"{len(rows)} pads in the pad map, 69 expected")
    ring = {"west": [], "east": [], "south": [], "north": []}
    for inst in instances:
        if not inst.getMaster().getType().startswith("PAD") or inst.getMaster().getType() == "PAD_SPACER":
            continue
        if not inst.getName().startswith("u_pad_"):
            continue
        box = microns(inst.getBBox(), dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        side = min((("west", centre[0] - die[0]), ("east", die[2] - centre[0]), ("south", centre[1] - die[1]), ("north", die[3] - centre[1])),
                   key=lambda item: item[1])[0]
        ring[side].append((centre[1] if side in ("west", "east") else centre[0], inst.getName()))
    for side, pads in ring.items():
        placed = [name for _, name in sorted(pads)]
        wanted = [row["pad"] for row in sorted((row for row in rows if row["side"] == side), key=lambda row: int(row["order"]))]
        judge(placed == wanted, f"{side} pads in the pad map's order ({len(placed)} placed, {len(wanted)} mapped)")
    north_half = [name for position, name in ring["north"] if position > (die[0] + die[2]) / 2]
    judge(not north_half, "north pads stay in the west half")
    east_high = [name for position, name in ring["east"] if position > corner[1]]
    judge(not east_high, "east pads stay below the reserved corner")

    # Port pins at their pads
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        net = bterm.getNet()
        pads = [microns(iterm.getInst().getBBox(), dbu) for iterm in net.getITerms() if iterm.getInst().getMaster().isPad()] if net else []
        pins = [microns(pin.getBBox(), dbu) for pin in bterm.getBPins()]
        if not any(overlaps(pin, (pad[0] - 80, pad[1] - 80, pad[2] + 80, pad[3] + 80)) for pin in pins for pad in pads):
            misplaced.append(bterm.getName())
    judge(not misplaced, f"every signal port has its pin at its pad ({len(misplaced)} not{': ' + ', '.join(misplaced[:5]) if misplaced else ''})")

    # Routing layers
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    judge(top is not None and top.getName() == TOP_SIGNAL_LAYER, f"signal routing ends at {top.getName() if top else 'no layer'}, {TOP_SIGNAL_LAYER} expected")
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    above = {layer for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK", "RESET", "SCAN")
             for layer, _ in wire_shapes(net) if layer not in allowed}
    judge(not above, f"no signal wire above {TOP_SIGNAL_LAYER} ({sorted(above)})")

    # Scan chains
    scan_flops = {inst.getName(): inst for inst in instances if inst.getMaster().findMTerm("SCD") is not None}
    seen, lengths = set(), []
    for chain in range(4):
        pad = block.findInst(f"u_pad_in_data_{chain}")
        net = pad.findITerm("p2c").getNet() if pad else None
        length, last, reaches = 0, None, False
        while net is not None:
            reached = through_buffers(net)
            following = [iterm.getInst() for each in reached for iterm in each.getITerms() if iterm.getMTerm().getName() == "SCD"]
            if not following:
                reaches = any(re.search(r"scan_out\\?\[%d\\?\]$" % chain, each.getName()) for each in reached)
                break
            if len(following) > 1 or following[0].getName() in seen:
                break
            last = following[0]
            seen.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
        judge(reaches, f"chain {chain} runs from in_data[{chain}] to scan_out[{chain}] through {length} flops")
        lengths.append(length)
        if last is not None:
            driver = driver_through_buffers(last.findITerm("D").getNet())
            direct = driver is None or driver.findMTerm("CLK") is not None or driver.getName().startswith("sg13g2_tie") or driver.isPad()
            judge(not direct, f"chain {chain} ends on {last.getName()}, which logic feeds (no synchronizer's first stage)")
    judge(len(seen) == len(scan_flops), f"the chains hold {len(seen)} of {len(scan_flops)} scan flops")
    judge(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by at most one")

    if failures:
        print(f"FAILED: {len(failures)} findings")
        sys.exit(1)
    print("All floorplan and scan checks passed")


if __name__ == "__main__":
    main()
