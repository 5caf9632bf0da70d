#!/usr/bin/env python3
"""Roskilde-NSC area by unit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "roskilde_nsc"
STAT = Path("reports/ihp-sg13g2/roskilde_nsc/base/synth_stat.txt")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
MACRO = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad)")

# Modules estimated above this many NAND2 gates keep their hierarchy. The smallest units (BIST collars, SPI port)
# are near 250 cells, so a larger threshold flattens them into their parents.
KEEP_SIZE = 100

LANE_UNITS = [
    ("integrator", ["u_integrator"]),
    ("row reader", ["u_row_reader"]),
    ("ring accumulator", ["u_ring_accumulator"]),
    ("BIST collars", ["u_state_collar", "u_ring_collar", "u_synapse_collar"]),
    ("SRAM wrappers", ["u_state", "u_ring", "u_synapse"]),
    ("other lane logic", [""]),
]
LANE_PARTS = [
    ("multiplier", r"u_integrator\.g_engine\[\d+\]\.u_engine\.u_multiplier"),
    ("exponential table", r"u_integrator\.g_engine\[\d+\]\.u_engine\.u_exp_table"),
]
SHARED_UNITS = [
    ("parameter bank", ["u_core.u_param_bank"]),
    ("input port and FIFO", ["u_core.u_input_port"]),
    ("crossbar", ["u_core.u_crossbar"]),
    ("interpolator", ["u_core.u_interpolator"]),
    ("registers", ["u_core.u_registers"]),
    ("output port", ["u_core.u_output_port"]),
    ("sequencer", ["u_core.u_sequencer"]),
    ("SPI port", ["u_core.u_spi"]),
    ("BIST controller", ["u_core.u_bist"]),
    ("other shared logic", ["u_core", ""]),
]
LANES = 4

SECTION = re.compile(r"^=== (.+) ===$")
HEADER = re.compile(r"^\s*(\+-+|\|)")
TALLY = re.compile(r"^\s*(\d+|-)\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits|memories|"
                   r"memory bits|processes)$")
COUNT = re.compile(r"^\s*(\d+)\s+(-|[0-9.]+(?:E[+-]\d+)?)\s+(\S+)$")
CHIP_AREA = re.compile(r"^\s*Chip area for (?:top )?module '\\(.+)': ([0-9.]+)$")
SEQUENTIAL = re.compile(r"^\s*of which used for sequential elements: ")
PREAMBLE = re.compile(r"^(\d+\.)+ Printing statistics\.$")


def fail(message):
    sys.exit(f"area_by_unit: FAIL: {message}")


def read_areas(config):
    """The area of every cell in the Liberty files that synthesis maps to."""
    command = ["make", "-s", "-f", f"{os.environ['FLOW_HOME']}/Makefile", f"DESIGN_CONFIG={config}",
               "print-LIB_FILES"]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    found = re.search(r"^LIB_FILES: (.+)$", output.stdout, re.M)
    if output.returncode or not found:
        fail(f"the flow printed no LIB_FILES ({output.stderr.strip()[-200:]})")
    areas = {}
    for name in found.group(1).split():
        cell = None
        for line in Path(name).read_text().splitlines():
            opened = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if opened:
                cell = opened.group(1)
                continue
            size = re.match(r"^\s*area\s*:\s*([0-9.]+)\s*;", line)
            if size and cell and cell not in areas:
                areas[cell] = float(size.group(1))
    if not any(BUFFER.match(cell) for cell in areas):
        fail("no buffer cell in the Liberty files")
    return areas


def parse_stat(path, areas):
    """Per-module local cells and submodules, and the design hierarchy totals, from a Yosys stat report."""
    if not path.is_file():
        fail(f"missing report {path}")
    modules = {}
    hierarchy = None
    current = None
    in_submodules = False
    in_totals = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        opened = SECTION.match(line.strip())
        if opened:
            name = opened.group(1)
            if name == "design hierarchy":
                hierarchy = current = {"cells": None, "types": {}, "area": None}
            else:
                if name in modules:
                    fail(f"{where}: module {name} reported twice")
                current = modules[name] = {"cells": None, "types": {}, "submodules": {}, "area": None}
            in_submodules = in_totals = False
            continue
        if not line.strip() or SEQUENTIAL.match(line) or TALLY.match(line):
            continue
        if current is None:
            if PREAMBLE.match(line.strip()):
                continue
            fail(f"{where}: unparsed line before the first module: {line.strip()}")
        if HEADER.match(line):
            # The hierarchy section repeats its header above the totals of the whole design
            if current is hierarchy and "Count including submodules" in line:
                in_totals = current.get("seen_header", False)
                current["seen_header"] = True
            continue
        chip = CHIP_AREA.match(line)
        if chip:
            if current is not hierarchy and chip.group(1) != name:
                fail(f"{where}: area line names {chip.group(1)} inside the section of {name}")
            current["area"] = float(chip.group(2))
            continue
        count = COUNT.match(line)
        if not count:
            fail(f"{where}: unparsed line: {line.strip()}")
        value, item = int(count.group(1)), count.group(3)
        if current is hierarchy and not in_totals:
            continue
        if item == "cells":
            current["cells"] = value
        elif item == "submodules":
            in_submodules = True
        elif in_submodules:
            if current is not hierarchy:
                current["submodules"][item] = value
        elif item in areas:
            current["types"][item] = value
        else:
            fail(f"{where}: cell {item} is in no Liberty file")

    if not modules:
        fail(f"{path}: no module section")
    for name, module in modules.items():
        check_section(path, name, module, areas)
    if hierarchy is not None:
        check_section(path, "design hierarchy", hierarchy, areas)
    return modules, hierarchy


def check_section(path, name, section, areas):
    """Fail when a section's cell types do not add up to its own count and area."""
    if section["cells"] is None or section["area"] is None:
        fail(f"{path}: section {name} has no cell count or no area line")
    if sum(section["types"].values()) != section["cells"]:
        fail(f"{path}: section {name} lists {sum(section['types'].values())} cells against its count of "
             f"{section['cells']}")
    total = sum(count * areas[cell] for cell, count in section["types"].items())
    if abs(total - section["area"]) > 0.01 + 1e-9 * total:
        fail(f"{path}: section {name} adds up to {total:.3f} um2 against its area line {section['area']:.3f}")


