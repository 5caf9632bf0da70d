#!/usr/bin/env python3
"""Roskilde-NSC hand-off views."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 2
DESIGN = "roskilde_nsc"
CORNERS = {
    "slow_1p08V_125C": {"capacitance_unit": "1.12", "voltage": 1.08, "temperature": 125.0},
    "typ_1p20V_25C": {"capacitance_unit": "1", "voltage": 1.20, "temperature": 25.0},
    "fast_1p32V_m40C": {"capacitance_unit": "0.88", "voltage": 1.32, "temperature": -40.0},
}
MODES = {"func": {"period": 10.0, "test_mode": 0}, "bist": {"period": 10.0, "test_mode": 0},
         "shift": {"period": 40.0, "test_mode": 1}}
PORTS = ["clk", "rst_n", "in_clk", "in_valid", "in_data", "out_clk", "out_valid", "out_step", "out_data", "spi_sck",
         "spi_cs_n", "spi_mosi", "spi_miso", "test_mode", "scan_en"]
SRAM_COUNT = 12
INSTANCE = re.compile(r"^ (\S+) (\S+) +\(", re.M)
PHYSICAL_ONLY = re.compile(r"^(sg13g2_(fill|decap)_\d+|sg13g2_antennanp|sg13g2_Filler\d+|sg13g2_Corner|bondpad_70x70)$")
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04\x00"


class ViewError(Exception):
    pass


def view_names():
    """Every view's file name, by group."""
    return {
        "gds": [f"{DESIGN}.gds"],
        "lef": [f"{DESIGN}.lef"],
        "netlists": [f"{DESIGN}.v", f"{DESIGN}_physical.v"],
        "liberty": [f"{DESIGN}_{corner}.lib" for corner in CORNERS],
        "spef": [f"{DESIGN}_{corner}.spef" for corner in CORNERS],
        "sdc": [f"{DESIGN}_{mode}.sdc" for mode in MODES],
    }


def read_view(path):
    if not path.is_file():
        raise ViewError("missing")
    if path.stat().st_size == 0:
        raise ViewError("empty")
    return path.read_text(errors="replace")


def tail(path, size=4096):
    with open(path, "rb") as stream:
        stream.seek(max(0, path.stat().st_size - size))
        return stream.read()


def check_gds(folder):
    path = folder / f"{DESIGN}.gds"
    if not path.is_file():
        raise ViewError("missing")
    if path.stat().st_size == 0:
        raise ViewError("empty")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise ViewError("no GDS header record")
    if GDS_END not in tail(path):
        raise ViewError("no end-of-library record, the stream is cut short")
    return f"{path.stat().st_size / 1e6:.1f} MB"


def check_lef(folder):
    text = read_view(folder / f"{DESIGN}.lef")
    for marker in [f"MACRO {DESIGN}", f"END {DESIGN}", "END LIBRARY"]:
        if marker not in text:
            raise ViewError(f"no '{marker}'")
    pins = {re.sub(r"\[\d+\]$", "", pin) for pin in re.findall(r"^\s*PIN (\S+)", text, re.M)}
    missing = [port for port in PORTS if port not in pins]
    if missing:
        raise ViewError(f"no pin for {', '.join(missing)}")
    if not re.search(r"^\s*OBS\b", text, re.M):
        raise ViewError("no obstructions")
    return f"{len(pins)} pins"


def netlist_instances(path):
    try:
        text = read_view(path)
    except ViewError as error:
        raise ViewError(f"{path.name} {error}")
    if not text.startswith(f"module {DESIGN} ("):
        raise ViewError(f"{path.name} does not begin with module {DESIGN}")
    if text.rstrip().splitlines()[-1].strip() != "endmodule":
        raise ViewError(f"{path.name} does not end with endmodule, the netlist is cut short")
    return text, [match.group(1) for match in INSTANCE.finditer(text)]


