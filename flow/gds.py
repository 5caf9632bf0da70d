#!/usr/bin/env python3
# Final GDS with seal ring and fill

import argparse
import collections
import json
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "roskilde_nsc"
START = time.time()

# GDS layer numbers and datatypes
ACTIV, GATPOLY, TRANS, EDGESEAL, NOMETFILLER, PRBOUNDARY = 1, 5, 26, 39, 160, 189
FRONT_END = {"Activ": 1, "GatPoly": 5, "Cont": 6, "nSD": 7, "pSD": 14, "TRANS": 26, "SalBlock": 28, "NWell": 31,
             "nBuLay": 32, "ThickGateOx": 44, "PWell": 46}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, MASK, FILLER, NOFILL, SLIT, BOUNDARY = 0, 20, 22, 23, 24, 4

# Activ and GatPoly fill site in um: an Activ square crossed by a GatPoly bar, as the kit's fill draws them
FRONT_PITCH = 5.0
ACTIV_SIZE = 3.4
POLY_WIDTH, POLY_OVERHANG = 2.0, 0.35
FRONT_MARGIN = 1.6

# Metal fill squares (size, pitch) in um, largest first; the large ones are the kit's metal filler pattern
METAL_FILL = {"passes": [(3.5, 5.0)], "space": 0.42, "fill_space": 0.6, "trans_space": 1.0,
              "pieces": {"tile": 4.4, "width": 1.0, "area": 1.0}}
TOP_FILL = {"passes": [(5.0, 8.0)], "space": 3.0, "fill_space": 3.0, "trans_space": 4.9}

# Fill pieces are cut in blocks of this many fill pitches
PIECE_BLOCK = 40
SEAL_MARGIN = 5.0
THREADS = 4