def instance_path(module):
    """The instance path below the top that the front end put in a uniquified module's name."""
    if module == TOP:
        return ""
    name, _, path = module.partition("$")
    if not path.startswith(f"{TOP}."):
        fail(f"module {module} carries no instance path, so its instances cannot be told apart")
    return path[len(TOP) + 1:]


def walk_tree(modules):
    """Every module with its instance path, checked against the submodule lists."""
    if TOP not in modules:
        fail(f"no section for the top module {TOP}")
    paths = {TOP: ""}
    pending = [TOP]
    while pending:
        parent = pending.pop()
        for child, count in modules[parent]["submodules"].items():
            if count != 1:
                fail(f"{child} has {count} instances in {parent}, so its cells cannot be given to one unit")
            if child not in modules:
                fail(f"{child}, a submodule of {parent}, has no section")
            if child in paths:
                fail(f"{child} is instantiated twice")
            path = instance_path(child)
            if paths[parent] and not path.startswith(paths[parent] + "."):
                fail(f"{child} is named for {path} but sits under {paths[parent]}")
            paths[child] = path
            pending.append(child)
    unreached = set(modules) - set(paths)
    if unreached:
        fail(f"modules outside the design tree: {', '.join(sorted(unreached))}")
    return paths


def inside(path, prefix):
    return prefix == "" or path == prefix or path.startswith(prefix + ".")


def unit_rows():
    """Every unit of the table as (label, prefixes, lane), lanes first."""
    rows = []
    for lane in range(LANES):
        base = f"u_core.g_lane[{lane}].u_lane"
        for label, suffixes in LANE_UNITS:
            rows.append((f"lane {lane} {label}", [f"{base}.{s}" if s else base for s in suffixes], lane))
    for label, prefixes in SHARED_UNITS:
        rows.append((label, prefixes, None))
    return rows


def tally(types, areas):
    logic = {cell: count for cell, count in types.items() if not BUFFER.match(cell) and not MACRO.match(cell)}
    return {
        "cells": sum(logic.values()),
        "area": sum(count * areas[cell] for cell, count in logic.items()),
        "buffers": sum(count for cell, count in types.items() if BUFFER.match(cell)),
        "buffer_area": sum(count * areas[cell] for cell, count in types.items() if BUFFER.match(cell)),
        "macros": sum(count for cell, count in types.items() if MACRO.match(cell)),
    }