def check_netlists(folder):
    text, logical = netlist_instances(folder / f"{DESIGN}.v")
    physical_in_logical = sum(1 for master in logical if PHYSICAL_ONLY.match(master))
    if physical_in_logical:
        raise ViewError(f"{DESIGN}.v holds {physical_in_logical} physical-only cells")
    srams = sum(1 for master in logical if master.startswith("RM_IHPSG13_"))
    if srams != SRAM_COUNT:
        raise ViewError(f"{DESIGN}.v holds {srams} SRAM macros, {SRAM_COUNT} expected")
    text, physical = netlist_instances(folder / f"{DESIGN}_physical.v")
    physical_only = sum(1 for master in physical if PHYSICAL_ONLY.match(master))
    if not physical_only:
        raise ViewError(f"{DESIGN}_physical.v holds no physical-only cells")
    if ".VDD(" not in text:
        raise ViewError(f"{DESIGN}_physical.v has no supply connections")
    if len(physical) != len(logical) + physical_only:
        raise ViewError(f"{DESIGN}_physical.v holds {len(physical)} instances, and {len(logical)} + {physical_only} "
                        f"are expected")
    return f"{len(logical)} instances, and {physical_only} physical-only ones besides"


def longest_delay(text):
    values = re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\(([^)]*)\)", text)
    numbers = [float(number) for value in values for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", value)]
    if not numbers:
        raise ViewError("no delay arcs")
    return max(numbers)


def check_liberty(folder):
    delays = {}
    for corner, setting in CORNERS.items():
        name = f"{DESIGN}_{corner}.lib"
        try:
            text = read_view(folder / name)
        except ViewError as error:
            raise ViewError(f"{name} {error}")
        if not re.search(rf"^library \({DESIGN}_{corner}\)", text, re.M):
            raise ViewError(f"{name} is not the library {DESIGN}_{corner}")
        if f'cell ("{DESIGN}")' not in text:
            raise ViewError(f"{name} has no cell {DESIGN}")
        if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
            raise ViewError(f"{name} has unbalanced groups, the library is cut short")
        for key, expected in [("nom_voltage", setting["voltage"]), ("nom_temperature", setting["temperature"])]:
            found = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
            if not found or abs(float(found.group(1)) - expected) > 1e-6:
                raise ViewError(f"{name} gives {key} {found.group(1) if found else 'none'}, {expected} expected")
        pins = set(re.findall(r'pin\("([^"\[]+)(?:\[\d+\])?"\)', text))
        missing = [port for port in PORTS if port not in pins]
        if missing:
            raise ViewError(f"{name} has no pin for {', '.join(missing)}")
        forwarded = re.search(r'pin\("out_clk"\)\s*\{(.*?)\n    (?:pin|bus)\(', text, re.S)
        related = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', forwarded.group(1))) if forwarded else set()
        if related != {"clk"}:
            raise ViewError(f"{name} times out_clk from {', '.join(sorted(related)) or 'nothing'}, clk expected")
        delays[corner] = longest_delay(text)

    # A corner's delays must order as its cells do
    slow, typical, fast = (delays[corner] for corner in CORNERS)
    if not slow > typical > fast:
        raise ViewError(f"longest arcs of {slow:.3f}, {typical:.3f} and {fast:.3f} ns do not fall from the slow "
                        f"corner to the fast one")
    return f"longest arcs {slow:.3f}, {typical:.3f} and {fast:.3f} ns"


def spef_header(path):
    if not path.is_file():
        raise ViewError("missing")
    if path.stat().st_size == 0:
        raise ViewError("empty")
    header = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                return header
            header.append(line)
    raise ViewError("no *D_NET")


def check_spef(folder):
    sizes = {}
    for corner, setting in CORNERS.items():
        name = f"{DESIGN}_{corner}.spef"
        path = folder / name
        try:
            header = spef_header(path)
        except ViewError as error:
            raise ViewError(f"{name} {error}")
        if not header[0].startswith("*SPEF") or f'*DESIGN "{DESIGN}"\n' not in header:
            raise ViewError(f"{name} is no SPEF of {DESIGN}")
        units = [line.split()[1] for line in header if line.startswith("*C_UNIT")]
        if units != [setting["capacitance_unit"]]:
            raise ViewError(f"{name} gives C_UNIT {units}, {setting['capacitance_unit']} expected")
        if b"*END" not in tail(path):
            raise ViewError(f"{name} does not end on a net, the file is cut short")
        sizes[corner] = path.stat().st_size - len(setting["capacitance_unit"])

    # The slow and fast files are the typical extraction with another capacitance unit
    if len(set(sizes.values())) != 1:
        raise ViewError("the corners' files differ in more than their capacitance unit")
    return f"{sizes['typ_1p20V_25C'] / 1e6:.0f} MB each"


def check_sdc(folder):
    for mode, setting in MODES.items():
        name = f"{DESIGN}_{mode}.sdc"
        try:
            text = read_view(folder / name)
        except ViewError as error:
            raise ViewError(f"{name} {error}")
        if f"create_clock -name clk -period {setting['period']:.4f} [get_ports {{clk}}]" not in text:
            raise ViewError(f"{name} has no clk of {setting['period']} ns")
        if f"set_case_analysis {setting['test_mode']} [get_ports {{test_mode}}]" not in text:
            raise ViewError(f"{name} does not hold test_mode at {setting['test_mode']}")
        if "set_driving_cell" in text:
            raise ViewError(f"{name} keeps the board's driving cells")
        if "set_output_delay" not in text or "set_input_delay" not in text:
            raise ViewError(f"{name} has no port delays")
    return f"{len(MODES)} modes"


CHECKS = {"gds": check_gds, "lef": check_lef, "netlists": check_netlists, "liberty": check_liberty,
          "spef": check_spef, "sdc": check_sdc}


def check_views(folder, groups=CHECKS, quiet=False):
    """Check each group of views, and return the groups that fail with their reasons."""
    failures = {}
    for group in groups:
        try:
            figure = CHECKS[group](folder)
            if not quiet:
                print(f"views check {group}: pass, {figure}", flush=True)
        except (ViewError, OSError, UnicodeError, ValueError, IndexError) as error:
            failures[group] = str(error) or type(error).__name__
            if not quiet:
                print(f"views check {group}: FAIL, {failures[group]}", flush=True)
    return failures


def run_session(step, views, work, database, parasitics, log, **settings):
    environment = dict(os.environ, VIEWS_STEP=step, VIEWS_DIR=str(views), VIEWS_WORK=str(work),
                       VIEWS_DATABASE=str(database), VIEWS_PARASITICS=parasitics,
                       **{f"VIEWS_{key.upper()}": value for key, value in settings.items()})
    command = ["openroad", "-no_init", "-threads", str(THREADS), "-exit", str(ROOT / "flow/views.tcl")]
    title = " ".join([step, *settings.values()])
    print(f"views {title}: running, log in {log}", flush=True)
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"views {title}: failed with status {status}, see {log}")
    print(f"views {title}: done in {time.monotonic() - started:.0f} s", flush=True)