def say(message):
    print(f"[{time.time() - START:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def environment(name):
    if not os.environ.get(name):
        fail(f"{name} is not set")
    return os.environ[name]


def run(command, **options):
    try:
        return subprocess.run(command, **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed or not on the PATH")


def peak_memory():
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss
    children = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    return f"{max(own, children) / 1e6:.1f} GB peak"


def flow_variables(work):
    """The flow's file lists, as the flow's own makefile expands them from flow/config.mk."""
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "GDS_FILES", "KLAYOUT_TECH_FILE", "GDS_ALLOW_EMPTY", "PLATFORM_DIR"]
    command = ["make", "--no-print-directory", "-s", "-f", f"{environment('FLOW_HOME')}/Makefile",
               f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={work}/orfs"] + [f"print-{name}" for name in names]
    result = run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        fail(f"make could not expand the flow settings:\n{result.stdout}{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        values[name.strip()] = value.strip()
    for name in names:
        if name not in values:
            fail(f"the flow settings give no {name}")
    return values


def write_definition(database, work):
    script = work / "write_def.tcl"
    definition = work / f"{DESIGN}.def"
    script.write_text(f"read_db {{{database}}}\nwrite_def {{{definition}}}\n")
    result = run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode or not definition.is_file():
        fail(f"openroad could not write the DEF of {database}:\n{result.stdout}{result.stderr}")
    return definition


def write_technology(settings, definition, work):
    # Point the LEF paths at the DEF's own folder, because the reader resolves them from there
    lefs = [settings["TECH_LEF"], settings["SC_LEF"], *settings["ADDITIONAL_LEFS"].split()]
    for lef in lefs:
        need(lef)
    maps = sorted(Path(settings["PLATFORM_DIR"]).glob("*map"))
    technology = work / "klayout.lyt"
    command = [sys.executable, f"{environment('FLOW_HOME')}/util/generate_klayout_tech.py",
               "--template", str(need(settings["KLAYOUT_TECH_FILE"])), "--output", str(technology),
               "--lef-files", *lefs, "--reference-dir", str(definition.parent), "--map-files", *map(str, maps)]
    result = run(command, capture_output=True, text=True)
    if result.returncode:
        fail(f"the KLayout technology could not be written:\n{result.stdout}{result.stderr}")
    return technology, lefs


def merge(settings, definition, technology, work):
    sys.path.insert(0, f"{environment('FLOW_HOME')}/util")
    import def2stream

    files = settings["GDS_FILES"].split()
    for file in files:
        need(file)
    merged = work / "merged.gds"
    # Send the merge's messages to a log of their own, since the DEF reader warns on every blockage layer
    sys.stdout.flush()
    saved = [os.dup(1), os.dup(2)]
    with open(work / "merge.log", "w") as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            errors = def2stream.merge_gds(db, str(technology), "", str(definition), DESIGN, " ".join(files), "",
                                          str(merged), settings["GDS_ALLOW_EMPTY"])
        finally:
            sys.stdout.flush()
            for stream, copy in enumerate(saved, 1):
                os.dup2(copy, stream)
                os.close(copy)
    if errors:
        fail(f"the merge reported {errors} errors (cells without layout or orphan cells); see {work / 'merge.log'}")
    return merged


def check_masters(layout):
    # Fail on any placed master without geometry, whatever the platform's list of allowed empty cells says
    top = layout.cell(DESIGN)
    empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.bbox().empty()})
    if empty:
        fail(f"{len(empty)} placed masters have no layout: {', '.join(empty[:10])}")
    allowed = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if allowed:
        say(f"{len(allowed)} empty cells inside the SRAM layouts, as the kit draws them ({allowed[0]} and others)")


def read_definition(definition, lefs):
    """Die box, placed masters and via counts of the DEF, the vias being those that its routing names."""
    via_names = set()
    for lef in lefs:
        via_names.update(re.findall(r"^\s*VIA\s+(\S+)", Path(lef).read_text(errors="replace"), re.M | re.I))
    die, masters, vias = None, collections.Counter(), collections.Counter()
    sections = {"VIAS", "COMPONENTS", "NETS", "SPECIALNETS"}
    routing = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
    orients = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
    section, words = None, []
    with open(definition) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DIEAREA":
                    numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                    die = db.Box(*numbers[:4])
                elif tokens[0] in sections:
                    section, words = tokens[0], []
                continue
            if tokens[0] == "END" and tokens[1:2] == [section]:
                section = None
                continue
            for token in tokens:
                if token != ";":
                    words.append(token)
                    continue
                if words[:1] == ["-"]:
                    if section == "VIAS":
                        via_names.add(words[1])
                    elif section == "COMPONENTS":
                        if any(status in words for status in ("PLACED", "FIXED", "COVER")):
                            masters[words[2]] += 1
                    else:
                        count_vias(words, via_names, routing, orients, vias)
                words = []
    if die is None:
        fail(f"{definition} has no DIEAREA")
    return die, masters, vias


def count_vias(words, via_names, routing, orients, vias):
    inside = False
    for index, word in enumerate(words):
        if word in routing:
            inside = True
        if not inside or word not in via_names:
            continue
        after = index + 1
        if after < len(words) and words[after] in orients:
            after += 1
        repeat = 1
        if words[after:after + 1] == ["DO"]:
            repeat = int(words[after + 1]) * int(words[after + 3])
        vias[word] += repeat


def hold_to_definition(layout, masters, vias):
    top = layout.cell(DESIGN)
    placed, drawn_vias = collections.Counter(), collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            drawn_vias[name[4:]] += instance.cell_inst.size()
        else:
            placed[name] += instance.cell_inst.size()
    if placed != masters:
        differences = sorted(set(placed) ^ set(masters) | {name for name in masters if placed[name] != masters[name]})
        fail("the layout's instances differ from the DEF's components: "
             + ", ".join(f"{name} {placed[name]} against {masters[name]}" for name in differences[:10]))
    say(f"instances: {sum(placed.values())} of {len(placed)} masters, as in the DEF")
    if drawn_vias != vias:
        differences = sorted(name for name in set(vias) | set(drawn_vias) if vias[name] != drawn_vias[name])
        fail(f"vias lost or added: {sum(drawn_vias.values())} in the layout against {sum(vias.values())} in the DEF; "
             + ", ".join(f"{name} {drawn_vias[name]} against {vias[name]}" for name in differences[:10]))
    say(f"vias: {sum(vias.values())} of {len(vias)} kinds, as in the DEF")


def make_seal_ring(die, work):
    pdk = Path(environment("PDK_ROOT"), "ihp-sg13g2")
    script = need(pdk / "libs.tech/klayout/tech/scripts/sealring.py")
    settings = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(pdk / "libs.tech/klayout"))
    ring = work / "sealring.gds"
    ring.unlink(missing_ok=True)

    # Give the generator the die's height as its width: it hands its width to the cell's Y side
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script), "-rd", f"width={die.height() / 1000}",
               "-rd", f"height={die.width() / 1000}", "-rd", f"output={ring}"]
    result = run(command, env=settings, capture_output=True, text=True)
    if result.returncode or not ring.is_file():
        fail(f"the seal ring generator failed:\n{result.stdout}{result.stderr}")
    layout = db.Layout()
    layout.read(str(ring))
    cell = layout.top_cell()
    if cell.bbox() != db.Box(0, 0, die.width(), die.height()):
        fail(f"the seal ring's outline {cell.bbox()} does not match the die {die}")
    cell.flatten(True)
    return layout, cell