def add(total, part):
    for key, value in part.items():
        total[key] = total.get(key, 0) + value


def attribute(modules, paths, areas):
    """Give every module's local cells to the unit with the longest matching instance path."""
    rows = unit_rows()
    results = {label: {} for label, _, _ in rows}
    used = {label: False for label, _, _ in rows}
    for module, path in paths.items():
        best = None
        for label, prefixes, _ in rows:
            for prefix in prefixes:
                if inside(path, prefix) and (best is None or len(prefix) > best[1]):
                    best = (label, len(prefix))
        if best is None:
            fail(f"module {module} ({path}) belongs to no unit")
        add(results[best[0]], tally(modules[module]["types"], areas))
        used[best[0]] = True
    missing = [label for label, prefixes, _ in rows if not used[label] and any(prefixes)]
    if missing:
        fail(f"no kept module for {', '.join(missing)}; synthesis flattened them into their parents")

    parts = {}
    for lane in range(LANES):
        base = rf"u_core\.g_lane\[{lane}\]\.u_lane\."
        for label, pattern in LANE_PARTS:
            found = {}
            for module, path in paths.items():
                if re.fullmatch(base + pattern + r"(\..+)?", path):
                    add(found, tally(modules[module]["types"], areas))
            if not found:
                fail(f"no kept module for the {label} of lane {lane}")
            parts[f"lane {lane} {label}"] = found
    return rows, results, parts


