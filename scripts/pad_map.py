#!/usr/bin/env python3
"""Roskilde-NSC pad map."""

import argparse
import csv
import fnmatch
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
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2"
SIDES = ("west", "south", "east", "north")
PASSIVATION = (9, 0)
MAP_TYPES = {"input": "PAD_INPUT", "output": "PAD_OUTPUT", "core_supply": "PAD_POWER", "io_supply": "PAD_POWER"}
HELD_FUNCTION = "held for the next revision's supply, I/O filler only"

# Functions in operation
FUNCTIONS = {
    "clk": "core clock, {clock_mhz:g} MHz",
    "rst_n": "chip reset, active low",
    "in_clk": "input port clock",
    "in_valid": "input word valid",
    "in_data": "input word bit {bit}",
    "out_clk": "output port clock, clk forwarded",
    "out_valid": "output word valid",
    "out_step": "step marker",
    "out_data": "output word bit {bit}",
    "spi_sck": "SPI clock",
    "spi_cs_n": "SPI select, active low",
    "spi_mosi": "SPI data in",
    "spi_miso": "SPI data out",
    "test_mode": "test mode, low in operation",
    "scan_en": "scan shift enable, low in operation",
    "VDD": "core supply",
    "VSS": "core ground",
    "IOVDD": "I/O supply",
    "IOVSS": "I/O ground",
}

HEADER = ["number", "side", "order", "bond_x_um", "bond_y_um", "cell", "pad", "port", "direction", "function",
          "test_function", "supply", "supply_v", "drive", "board_load_pf"]

failures = []


def judge(passed, message):
    print(f"{'PASS' if passed else 'FAIL'}: {message}", flush=True)
    if not passed:
        failures.append(message)
    return passed


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        stop(f"missing input {path}")
    return Path(path)


def microns(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second, margin=0.001):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def along(side, point):
    """Position along a side: from the south on west and east, from the west on south and north."""
    return point[1] if side in ("west", "east") else point[0]


def nearest_side(box, die):
    middle = centre(box)
    distances = {"west": middle[0] - die[0], "east": die[2] - middle[0], "south": middle[1] - die[1], "north": die[3] - middle[1]}
    return min(distances, key=distances.get)


def base_and_bit(port):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (found[1], int(found[2])) if found else (port, None)


# Liberty of the pad cells

def liberty_groups(text, kind):
    """Name and body of each group of a kind, found by brace matching."""
    for found in re.finditer(r"\b%s\s*\(\s*\"?([\w!]+)\"?\s*\)\s*\{" % kind, text):
        depth, index = 1, found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found[1], text[found.end():index - 1]


def liberty_attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^;\"]+)\"?\s*;" % name, body)
    return found[1].strip() if found else None


def read_liberty(path, masters):
    """Each pad master's bond pad pin: its name, direction, supply, drive current and, for supplies, its rail."""
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    voltages = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text)}
    cells = dict(liberty_groups(text, "cell"))
    pins = {}
    for master in masters:
        if master not in cells:
            stop(f"{path} has no cell {master}")
        body = cells[master]
        signal = [(name, pin) for name, pin in liberty_groups(body, "pin") if liberty_attribute(pin, "is_pad") == "true"]
        supply = [(name, pin) for name, pin in liberty_groups(body, "pg_pin") if liberty_attribute(pin, "is_pad") == "true"]
        if len(signal) + len(supply) != 1:
            stop(f"{master} has {len(signal) + len(supply)} bond pad pins in {path}, one expected")
        if signal:
            name, pin = signal[0]
            power = liberty_attribute(pin, "related_power_pin")
            drive = liberty_attribute(pin, "drive_current")
            pins[master] = {"pin": name, "direction": liberty_attribute(pin, "direction"), "rail": None,
                            "supply_pin": power, "voltage": voltages.get(power),
                            "drive_ma": float(drive) if drive else None}
        else:
            name, pin = supply[0]
            rail = liberty_attribute(pin, "voltage_name")
            pins[master] = {"pin": name, "direction": "supply", "rail": rail, "supply_pin": name,
                            "voltage": voltages.get(rail), "drive_ma": None}
        if pins[master]["voltage"] is None:
            stop(f"{path} gives no voltage for {master}'s supply {pins[master]['supply_pin']}")
    return pins


# Constraints and RTL

