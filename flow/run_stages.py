#!/usr/bin/env python3
"""Roskilde-NSC stage runner."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4
ROUTE_THREADS = 14
CONSTRAINTS = sorted((ROOT / "constraints").glob("*.sdc"))
SETUP = [ROOT / "flow/setup.tcl", ROOT / "flow/layer_rc.tcl"]
ECO = [ROOT / f"flow/{name}.tcl" for name in ("eco", "eco_procs", "eco_route", "eco_repair", "eco_hold", "eco_size", "extract")] + [ROOT / "flow/spef_merge.py"]

STAGES = {
    "synth": {"inputs": [ROOT / "flow/config.mk", *CONSTRAINTS], "output": "1_synth.odb"},
    "floorplan": {"inputs": ["1_synth.odb", ROOT / "flow/floorplan.tcl", ROOT / "flow/pad_map.csv", *SETUP, *CONSTRAINTS],
                  "output": "2_floorplan.odb"},
    "scan": {"inputs": ["2_floorplan.odb", ROOT / "flow/scan.tcl", *SETUP, *CONSTRAINTS], "output": "3_scan.odb"},
    "pdn": {"inputs": ["3_scan.odb", ROOT / "flow/pdn.tcl", *SETUP, *CONSTRAINTS], "output": "4_pdn.odb"},
    "place": {"inputs": ["4_pdn.odb", ROOT / "flow/place.tcl", *SETUP, *CONSTRAINTS], "output": "5_place.odb"},
    "cts": {"inputs": ["5_place.odb", ROOT / "flow/cts.tcl", *SETUP, *CONSTRAINTS], "output": "6_cts.odb"},
    "grt": {"inputs": ["6_cts.odb", ROOT / "flow/grt.tcl", ROOT / "flow/spi_clear.tcl", *SETUP, *CONSTRAINTS], "output": "7_grt.odb"},
    "route": {"inputs": ["7_grt.odb", ROOT / "flow/route.tcl", *SETUP, *CONSTRAINTS], "output": "8_route.odb"},
    "eco1": {"inputs": ["8_route.odb", *ECO, *SETUP, *CONSTRAINTS],
             "output": "8_eco_1.odb", "script": "eco", "environment": {"ECO_ROUND": "1"}},
    "eco": {"inputs": ["8_eco_1.odb", *ECO, *SETUP, *CONSTRAINTS],
            "output": "8_eco.odb", "environment": {"ECO_ROUND": "2"}},
    "close": {"inputs": ["8_eco.odb", ROOT / "flow/close.tcl", ROOT / "flow/close_check.tcl", *ECO, *SETUP, *CONSTRAINTS],
              "output": "8_close.odb"},
    "final": {"inputs": ["8_close.odb", ROOT / "flow/final.tcl", *SETUP, *CONSTRAINTS], "output": "9_final.odb"},
    "gds": {"inputs": ["9_final.def", ROOT / "flow/gds.py"], "output": "roskilde_nsc.gds"},
}


def digest(files):
    """The SHA-256 of the files' names and contents, in order."""
    total = hashlib.sha256()
    for path in files:
        if not path.is_file():
            sys.exit(f"Missing input {path}")
        total.update(str(path.name).encode())
        total.update(path.read_bytes())
    return total.hexdigest()


def run_synthesis(build, rtl, log):
    work = build / "orfs"
    command = ["make", "-f", f"{os.environ['FLOW_HOME']}/Makefile", f"DESIGN_CONFIG={ROOT}/flow/config.mk",
               f"WORK_HOME={work}", f"RTL_DIR={rtl}", f"NUM_CORES={THREADS}", "synth"]
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        return result.returncode
    results = work / "results/ihp-sg13g2/roskilde_nsc/base"
    shutil.copy(results / "1_synth.odb", build / "1_synth.odb")
    shutil.copy(results / "1_2_yosys.v", build / "1_synth.v")
    shutil.copy(work / "reports/ihp-sg13g2/roskilde_nsc/base/synth_stat.txt", build / "synth_stat.txt")
    return 0


def run_openroad(stage, build, log):
    setting = STAGES[stage]
    script = setting.get("script", stage)
    threads = ROUTE_THREADS if script in ("route", "eco", "close") else THREADS
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit", str(ROOT / f"flow/{script}.tcl")]
    environment = dict(os.environ, BUILD_DIR=str(build), **setting.get("environment", {}))
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode


def run_gds(build, log):
    command = [sys.executable, str(ROOT / "flow/gds.py"), "--def", str(build / "9_final.def"),
               "--out", str(build / "roskilde_nsc.gds"), "--threads", str(THREADS)]
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="Run the implementation stages in order, skipping those whose inputs are unchanged.")
    parser.add_argument("last", nargs="?", default="place", choices=list(STAGES), help="last stage to run")
    parser.add_argument("--build", default=str(ROOT / "build/roskilde_nsc"), help="build folder")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--force", action="store_true", help="run every stage again")
    parser.add_argument("--start", choices=list(STAGES),
                        help="first stage to judge: the stages before it are taken as their outputs stand, whatever their inputs")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    rtl = Path(arguments.rtl).resolve()
    (build / "logs").mkdir(parents=True, exist_ok=True)
    names = list(STAGES)
    if arguments.start and names.index(arguments.start) > names.index(arguments.last):
        sys.exit(f"--start {arguments.start} comes after the last stage, {arguments.last}")
    for stage, setting in STAGES.items():
        if arguments.start and names.index(stage) < names.index(arguments.start):
            if not (build / setting["output"]).is_file():
                sys.exit(f"{stage}: output {setting['output']} is missing, and --start {arguments.start} takes it as it stands")
            print(f"{stage}: taken as it stands (--start {arguments.start})")
            continue
        inputs = [path if isinstance(path, Path) else build / path for path in setting["inputs"]]
        if stage == "synth":
            inputs += sorted(rtl.glob("*.sv"))
        stamp = build / f"{stage}.sha256"
        output = build / setting["output"]
        key = digest(inputs)
        if not arguments.force and output.is_file() and stamp.is_file() and stamp.read_text() == key:
            print(f"{stage}: inputs unchanged, skipped")
        else:
            log = build / "logs" / f"{stage}.log"
            print(f"{stage}: running, log in {log}", flush=True)
            started = time.monotonic()
            if stage == "synth":
                status = run_synthesis(build, rtl, log)
            elif stage == "gds":
                status = run_gds(build, log)
            else:
                status = run_openroad(stage, build, log)
            if status or not output.is_file():
                stamp.unlink(missing_ok=True)
                sys.exit(f"{stage}: failed with status {status}, see {log}")
            stamp.write_text(key)
            seconds = time.monotonic() - started
            print(f"{stage}: done in {seconds:.0f} s")
            with open(build / "logs" / "stage_times.csv", "a") as times:
                times.write(f"{stage},{seconds:.0f},{time.strftime('%Y-%m-%d %H:%M:%S')}\n")
        if stage == arguments.last:
            break


if __name__ == "__main__":
    main()