def synthesize(work, cores, extra, log):
    """Run the flow's synthesis on the RTL into its own work folder."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = ["make", "-f", f"{os.environ['FLOW_HOME']}/Makefile", f"DESIGN_CONFIG={ROOT}/flow/config.mk",
               f"WORK_HOME={work}", f"RTL_DIR={ROOT}/rtl", f"NUM_CORES={cores}", *extra, "synth"]
    print(f"area_by_unit: synthesis {' '.join(extra) or 'flat'}, log in {log}", flush=True)
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"synthesis failed with status {status}, see {log}")
    print(f"area_by_unit: done in {time.monotonic() - started:.0f} s", flush=True)


def source_commit():
    """The commit of the RTL and synthesis settings, marked when they differ from it."""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if commit.returncode:
        return "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow/config.mk"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return commit.stdout.strip() + (" with local changes" if changed else "")


def text_table(rows, results, parts, total, flat, settings):
    lines = [f"Area by unit, hierarchical synthesis ({settings})", ""]
    lines.append(f"{'Unit':<34}{'Cells':>9}{'Area um2':>13}{'Share':>8}{'Buffers':>9}")
    for label, _, _ in rows:
        result = results[label]
        lines.append(f"{label:<34}{result['cells']:>9,}{result['area']:>13,.0f}"
                     f"{100 * result['area'] / total['area']:>7.1f}%{result['buffers']:>9,}")
        for part in LANE_PARTS:
            name = label.replace("integrator", part[0])
            if label.endswith("integrator") and name in parts:
                result = parts[name]
                lines.append(f"{'  of which ' + part[0]:<34}{result['cells']:>9,}{result['area']:>13,.0f}"
                             f"{100 * result['area'] / total['area']:>7.1f}%{result['buffers']:>9,}")
    lines.append(f"{'all units':<34}{total['cells']:>9,}{total['area']:>13,.0f}{100.0:>7.1f}%"
                 f"{total['buffers']:>9,}")
    lines.append(f"{'flat synthesis':<34}{flat['cells']:>9,}{flat['area']:>13,.0f}"
                 f"{100 * flat['area'] / total['area']:>7.1f}%{flat['buffers']:>9,}")
    cells = total["cells"] - flat["cells"]
    area = total["area"] - flat["area"]
    lines += ["", f"Cells and area leave out buffers, {total['macros']} macros and pads.",
              f"The hierarchical synthesis has {cells:+,} cells ({100 * cells / flat['cells']:+.1f}%) and "
              f"{area:+,.0f} um2 ({100 * area / flat['area']:+.1f}%) against the flat one."]
    return "\n".join(lines) + "\n"


def rst_tables(rows, results, parts, total, flat):
    lanes = ["   * - Unit"] + [f"     - Cells, lane {lane}" for lane in range(LANES)] + \
            ["     - Area of 4 lanes, um2", "     - Share"]
    for label, _ in LANE_UNITS:
        names = [f"lane {lane} {label}" for lane in range(LANES)]
        lanes.append(f"   * - {label}")
        lanes += [f"     - {results[name]['cells']:,}" for name in names]
        area = sum(results[name]["area"] for name in names)
        lanes += [f"     - {area:,.0f}", f"     - {100 * area / total['area']:.1f}%"]
        if label == "integrator":
            for part, _ in LANE_PARTS:
                names = [f"lane {lane} {part}" for lane in range(LANES)]
                lanes.append(f"   * - of which {part}")
                lanes += [f"     - {parts[name]['cells']:,}" for name in names]
                area = sum(parts[name]["area"] for name in names)
                lanes += [f"     - {area:,.0f}", f"     - {100 * area / total['area']:.1f}%"]
    names = [[f"lane {lane} {label}" for label, _ in LANE_UNITS] for lane in range(LANES)]
    lane_cells = [sum(results[name]["cells"] for name in lane) for lane in names]
    lane_area = sum(results[name]["area"] for lane in names for name in lane)
    lanes.append("   * - lane total")
    lanes += [f"     - {cells:,}" for cells in lane_cells]
    lanes += [f"     - {lane_area:,.0f}", f"     - {100 * lane_area / total['area']:.1f}%"]

    shared = ["   * - Unit", "     - Cells", "     - Area, um2", "     - Share"]
    for label, _, lane in rows:
        if lane is None:
            result = results[label]
            shared += [f"   * - {label}", f"     - {result['cells']:,}", f"     - {result['area']:,.0f}",
                       f"     - {100 * result['area'] / total['area']:.1f}%"]
    shared += ["   * - four lanes", f"     - {sum(lane_cells):,}", f"     - {lane_area:,.0f}",
               f"     - {100 * lane_area / total['area']:.1f}%",
               "   * - all units", f"     - {total['cells']:,}", f"     - {total['area']:,.0f}", "     - 100%",
               "   * - flat synthesis", f"     - {flat['cells']:,}", f"     - {flat['area']:,.0f}",
               f"     - {100 * flat['area'] / total['area']:.1f}%"]
    head = [".. list-table::", "   :header-rows: 1", ""]
    return "\n".join(head + lanes) + "\n\n" + "\n".join(head + shared) + "\n"


def report(build, areas, settings):
    """Parse both syntheses' reports and write the tables."""
    modules, hierarchy = parse_stat(build / "hierarchy" / STAT, areas)
    if hierarchy is None or len(modules) < 2:
        fail("the hierarchical report has no design hierarchy section, so it kept no hierarchy")
    paths = walk_tree(modules)
    rows, results, parts = attribute(modules, paths, areas)

    total = {}
    for label, _, _ in rows:
        add(total, results[label])
    whole = tally(hierarchy["types"], areas)
    for key in whole:
        if abs(whole[key] - total[key]) > 0.01:
            fail(f"the units add up to {total[key]} {key} against the design total of {whole[key]}")

    flat_modules, flat_hierarchy = parse_stat(build / "flat" / STAT, areas)
    if flat_hierarchy is not None or list(flat_modules) != [TOP] or flat_modules[TOP]["submodules"]:
        fail("the flat report holds more than the one flat module")
    flat = tally(flat_modules[TOP]["types"], areas)
    if flat["macros"] != total["macros"]:
        fail(f"the flat synthesis has {flat['macros']} macros and pads against {total['macros']}")

    text = text_table(rows, results, parts, total, flat, settings)
    (build / "area_by_unit.txt").write_text(text)
    (build / "area_by_unit.rst").write_text(rst_tables(rows, results, parts, total, flat))
    print(text, end="")