def add_seal_ring(layout, seal_layout, seal_cell, die):
    top = layout.cell(DESIGN)
    move = db.Trans(db.Vector(die.left, die.bottom))
    for index in seal_layout.layer_indexes():
        shapes = seal_cell.shapes(index)
        if shapes.is_empty():
            continue
        target = layout.layer(seal_layout.get_info(index))
        for shape in shapes.each():
            top.shapes(target).insert(shape, move)
    ring = db.Region(top.shapes(layout.layer(EDGESEAL, DRAWING))).merged()
    if ring.is_empty():
        fail("the seal ring has no EdgeSeal shapes")
    inside = ring.holes() - ring.sized(int(SEAL_MARGIN * 1000))
    say(f"seal ring: {ring.bbox().to_dtype(layout.dbu)}, fill area inside it {inside.area() / 1e6:.0f} um2")
    return inside


def grid(box, size, pitch):
    """A Region of rectangles of the given size on a pitch, covering box from its lower left corner."""
    width, height = size if isinstance(size, tuple) else (size, size)
    scratch = db.Layout()
    unit, field = scratch.create_cell("unit"), scratch.create_cell("field")
    layer = scratch.layer(1, 0)
    unit.shapes(layer).insert(db.Box(0, 0, width, height))
    columns, rows = box.width() // pitch + 1, box.height() // pitch + 1
    field.insert(db.CellInstArray(unit.cell_index(), db.Trans(db.Vector(box.left, box.bottom)), db.Vector(pitch, 0),
                                  db.Vector(0, pitch), columns, rows))
    rectangles = db.Region()
    rectangles.insert(field.begin_shapes_rec(layer))
    return rectangles


def clear_of(candidates, obstacles):
    """The candidates that neither touch nor overlap any obstacle."""
    # Keep the obstacles unmerged, since one merged polygon with a hole for each gap makes the interaction search slow
    obstacles.merged_semantics = False
    candidates.merged_semantics = False
    return candidates.not_interacting(obstacles)


def layer_indexes(layout, number, datatypes=None):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number
            and (datatypes is None or layout.get_info(index).datatype in datatypes)]


def flat(layout, cell, indexes, skipped=()):
    region = db.Region()
    for index in indexes:
        shapes = db.RecursiveShapeIterator(layout, cell, index)
        if skipped:
            shapes.unselect_cells(list(skipped))
        region.insert(shapes)
    region.merged_semantics = False
    return region