def read_constraints(path):
    text = need(path).read_text()
    driving = re.findall(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", text, re.M)
    loads = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if len(driving) != 1 or len(loads) != 1:
        stop(f"{path} should set one driving cell on all inputs and one load on all outputs "
             f"({len(driving)} and {len(loads)} found)")
    lists = {}
    for name in ("shift_inputs", "shift_outputs", "scan_inputs"):
        found = re.findall(r"^\s*set\s+%s\s+\[get_ports\s+\{([^}]*)\}\]" % name, text, re.M)
        if len(found) != 1:
            stop(f"{path} should set {name} once ({len(found)} found)")
        lists[name] = found[0].split()
    clocks = re.search(r"if\s*\{\$shift_mode\}\s*\{\s*create_clock\s+-name\s+clk\s+-period\s+([\d.]+)[^{}]*\}\s*else\s*\{"
                       r"\s*create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text)
    if clocks is None:
        stop(f"{path} creates no clk for shift and for the other modes")
    return {"driving_cell": driving[0][0], "load_pf": float(loads[0]), "shift_mhz": 1000.0 / float(clocks[1]),
            "clock_mhz": 1000.0 / float(clocks[2]), **lists}


def read_rtl(top, folder):
    """Master and port of each pad instance in the chip top, and the core's test-mode behaviour."""
    text = need(top).read_text()
    pads = {}
    for master, name, connections in re.findall(r"^\s*(?:\(\*\s*keep\s*\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\(([^;]*)\)\s*;", text, re.M):
        port = re.search(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)", connections)
        pads[name] = {"master": master, "port": port[1] if port else None}
    sources = "\n".join(path.read_text() for path in sorted(Path(folder).glob("*.sv")))

    # Clocks that a test clock mux replaces with clk
    muxed = set(re.findall(r"nsc_clock_mux\s+\w+\s*\([^;]*?\.clk_functional\s*\(\s*(\w+)\s*\)[^;]*?\.clk_test\s*\(\s*clk\s*\)", sources, re.S))

    # Resets that test_mode holds inactive
    held = set(re.findall(r"~?\s*(\w+)\s*\|\s*test_mode\b", sources))

    # Scan outputs selected onto the output word
    scan_out = re.findall(r"assign\s+out_data\s*=\s*\{[^;]*test_mode\s*\?\s*scan_out\s*:\s*out_data_q\[(\d+):0\]", sources)
    if len(scan_out) != 1:
        stop(f"the RTL in {folder} selects no scan outputs onto out_data")
    return pads, muxed, held, int(scan_out[0]) + 1


def port_matches(port, patterns):
    """Whether an SDC port pattern names the port, whose bus brackets are literal."""
    return any(fnmatch.fnmatchcase(port, re.sub(r"([\[\]])", r"[\1]", pattern)) for pattern in patterns)


def test_function(port, direction, constraints, muxed, held, scan_out_count):
    """The pad's use while test_mode is high, or None when nothing says."""
    base, bit = base_and_bit(port)
    if port in constraints["scan_inputs"]:
        return f"scan in {bit}"
    if base == "out_data" and bit < scan_out_count:
        return f"scan out {bit}"
    if port == "clk":
        return f"test clock, {constraints['shift_mhz']:g} MHz in shift"
    if port == "test_mode":
        return "high"
    if port == "scan_en":
        return "high to shift, low to capture"
    if port == "out_clk":
        return "clk forwarded"
    if port in muxed:
        return "unused, clk clocks its logic"
    if port in held:
        return "no effect, held inactive"
    if direction == "input" and port_matches(port, constraints["shift_inputs"]):
        return "tester input on clk"
    if direction == "output" and port_matches(port, constraints["shift_outputs"]):
        return "tester output on clk"
    return None


# Bond pad opening

def bond_pad_opening(path, master):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(need(path)))
    cell = layout.cell(master)
    if cell is None:
        stop(f"{path} has no cell {master}")
    layer = layout.find_layer(*PASSIVATION)
    region = kdb.Region(cell.begin_shapes_rec(layer)) if layer is not None else kdb.Region()
    if region.merged().count() != 1 or not region.merged().is_box():
        stop(f"{master} in {path} has {region.merged().count()} passivation openings, one rectangle expected")
    box = region.bbox().to_dtype(layout.dbu)
    return box.width(), box.height(), box.left, box.bottom, cell.dbbox().width(), cell.dbbox().height()


# Table of the pad map document

TABLE_START = ".. The table below is generated by scripts/pad_map.py, and make pad-map rewrites it."
TABLE_END = ".. End of the generated table."


def write_table(path, output):
    text = need(path).read_text()
    if text.count(TABLE_START) != 1 or text.count(TABLE_END) != 1 or text.index(TABLE_START) > text.index(TABLE_END):
        stop(f"{path} should hold the generated table's start and end lines once each")
    lines = ["", ".. list-table::", "   :header-rows: 1", "   :widths: 7 20 9 9 8 11 11 25", ""]
    columns = ["No.", "Port or supply", "Dir", "Side", "Order", "x (um)", "y (um)", "Test mode"]
    directions = {"input": "in", "output": "out", "supply": "supply", "": ""}
    table = [columns]
    for entry in output:
        name = f"``{entry['port']}``" if entry["port"] else entry["supply"] or "held"
        table.append([str(entry["number"]), name, directions[entry["direction"]], entry["side"], str(entry["order"]),
                      f"{float(entry['bond_x_um']):.1f}", f"{float(entry['bond_y_um']):.1f}", entry["test_function"]])
    for cells in table:
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    lines.append("")
    start = text.index(TABLE_START) + len(TABLE_START)
    Path(path).write_text(text[:start] + "\n" + "\n".join(lines) + "\n" + text[text.index(TABLE_END):])
    print(f"Wrote the table of {path}", flush=True)


# Ring picture

def label_text(kdb, label, anchor, size, align, rotation=0):
    # Draw in the view's sans serif stroke font, which scales and turns with the text.
    text = kdb.DText(label, kdb.DTrans(rotation, False, anchor[0], anchor[1]))
    text.size, text.font = size, 2
    text.halign, text.valign = align, kdb.VAlign.VAlignCenter
    return text


def draw_picture(path, die, core, corner, rows, pads_geometry, held_geometry):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pad_map")
    styles = {
        "die": (1, "#000000", None), "core": (2, "#808080", None), "corner": (3, "#a0a0a0", 5),
        "input": (10, "#1f5fbf", 0), "output": (11, "#d9531e", 0), "core_supply": (12, "#2e8b3a", 0),
        "io_supply": (13, "#8e44ad", 0), "held": (14, "#909090", 1), "bond": (15, "#303030", 0), "text": (20, "#000000", None),
    }
    layers = {key: layout.layer(number, 0) for key, (number, _, _) in styles.items()}
    texts = top.shapes(layers["text"])

    # Draw the die, the L and the reserved corner
    frame = [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3]), (die[0], die[1])]
    top.shapes(layers["die"]).insert(kdb.DPath([kdb.DPoint(*point) for point in frame], 6.0))
    outline = [(core[0], core[1]), (core[2], core[1]), (core[2], corner[1]), (corner[0], corner[1]), (corner[0], core[3]),
               (core[0], core[3]), (core[0], core[1])]
    top.shapes(layers["core"]).insert(kdb.DPath([kdb.DPoint(*point) for point in outline], 4.0))
    top.shapes(layers["corner"]).insert(kdb.DBox(*corner))

    # Draw each pad and its bond pad, with its number and name outside the die
    size, gap = 50.0, 25.0
    longest = 0
    for row in rows:
        pad_box, bond_box, kind = pads_geometry[row["order_key"]] if row["pad"] != "held" else held_geometry[row["order_key"]]
        top.shapes(layers[kind]).insert(kdb.DBox(*pad_box))
        if bond_box:
            top.shapes(layers["bond"]).insert(kdb.DBox(*bond_box))
        label = "held" if row["pad"] == "held" else f"{row['number']} {row['port'] or row['supply']}"
        longest = max(longest, len(label))
        middle = centre(pad_box)
        anchor, rotation, align = {
            "west": ((die[0] - gap, middle[1]), 0, kdb.HAlign.HAlignRight),
            "east": ((die[2] + gap, middle[1]), 0, kdb.HAlign.HAlignLeft),
            "south": ((middle[0], die[1] - gap), 1, kdb.HAlign.HAlignRight),
            "north": ((middle[0], die[3] + gap), 1, kdb.HAlign.HAlignLeft),
        }[row["side"]]
        texts.insert(label_text(kdb, label, anchor, size, align, rotation))

    # Name the design and the reserved corner
    title = f"roskilde_nsc, die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um"
    texts.insert(label_text(kdb, title, centre((core[0], core[1], core[2], corner[1])), 80.0, kdb.HAlign.HAlignCenter))
    texts.insert(label_text(kdb, "reserved corner", centre(corner), 70.0, kdb.HAlign.HAlignCenter))

    # Add the legend
    legend = [("input", "input"), ("output", "output"), ("core_supply", "core supply"), ("io_supply", "I/O supply"),
              ("held", "held site"), ("bond", "bond pad")]
    x, y = core[0] + 150.0, corner[1] + 150.0
    for index, (kind, name) in enumerate(reversed(legend)):
        row_y = y + index * 110.0
        top.shapes(layers[kind]).insert(kdb.DBox(x, row_y, x + 140.0, row_y + 70.0))
        texts.insert(label_text(kdb, name, (x + 180.0, row_y + 35.0), 60.0, kdb.HAlign.HAlignLeft))

    # Render without grid or rulers
    view = lay.LayoutView()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "apply-text-trans": "true",
                       "cell-box-visible": "false", "text-color": "#000000"}.items():
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for key, (number, color, dither) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = node.fill_color = int(color[1:], 16)
        node.dither_pattern = dither if dither is not None else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Leave room for the longest label round the die
    margin = gap + 0.85 * size * longest + 40.0
    area = kdb.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
    width = 1400
    height = round(width * area.height() / area.width())
    view.save_image_with_options(str(path), width, height, 0, 0, 0, area, False)
    print(f"Wrote {path}, {width} x {height} pixels ({Path(path).stat().st_size / 1000:.0f} kB)", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the board's pad map from a database and hold it to the floorplan's map.")
    parser.add_argument("database")
    parser.add_argument("--csv", help="pad map to write")
    parser.add_argument("--picture", help="PNG picture of the ring to write")
    parser.add_argument("--document", help="pad map document whose generated table to rewrite")
    parser.add_argument("--pad-map", default=str(ROOT / "flow/pad_map.csv"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl/roskilde_nsc.sv"))
    parser.add_argument("--constraints", default=str(ROOT / "constraints/roskilde_nsc.sdc"))
    parser.add_argument("--liberty", default=str(KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    parser.add_argument("--bond-pad-layout", help="layout of the bond pad cell (default: the platform's GDS of the cell in the database)")
    arguments = parser.parse_args()

    # Read the inputs
    need(arguments.database)
    with open(need(arguments.pad_map)) as stream:
        mapped = list(csv.DictReader(stream))
    constraints = read_constraints(arguments.constraints)
    rtl_pads, muxed, held_resets, scan_out_count = read_rtl(arguments.rtl, ROOT / "rtl")
    print(f"Reading {arguments.database}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    if database.getChip() is None:
        stop("the database holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), dbu)
    core = microns(block.getCoreArea(), dbu)
    corner = (core[0] + 2 * (core[2] - core[0]) / 3, core[1] + (core[3] - core[1]) / 2, core[2], core[3])

    # Hold the floorplan's map to the RTL
    judge(len(mapped) == 69, f"{len(mapped)} pads in {arguments.pad_map}, 69 expected")
    names = [row["pad"] for row in mapped]
    judge(len(set(names)) == len(names), "every pad appears once in the map")
    judge(set(names) == set(rtl_pads), f"the map and the chip top name the same pads "
          f"({sorted(set(names) ^ set(rtl_pads))[:4] or 'no difference'})")
    for side in SIDES:
        orders = sorted(int(row["order"]) for row in mapped if row["side"] == side)
        judge(orders == list(range(1, len(orders) + 1)), f"{side} orders run from 1 to {len(orders)} without a gap")
    judge(all(row["side"] in SIDES and row["type"] in MAP_TYPES for row in mapped), "every map row has a known side and type")

    # Read the pad cells' bond pad pins
    pad_insts = {inst.getName(): inst for inst in block.getInsts()
                 if inst.getMaster().isPad() and inst.getMaster().getType() not in ("PAD_SPACER",)}
    masters = sorted({inst.getMaster().getName() for inst in pad_insts.values()})
    pins = read_liberty(arguments.liberty, masters)

    # Hold the database to the map
    judge(set(pad_insts) == set(names), f"the database holds exactly the map's {len(names)} pads ({len(pad_insts)} found"
          f"{', differing in ' + ', '.join(sorted(set(pad_insts) ^ set(names))[:4]) if set(pad_insts) != set(names) else ''})")
    placed_sides = {side: [] for side in SIDES}
    geometry = {}
    for name, inst in sorted(pad_insts.items()):
        box = microns(inst.getBBox(), dbu)
        if not inst.isPlaced():
            judge(False, f"{name} is placed")
            continue
        side = nearest_side(box, die)
        placed_sides[side].append((along(side, centre(box)), name))
        bond = block.findInst(f"IO_BOND_{name}")
        bond_box = microns(bond.getBBox(), dbu) if bond is not None else None
        geometry[name] = (side, box, bond_box, bond)
    for side in SIDES:
        placed = [name for _, name in sorted(placed_sides[side])]
        wanted = [row["pad"] for row in sorted((row for row in mapped if row["side"] == side), key=lambda row: int(row["order"]))]
        wrong = [f"order {index + 1} holds {got}, not {want}" for index, (want, got) in enumerate(zip(wanted, placed)) if want != got]
        judge(placed == wanted, f"{side} pads in the map's order ({len(placed)} placed, {len(wanted)} mapped"
              f"{': ' + '; '.join(wrong[:4]) if wrong else ''})")

    # Pitch of each side
    pitches = {}
    for side in SIDES:
        positions = sorted(position for position, _ in placed_sides[side])
        steps = [round(second - first, 3) for first, second in zip(positions, positions[1:])]
        pitches[side] = steps[0] if steps else None
        judge(steps and max(steps) - min(steps) < 2.0 / dbu, f"{side} pads evenly spread at {steps[0] if steps else 0:g} um"
              f"{'' if not steps or max(steps) == min(steps) else f' (steps {min(steps):g} to {max(steps):g} um)'}")

    # Hold each pad to its RTL master and port, its bond pad and its pin
    rows = []
    mapped_by_name = {row["pad"]: row for row in mapped}
    for name in names:
        if name not in geometry or name not in rtl_pads:
            continue
        side, box, bond_box, bond = geometry[name]
        inst = pad_insts[name]
        master = inst.getMaster().getName()
        pin = pins[master]
        row = mapped_by_name[name]
        judge(master == rtl_pads[name]["master"], f"{name} is {master} as in the chip top")
        judge(inst.getMaster().getType() == MAP_TYPES.get(row["type"]) and (row["type"] in ("input", "output")) == (pin["direction"] != "supply"),
              f"{name} is a {row['type']} pad as mapped")
        judge(side == row["side"], f"{name} lies on the {row['side']} side")
        iterm = inst.findITerm(pin["pin"])
        net = iterm.getNet() if iterm is not None else None
        if not judge(bond is not None and bond.getMaster().getType() == "COVER", f"{name} has its bond pad IO_BOND_{name}"):
            continue
        outward = {"west": bond_box[2] <= box[0] + 0.001, "east": bond_box[0] >= box[2] - 0.001,
                   "south": bond_box[3] <= box[1] + 0.001, "north": bond_box[1] >= box[3] - 0.001}[side]
        inside = die[0] <= bond_box[0] and die[1] <= bond_box[1] and bond_box[2] <= die[2] and bond_box[3] <= die[3]
        touching = overlaps(bond_box, (box[0] - 0.01, box[1] - 0.01, box[2] + 0.01, box[3] + 0.01), 0)
        judge(outward and inside and touching, f"{name}'s bond pad sits outside it and inside the die")
        bond_iterms = list(bond.getITerms())
        judge(net is not None and len(bond_iterms) == 1 and bond_iterms[0].getNet() == net,
              f"{name}'s bond pad is on its {pin['pin']} net ({net.getName() if net else 'none'})")
        if pin["direction"] == "supply":
            port, supply = None, net.getName() if net else "?"
            judge(supply == pin["rail"].upper(), f"{name} feeds {supply}, {pin['rail'].upper()} expected")
        else:
            bterms = list(net.getBTerms()) if net else []
            port = bterms[0].getName() if len(bterms) == 1 else None
            judge(port is not None and port == rtl_pads[name]["port"], f"{name} carries port {port}, {rtl_pads[name]['port']} in the chip top")
            if port is None:
                continue
            io_type = bterms[0].getIoType()
            judge(io_type.lower() == pin["direction"], f"{port} is an {io_type.lower()} port on an {pin['direction']} pad")
            pin_boxes = [microns(bpin.getBBox(), dbu) for bpin in bterms[0].getBPins()]
            judge(any(overlaps(pin_box, bond_box) for pin_box in pin_boxes), f"{port}'s pin lies on its bond pad")
            power = inst.findITerm(pin["supply_pin"])
            supply = power.getNet().getName() if power is not None and power.getNet() is not None else None
            judge(supply is not None, f"{name}'s {pin['supply_pin']} pin joins a supply net ({supply})")
        rows.append({"name": name, "side": side, "order": int(row["order"]), "bond": centre(bond_box), "cell": master,
                     "port": port, "pin": pin, "supply": supply})

    # Find the held sites
    # A held site is where the side's next pad would go at the side's pitch, keeping the first pad's gap to the row end.
    corners = [microns(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().getType() == "PAD_SPACER"
               and inst.getName().startswith("IO_CORNER")]
    if len(corners) != 4:
        stop(f"{len(corners)} corner cells in the database, 4 expected")
    fillers = [microns(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().getType() == "PAD_SPACER"
               and not inst.getName().startswith("IO_CORNER")]
    held = []
    middle = centre(die)
    limits = {"north": (die[0] + die[2]) / 2, "east": corner[1]}
    for side in ("north", "east"):
        side_rows = sorted((row for row in rows if row["side"] == side), key=lambda row: row["order"])
        if len(side_rows) < 2:
            judge(False, f"the {side} side has pads to continue")
            continue
        beside = [box for box in corners if (centre(box)[1] > middle[1] if side == "north" else centre(box)[0] > middle[0])]
        row_start = min(along(side, (box[2], box[3])) for box in beside)
        row_end = max(along(side, (box[0], box[1])) for box in beside)
        first, last = geometry[side_rows[0]["name"]][1], geometry[side_rows[-1]["name"]][1]
        length = along(side, (last[2], last[3])) - along(side, (last[0], last[1]))
        gap = along(side, (first[0], first[1])) - row_start
        offset = along(side, side_rows[-1]["bond"]) - along(side, centre(last))
        judge(along(side, (last[2], last[3])) <= limits[side] + 0.001,
              f"{side} pads end before the held part of the row at {limits[side]:.1f} um")
        order = side_rows[-1]["order"]
        site = along(side, (last[0], last[1])) + pitches[side]
        while site + length + gap <= row_end + 0.001:
            order += 1
            if side == "north":
                site_box = (site, last[1], site + length, last[3])
                bond_point = (site + length / 2 + offset, side_rows[-1]["bond"][1])
            else:
                site_box = (last[0], site, last[2], site + length)
                bond_point = (side_rows[-1]["bond"][0], site + length / 2 + offset)
            intruders = [name for name, (_, box, _, _) in geometry.items() if overlaps(box, site_box)]
            covered = sum(along(side, (min(box[2], site_box[2]), min(box[3], site_box[3])))
                          - along(side, (max(box[0], site_box[0]), max(box[1], site_box[1])))
                          for box in fillers if overlaps(box, site_box))
            judge(not intruders and abs(covered - length) < 0.01,
                  f"held {side} site {order} at {site:.1f} um holds I/O filler only"
                  f"{' (' + ', '.join(intruders) + ')' if intruders else f' ({covered:.1f} of {length:g} um filled)'}")
            held.append({"side": side, "order": order, "bond": bond_point, "box": site_box})
            site += pitches[side]
        print(f"{side}: {order - side_rows[-1]['order']} held sites from {row_start:.1f} to {row_end:.1f} um", flush=True)

    # Test-mode functions
    for row in rows:
        if row["port"] is None:
            row["test"] = ""
            continue
        row["test"] = test_function(row["port"], row["pin"]["direction"], constraints, muxed, held_resets, scan_out_count)
        judge(row["test"] is not None, f"{row['port']} has a use in test mode")
    scan_in = sorted(row["port"] for row in rows if row["test"] and row["test"].startswith("scan in"))
    scan_out = sorted(row["port"] for row in rows if row["test"] and row["test"].startswith("scan out"))
    judge(len(scan_in) == len(scan_out) == len(constraints["scan_inputs"]),
          f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs on pads, {len(constraints['scan_inputs'])} in the constraints")

    # Number the pads counterclockwise from the north end of the west side
    ring_order = []
    for side in SIDES:
        entries = [("pad", row) for row in rows if row["side"] == side] + [("held", site) for site in held if site["side"] == side]
        entries.sort(key=lambda entry: entry[1]["order"], reverse=side in ("west", "north"))
        ring_order += entries
    output = []
    number = 0
    for kind, entry in ring_order:
        if kind == "held":
            output.append({"number": "", "side": entry["side"], "order": entry["order"], "bond_x_um": f"{entry['bond'][0]:.3f}",
                           "bond_y_um": f"{entry['bond'][1]:.3f}", "cell": "", "pad": "held", "port": "", "direction": "",
                           "function": HELD_FUNCTION, "test_function": "", "supply": "", "supply_v": "", "drive": "",
                           "board_load_pf": "", "order_key": (entry["side"], entry["order"])})
            continue
        number += 1
        pin = entry["pin"]
        port = entry["port"]
        base, bit = base_and_bit(port or entry["supply"])
        if base not in FUNCTIONS:
            judge(False, f"{port or entry['supply']} has a function")
            continue
        if pin["direction"] == "output":
            drive, load = f"{pin['drive_ma']:g} mA", f"{constraints['load_pf']:g}"
        elif pin["direction"] == "input":
            drive, load = f"board, as {constraints['driving_cell']}", ""
        else:
            drive, load = "", ""
        output.append({"number": number, "side": entry["side"], "order": entry["order"], "bond_x_um": f"{entry['bond'][0]:.3f}",
                       "bond_y_um": f"{entry['bond'][1]:.3f}", "cell": entry["cell"], "pad": entry["name"], "port": port or "",
                       "direction": pin["direction"], "function": FUNCTIONS[base].format(bit=bit, clock_mhz=constraints["clock_mhz"]),
                       "test_function": entry["test"],
                       "supply": entry["supply"], "supply_v": f"{pin['voltage']:g}", "drive": drive, "board_load_pf": load,
                       "order_key": (entry["side"], entry["order"])})
    judge(number == 69, f"{number} pads numbered, 69 expected")

    # Figures for the board
    bond_master = next((inst.getMaster() for inst in block.getInsts() if inst.getName().startswith("IO_BOND_")), None)
    if bond_master is None:
        stop("the database has no bond pads")
    layout_path = arguments.bond_pad_layout or PLATFORM / f"gds/{bond_master.getName()}.gds"
    opening = bond_pad_opening(layout_path, bond_master.getName())
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, which the seal ring lies inside", flush=True)
    print(f"Bond pad {bond_master.getName()}: metal {opening[4]:g} x {opening[5]:g} um, passivation opening "
          f"{opening[0]:.3f} x {opening[1]:.3f} um ({opening[2]:.3f} um in from its edge)", flush=True)
    print("Pad pitch: " + ", ".join(f"{side} {pitches[side]:g} um" for side in SIDES), flush=True)

    if failures:
        print(f"FAILED: {len(failures)} finding{'' if len(failures) == 1 else 's'} between the pad map, the chip top and the database")
        sys.exit(1)

    # Write the map
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            stream.write("# Generated by scripts/pad_map.py from the placed pad ring; edit flow/pad_map.csv and rerun\n")
            writer = csv.DictWriter(stream, HEADER, extrasaction="ignore", lineterminator="\n")
            writer.writeheader()
            writer.writerows(output)
        print(f"Wrote {arguments.csv} ({len(output)} rows)", flush=True)

    # Rewrite the document's table
    if arguments.document:
        write_table(arguments.document, output)

    # Draw the ring
    if arguments.picture:
        pads_geometry = {}
        for entry in output:
            if entry["pad"] == "held":
                continue
            side, box, bond_box, _ = geometry[entry["pad"]]
            kind = mapped_by_name[entry["pad"]]["type"]
            pads_geometry[entry["order_key"]] = (box, bond_box, kind)
        held_geometry = {(site["side"], site["order"]): (site["box"], None, "held") for site in held}
        draw_picture(arguments.picture, die, core, corner, output, pads_geometry, held_geometry)
    print("Pad map matches the floorplan's map, the chip top and the database")


if __name__ == "__main__":
    main()