def build_views(build, database, gds, parasitics):
    for path in (database, gds):
        if not path.is_file():
            sys.exit(f"Missing input {path}")
    views = build / "views"
    work = build / "views_work"
    for folder in (views, work):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
    logs = build / "logs"
    logs.mkdir(exist_ok=True)

    # Copy the GDS with its seal ring and fill
    shutil.copyfile(gds, views / f"{DESIGN}.gds")
    print(f"views gds: copied {gds}", flush=True)

    # Write the abstract, netlists and parasitics, then each mode and corner in a session of its own
    run_session("physical", views, work / "physical", database, parasitics, logs / "views_physical.log")
    for mode in MODES:
        run_session("mode", views, work / mode, database, parasitics, logs / f"views_{mode}.log", mode=mode)
    for corner in CORNERS:
        run_session("timing", views, work / corner, database, parasitics, logs / f"views_{corner}.log",
                    corner=corner)
    return views


def plant(folder, name, content=None, source=None, truncate=None, append=None, remove=False):
    """Replace one view in a folder of links to the real views."""
    path = folder / name
    original = path.resolve()
    path.unlink()
    if remove:
        return
    if source is not None:
        shutil.copyfile(folder / source, path)
    elif truncate is not None:
        with open(original, "rb") as stream:
            path.write_bytes(stream.read(min(truncate, original.stat().st_size // 2)))
    else:
        path.write_text(content if content is not None else original.read_text() + (append or ""))


def self_test(views):
    """Plant a fault in a copy of each view, and see the check fail on it."""
    if check_views(views, quiet=True):
        sys.exit(f"views self-test: the views in {views} fail their check, so no fault can be judged")
    names = view_names()
    slow_as_fast = (views / f"{DESIGN}_slow_1p08V_125C.lib").read_text()
    for pattern, value in [(r"^library \(\S+\)", f"library ({DESIGN}_fast_1p32V_m40C)"),
                           (r"(nom_voltage\s*:\s*)[-\d.]+", r"\g<1>1.32"),
                           (r"(nom_temperature\s*:\s*)[-\d.]+", r"\g<1>-40.0")]:
        slow_as_fast = re.sub(pattern, value, slow_as_fast, count=1, flags=re.M)
    faults = []
    for group, files in names.items():
        for name in files:
            faults.append((f"{name} missing", group, name, {"remove": True}))
            faults.append((f"{name} empty", group, name, {"content": ""}))
            # Constraint files are shorter than a cut, and their clocks survive a cut in half
            if group != "sdc":
                faults.append((f"{name} cut short", group, name, {"truncate": 65536}))
    faults += [
        ("logical netlist with the physical-only cells", "netlists", f"{DESIGN}.v", {"source": f"{DESIGN}_physical.v"}),
        ("physical netlist without them", "netlists", f"{DESIGN}_physical.v", {"source": f"{DESIGN}.v"}),
        ("slow timing model in place of the typical one", "liberty", f"{DESIGN}_typ_1p20V_25C.lib",
         {"source": f"{DESIGN}_slow_1p08V_125C.lib"}),
        ("fast timing model with the slow corner's delays", "liberty", f"{DESIGN}_fast_1p32V_m40C.lib",
         {"content": slow_as_fast}),
        ("typical timing model with out_clk timed from itself", "liberty", f"{DESIGN}_typ_1p20V_25C.lib",
         {"content": re.sub(r'(pin\("out_clk"\).*?related_pin : )"clk"', r'\1"out_clk"',
                            (views / f"{DESIGN}_typ_1p20V_25C.lib").read_text(), count=1, flags=re.S)}),
        ("slow parasitics without the capacitance scale", "spef", f"{DESIGN}_slow_1p08V_125C.spef",
         {"source": f"{DESIGN}_typ_1p20V_25C.spef"}),
        ("func constraints with the board's drivers", "sdc", f"{DESIGN}_func.sdc",
         {"append": "set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]\n"}),
        ("shift constraints of the func mode", "sdc", f"{DESIGN}_shift.sdc", {"source": f"{DESIGN}_func.sdc"}),
    ]
    missed = 0
    for title, group, name, change in faults:
        with tempfile.TemporaryDirectory(prefix="views_fault_") as scratch:
            folder = Path(scratch)
            for files in names.values():
                for each in files:
                    (folder / each).symlink_to((views / each).resolve())
            plant(folder, name, **change)
            failures = check_views(folder, [group], quiet=True)
        if group in failures:
            print(f"views self-test, {title}: caught ({failures[group]})", flush=True)
        else:
            print(f"views self-test, {title}: MISSED", flush=True)
            missed += 1
    if missed:
        sys.exit(f"views self-test: {missed} of {len(faults)} planted faults missed")
    print("views self-test: every planted fault caught")


def main():
    parser = argparse.ArgumentParser(description="Write and check the hand-off views of the final database.")
    parser.add_argument("--build", default=str(ROOT / "build/roskilde_nsc"), help="build folder")
    parser.add_argument("--database", help="database to write the views from (default: the build's 9_final.odb)")
    parser.add_argument("--gds", help="GDS with seal ring and fill (default: the build's roskilde_nsc.gds)")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate the wires of a placed database instead of extracting its routes")
    parser.add_argument("--check", action="store_true", help="check the build's views without writing them")
    parser.add_argument("--self-test", action="store_true", help="plant a fault in each view and see the check fail")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    views = build / "views"
    if arguments.self_test:
        self_test(views)
        return
    if not arguments.check:
        database = Path(arguments.database or build / "9_final.odb").resolve()
        gds = Path(arguments.gds or build / f"{DESIGN}.gds").resolve()
        build_views(build, database, gds, "estimated" if arguments.estimate else "extracted")
    failures = check_views(views)
    if failures:
        sys.exit(f"views: {len(failures)} of {len(CHECKS)} groups fail")
    print(f"views: every view written and checked in {views}")


if __name__ == "__main__":
    main()