def fill_front(layout, frame, instances):
    # Keep Activ and GatPoly fill off every placed cell and off the top cell's own front-end shapes
    top = layout.cell(DESIGN)
    margin = int(FRONT_MARGIN * 1000)
    blocked = db.Region()
    for instance in instances:
        blocked.insert(instance.bbox())
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in FRONT_END.values():
            blocked.insert(top.shapes(index))
    blocked.merged_semantics = False
    obstacles = blocked.sized(margin) + frame

    # Cross each Activ square with a GatPoly bar that ends beyond it, as the kit's GFil.j end cap asks
    pitch, square = int(FRONT_PITCH * 1000), int(ACTIV_SIZE * 1000)
    width, overhang = int(POLY_WIDTH * 1000), int(POLY_OVERHANG * 1000)
    sites = clear_of(grid(top.bbox(), (square, square + 2 * overhang), pitch), obstacles)
    activ = sites.sized(0, -overhang, 2)
    poly = sites.sized(-(square - width) // 2, 0, 2)
    top.shapes(layout.layer(ACTIV, FILLER)).insert(activ)
    top.shapes(layout.layer(GATPOLY, FILLER)).insert(poly)
    say(f"Activ and GatPoly fill: {sites.count()} sites, Activ {activ.area() / 1e6:.0f} um2, "
        f"GatPoly {poly.area() / 1e6:.0f} um2")


def fill_pieces(layout, top, obstacles, square, pitch, tile, width, area):
    """Free metal cut into tiles centred on the squares' grid, at least width wide, for the gaps that squares miss."""
    square, pitch, tile, width = (int(value * 1000) for value in (square, pitch, tile, width))
    box = top.bbox()
    tiles = grid(box.moved((square - tile) // 2, (square - tile) // 2), tile, pitch)

    # Start the processing blocks in a gap between tiles, so that no tile is split
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    block = PIECE_BLOCK * pitch
    start = (square - pitch) // 2
    processor.tile_origin((box.left + start) * layout.dbu, (box.bottom + start) * layout.dbu)
    processor.tile_size(block * layout.dbu, block * layout.dbu)
    processor.tiles(box.width() // block + 2, box.height() // block + 2)
    processor.tile_border(4.0, 4.0)
    processor.input("obstacles", obstacles)
    processor.input("tiles", tiles)
    pieces = db.Region()
    processor.output("pieces", pieces)
    half = width // 2
    processor.queue(f"var free = (_tile - obstacles).sized(-{half}).sized({half}) & tiles; "
                    f"_output(pieces, free.sized(-{half}).sized({half}).with_area({area * 1e6:.0f}, nil, false))")
    processor.execute("fill pieces")
    return pieces


def fill_metal(layout, frame, name, hard, passes, space, fill_space, trans_space, pieces=None):
    top = layout.cell(DESIGN)
    number = METALS[name]
    clearance, fill_clearance = int(space * 1000), int(fill_space * 1000)
    indexes = [index for index in layer_indexes(layout, number) if layout.get_info(index).datatype != FILLER]

    # Clear the metal of the design, and the whole of each macro or pad that draws on this layer
    blocked = flat(layout, top, indexes, {instance.cell_index for instance in hard})
    for instance in hard:
        for index in indexes:
            box = instance.bbox(index)
            if not box.empty():
                blocked.insert(box)
    obstacles = blocked.sized(clearance) + frame
    obstacles += flat(layout, top, layer_indexes(layout, TRANS)).sized(int(trans_space * 1000))
    obstacles += flat(layout, top, layer_indexes(layout, NOMETFILLER) + layer_indexes(layout, number, {NOFILL}))

    # Fill with large squares
    placed = db.Region()
    for size, pitch in passes:
        squares = clear_of(grid(top.bbox(), int(size * 1000), int(pitch * 1000)), obstacles)
        placed += squares
        obstacles += squares.sized(fill_clearance)

    # Fill what the squares leave between wires with pieces of free metal
    if pieces:
        obstacles.merged_semantics = True
        extra = fill_pieces(layout, top, obstacles, *passes[0], **pieces)
        say(f"{name} fill pieces: {extra.count()}, {extra.area() / 1e6:.0f} um2")
        placed += extra
    top.shapes(layout.layer(number, FILLER)).insert(placed)
    say(f"{name} fill: {placed.count()} squares, {placed.area() / 1e6:.0f} um2, {peak_memory()}")


def add_fill(layout, inside, standard_cells):
    top = layout.cell(DESIGN)
    frame = db.Region(top.bbox().enlarged(100000, 100000)) - inside
    frame.merged_semantics = False
    instances = [instance for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")]
    hard = [instance for instance in instances if instance.cell.name not in standard_cells]
    say(f"fill: {len(instances)} instances, {len(hard)} of them macros, pads and pad-ring cells")
    fill_front(layout, frame, instances)
    for name in METALS:
        fill_metal(layout, frame, name, hard, **(TOP_FILL if name.startswith("Top") else METAL_FILL))


def kit_rules():
    """The density limits, read as the kit's density deck reads them: its defaults, overridden by the technology's."""
    technology = Path(environment("PDK_ROOT"), "ihp-sg13g2/libs.tech/klayout")
    rules = {}
    for path in (technology / "tech/drc/rule_decks/sg13g2_tech_default.json",
                 technology / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
        rules.update(json.loads(need(path).read_text())["drc_rules"])
    try:
        metal_window = (rules["MFil_h"], rules["MFil_k"], rules["MFil_h_w"])
        table = [("Activ", ACTIV, (DRAWING, FILLER, MASK), (rules["AFil_g"], rules["AFil_g1"]),
                  (rules["AFil_g2"], rules["AFil_g3"], rules["AFil_g_w"])),
                 ("GatPoly", GATPOLY, (DRAWING, FILLER), (rules["GFil_g"], None), None),
                 ("Metal1", METALS["Metal1"], (DRAWING, FILLER), (rules["M1_j"], rules["M1_k"]), metal_window)]
        for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
            table.append((name, METALS[name], (DRAWING, FILLER), (rules["Mn_j"], rules["Mn_k"]), metal_window))
        table.append(("TopMetal1", METALS["TopMetal1"], (DRAWING, FILLER), (rules["TM1_c"], rules["TM1_d"]), None))
        table.append(("TopMetal2", METALS["TopMetal2"], (DRAWING, FILLER), (rules["TM2_c"], rules["TM2_d"]), None))
    except KeyError as error:
        fail(f"the kit's rule values have no {error}")
    return table


class Bins(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    # Key by the corners, since the tile that the processor hands over does not outlive it
    def put(self, column, row, tile, area, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = area


def material_script(layout, number, datatypes, inputs):
    """The tiling script's expression for a layer's material: drawn, filler and mask shapes, less slits."""
    names = []
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            inputs[f"layer{datatype}"] = index
            names.append(f"layer{datatype}")
    expression = "(" + " + ".join(names) + ")" if names else "Region.new"
    slit = layout.find_layer(number, SLIT)
    if slit is not None:
        inputs["slit"] = slit
        expression = f"({expression} - slit)"
    return expression


def bin_areas(layout, top, expression, inputs, origin, size, counts):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.tile_origin(origin[0] * layout.dbu, origin[1] * layout.dbu)
    processor.tile_size(size * layout.dbu, size * layout.dbu)
    processor.tiles(*counts)
    for name, index in inputs.items():
        processor.input(name, db.RecursiveShapeIterator(layout, top, index))
    bins = Bins()
    processor.output("bins", bins)
    processor.queue(f"_output(bins, ({expression} & _tile).area)")
    processor.execute("density")
    return bins.areas


def window_starts(low, high, size, step):
    """Window origins on one axis: on the step grid from the low edge, then one flush with the high edge."""
    count = max(1 + (high - low - size) // step, 1)
    starts = [low + index * step for index in range(count)]
    if high > starts[-1] + size:
        starts.append(max(high - size, low))
    return starts


def window_densities(layout, top, chip, expression, inputs, size):
    # Sum the windows from half-window bins: one grid from the lower left corner, and strips flush with the top and right edges
    step = size // 2
    xs = window_starts(chip.left, chip.right, size, step)
    ys = window_starts(chip.bottom, chip.top, size, step)
    columns, rows = (xs[-1] + size - xs[0]) // step, (ys[-1] + size - ys[0]) // step
    areas = {}
    for x, width in {(xs[0], columns), (xs[-1], 2)}:
        for y, height in {(ys[0], rows), (ys[-1], 2)}:
            areas.update(bin_areas(layout, top, expression, inputs, (x, y), step, (width, height)))
    densities = []
    for x in xs:
        for y in ys:
            window = db.Box(x, y, x + size, y + size) & chip
            halves = [(x + dx, y + dy) for dx in (0, step) for dy in (0, step)]
            if any(half not in areas for half in halves):
                fail(f"the density bins do not cover the window {window}")
            densities.append((sum(areas[half] for half in halves) / window.area(), window))
    return densities


def chip_outline(layout, top):
    """The density deck's chip area: the prBoundary if drawn, else the seal ring's boundary, else the extent."""
    for number, datatype in ((PRBOUNDARY, DRAWING), (EDGESEAL, BOUNDARY)):
        index = layout.find_layer(number, datatype)
        if index is not None and not top.shapes(index).is_empty():
            return db.Region(top.shapes(index)).bbox()
    return top.bbox()


def check_density(layout, label):
    top = layout.cell(DESIGN)
    if top is None:
        fail(f"{label} has no cell {DESIGN}")
    chip = chip_outline(layout, top)
    say(f"density of {label} over {chip.to_dtype(layout.dbu)} ({chip.area() * layout.dbu ** 2 / 1e6:.3f} mm2)")
    rows, misses = [], []
    for name, number, datatypes, (low, high), window_rule in kit_rules():
        store = db.DeepShapeStore()
        store.threads = THREADS
        material = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                material += db.Region(top.begin_shapes_rec(index), store)
        slit = layout.find_layer(number, SLIT)
        if slit is not None:
            material -= db.Region(top.begin_shapes_rec(slit), store)
        share = material.area() / chip.area()
        limits = f"{low:.0%}..{high:.0%}" if high else f"{low:.0%} min"
        if share < low or (high and share > high):
            misses.append(f"{name} global {share:.1%} outside {limits}")
        row = [name, f"{share:6.1%}", limits, "", "", ""]
        if window_rule:
            window_low, window_high, window_size = window_rule
            inputs = {}
            expression = material_script(layout, number, datatypes, inputs)
            densities = window_densities(layout, top, chip, expression, inputs, int(window_size / layout.dbu))
            lowest, highest = min(densities, key=lambda item: item[0]), max(densities, key=lambda item: item[0])
            for density, window in densities:
                if not window_low <= density <= window_high:
                    misses.append(f"{name} window {window.to_dtype(layout.dbu)} {density:.1%} outside "
                                  f"{window_low:.0%}..{window_high:.0%}")
            row[3:] = [f"{lowest[0]:6.1%}", f"{highest[0]:6.1%}",
                       f"{window_low:.0%}..{window_high:.0%}, {len(densities)} windows of {window_size:.0f} um"]
        rows.append(row)
        say(f"  {name:<9} global {row[1]} ({row[2]})" + (f", windows {row[3]} to {row[4]} ({row[5]})" if window_rule else ""))
    print()
    print(f"{'layer':<10} {'global':>7} {'limits':>9}  {'lowest':>7} {'highest':>7}  window limits")
    for row in rows:
        print(f"{row[0]:<10} {row[1]:>7} {row[2]:>9}  {row[3]:>7} {row[4]:>7}  {row[5]}")
    print(flush=True)
    if misses:
        for miss in misses:
            print(f"  {miss}")
        fail(f"{len(misses)} density limits missed in {label}")
    say(f"density: every layer within the kit's limits, {peak_memory()}")


def main():
    parser = argparse.ArgumentParser(description="Stream the final database to GDS with the cells' layouts, a seal ring and fill.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="definition", help="DEF of the final database")
    source.add_argument("--odb", help="final database, streamed through a DEF that openroad writes")
    parser.add_argument("--out", help="GDS to write")
    parser.add_argument("--work", help="folder for the intermediate files (default: gds/ next to --out)")
    parser.add_argument("--no-fill", action="store_true", help="leave out the fill, for a layout the density check must fail")
    parser.add_argument("--check", metavar="GDS", help="only measure the density of an existing GDS")
    parser.add_argument("--threads", type=int, default=THREADS, help="threads for the density measurement")
    arguments = parser.parse_args()
    globals()["THREADS"] = arguments.threads

    if arguments.check:
        layout = db.Layout()
        layout.read(str(need(arguments.check)))
        check_density(layout, arguments.check)
        return
    if not (arguments.definition or arguments.odb) or not arguments.out:
        parser.error("--def or --odb, and --out, are required")

    source = need(arguments.odb or arguments.definition).resolve()
    output = Path(arguments.out).resolve()
    work = Path(arguments.work).resolve() if arguments.work else output.parent / "gds"
    work.mkdir(parents=True, exist_ok=True)
    output.unlink(missing_ok=True)
    if arguments.odb:
        say(f"writing the DEF of {source}")
        definition = write_definition(source, work)
    else:
        definition = source

    # Merge the DEF with the cell layouts
    settings = flow_variables(work)
    technology, lefs = write_technology(settings, definition, work)
    say(f"merging {definition}")
    merged = merge(settings, definition, technology, work)
    layout = db.Layout()
    layout.read(str(merged))
    if not layout.has_cell(DESIGN):
        fail(f"the merged layout has no cell {DESIGN}")
    check_masters(layout)
    say(f"merged, {peak_memory()}")

    # Hold the layout to the DEF
    say("reading the DEF's components and vias")
    die, masters, vias = read_definition(definition, lefs)
    hold_to_definition(layout, masters, vias)

    # Seal ring into the top cell
    say("generating the seal ring")
    seal_layout, seal_cell = make_seal_ring(die, work)
    inside = add_seal_ring(layout, seal_layout, seal_cell, die)

    # Fill
    if arguments.no_fill:
        say("fill left out")
    else:
        standard = db.Layout()
        standard.read(str(need(Path(settings["PLATFORM_DIR"], "gds/sg13g2_stdcell.gds"))))
        add_fill(layout, inside, {cell.name for cell in standard.each_cell()})

    # Write the result and check it
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    partial = output.with_suffix(".partial.gds")
    layout.write(str(partial), options)
    say(f"wrote {partial} ({partial.stat().st_size / 1e6:.0f} MB)")
    check_density(layout, partial.name)
    partial.rename(output)
    say(f"done: {output}, {peak_memory()}")


if __name__ == "__main__":
    main()