def plant(text, fault):
    """The report text with one planted fault, or None when the fault finds nothing to change."""
    lines = text.splitlines(keepends=True)
    if fault == "no hierarchy section":
        index = next((i for i, line in enumerate(lines) if line.startswith("=== design hierarchy ===")), None)
        return None if index is None else "".join(lines[:index])
    if fault == "no crossbar section":
        start = next((i for i, line in enumerate(lines) if line.startswith("=== nsc_crossbar$")), None)
        if start is None:
            return None
        end = next(i for i in range(start + 1, len(lines) + 1) if i == len(lines) or lines[i].startswith("==="))
        return "".join(lines[:start] + lines[end:])
    if fault == "garbled count":
        index = next((i for i, line in enumerate(lines) if line.rstrip().endswith("sg13g2_nand2_1")), None)
        return None if index is None else "".join(lines[:index] + ["   ??? sg13g2_nand2_1\n"] + lines[index + 1:])
    if fault == "no area line":
        index = next((i for i, line in enumerate(lines) if "Chip area for module" in line), None)
        return None if index is None else "".join(lines[:index] + lines[index + 1:])
    raise ValueError(fault)


def self_test(build):
    """Parse a copy of an earlier run's reports, then copies with planted faults, each of which must fail."""
    for kind in ("hierarchy", "flat"):
        if not (build / kind / STAT).is_file():
            fail(f"self-test: no {kind} report in {build}; run the report first")
    work = build / "self_test"

    def run(name, hierarchy_text, flat_present=True):
        if work.exists():
            shutil.rmtree(work)
        (work / "hierarchy" / STAT).parent.mkdir(parents=True)
        (work / "hierarchy" / STAT).write_text(hierarchy_text)
        if flat_present:
            (work / "flat" / STAT).parent.mkdir(parents=True)
            shutil.copy(build / "flat" / STAT, work / "flat" / STAT)
        (work / "settings.txt").write_text(f"self-test, {name}\n")
        result = subprocess.run([sys.executable, __file__, "--reports-only", "--build", str(work)],
                                capture_output=True, text=True)
        reason = (result.stdout + result.stderr).strip().splitlines()
        return result.returncode, reason[-1] if reason else ""

    text = (build / "hierarchy" / STAT).read_text()
    status, reason = run("clean copy", text)
    if status:
        fail(f"self-test: the clean copy failed: {reason}")
    print("area_by_unit: self-test, clean copy passes", flush=True)
    faults = [(name, plant(text, name), True) for name in
              ("no hierarchy section", "no crossbar section", "garbled count", "no area line")]
    faults.append(("no flat report", text, False))
    for name, planted, flat_present in faults:
        if planted is None:
            fail(f"self-test: the fault {name} could not be planted")
        status, reason = run(name, planted, flat_present)
        if not status or "FAIL" not in reason:
            fail(f"self-test: the fault {name} was not caught")
        print(f"area_by_unit: self-test, {name} caught ({reason.removeprefix('area_by_unit: ')})", flush=True)
    shutil.rmtree(work)
    print("area_by_unit: self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Synthesize the design flat and with its hierarchy kept, and "
                                                 "print the cells and area of every unit.")
    parser.add_argument("--build", default=str(ROOT / "build/area"), help="build folder")
    parser.add_argument("--cores", type=int, default=2, help="cores for each synthesis")
    parser.add_argument("--keep-size", type=int, default=KEEP_SIZE, help="SYNTH_MINIMUM_KEEP_SIZE, NAND2 gates")
    parser.add_argument("--reports-only", action="store_true", help="parse the reports of an earlier run")
    parser.add_argument("--self-test", action="store_true",
                        help="plant faults in copies of an earlier run's reports and see each of them fail")
    arguments = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if arguments.self_test:
        self_test(build)
        return
    settings = (f"RTL and flow/config.mk of commit {source_commit()}, SYNTH_HIERARCHICAL=1, "
                f"SYNTH_MINIMUM_KEEP_SIZE={arguments.keep_size}")
    if not arguments.reports_only:
        synthesize(build / "flat", arguments.cores, [], build / "flat.log")
        synthesize(build / "hierarchy", arguments.cores,
                   ["SYNTH_HIERARCHICAL=1", f"SYNTH_MINIMUM_KEEP_SIZE={arguments.keep_size}"],
                   build / "hierarchy.log")
        (build / "settings.txt").write_text(settings + "\n")
    elif (build / "settings.txt").is_file():
        settings = (build / "settings.txt").read_text().strip()
    else:
        fail(f"no earlier run in {build}")
    report(build, read_areas(ROOT / "flow/config.mk"), settings)


if __name__ == "__main__":
    main()
