#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x64.sv"]
BENCH = "tb/ciu_four_state_tb.sv"
BENCH_TOP = "ciu_four_state_tb"
SRAM_LIBERTY = "platforms/asap7/lib/NLDM/fakeram_256x64.lib"

parser = argparse.ArgumentParser(description="Simulate ciu_top from power-up with every flop unknown and judge its control outputs.")
parser.add_argument("--views", default="rtl,netlist", help="comma-separated: rtl, netlist")
parser.add_argument("--rtl-reader", choices=["icarus", "yosys"], default="icarus",
                    help="read rtl/*.sv with Icarus itself, or simulate Yosys's elaboration of it")
parser.add_argument("--design", default="design.json")
parser.add_argument("--top-netlist", default="build/ciu_top/synth.v")
parser.add_argument("--tile-netlist", default="build/ciu_tile/synth.v")
parser.add_argument("--cells", default=str(KIT_CELLS), help="folder of the kit's Verilog cell models")
parser.add_argument("--case", help="file of plusargs, one per line, that replaces the normal power-up")
parser.add_argument("--build", default="build/simchecks/four_state")
parser.add_argument("--timeout", type=int, default=2400, help="seconds for one simulation")
arguments = parser.parse_args()

os.chdir(ROOT)
build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"four_state: PASS {text}", flush=True)
    else:
        failed += 1
        print(f"four_state: FAIL {text}", flush=True)


def run(command, log, timeout):
    shown = " ".join(shlex.quote(str(part)) for part in command[:6])
    print(f"four_state: running {shown[:160]} ...", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except FileNotFoundError as error:
            handle.write(f"{error}\n")
            status = "missing tool"
    return status, time.time() - start


def missing(paths):
    absent = [str(path) for path in paths if not Path(path).is_file()]
    for path in absent:
        print(f"four_state: missing file {path}", flush=True)
    return absent


# Read the case file
plusargs = []
if arguments.case:
    if missing([arguments.case]):
        report(False, f"case file {arguments.case}")
    else:
        with open(arguments.case) as handle:
            for line in handle:
                text = line.split("#", 1)[0].strip()
                if text:
                    plusargs.append(text)
        print(f"four_state: case {arguments.case} gives {' '.join(plusargs) or 'no plusargs'}", flush=True)


# List the RTL in the order of design.json
def rtl_files():
    with open(arguments.design) as handle:
        return json.load(handle)["files"]


# Icarus 13 rejects a variable index into a packed array of packed arrays, which some units use, so
# this route lets Yosys elaborate the RTL first. Its $pmux cells become mux trees, because the case
# functions that write_verilog would emit for them keep a stale value on an unknown select.
def yosys_rtl(folder):
    output = folder / "rtl_yosys.v"
    libraries = sorted((ROOT / "build/lib").glob("asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib"))
    sram = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / SRAM_LIBERTY
    if missing(libraries[:1] + [sram]) or not libraries:
        report(False, "rtl Yosys elaboration (Liberty of the clock gate or SRAM missing)")
        return None
    script = f"read_liberty -lib {libraries[0]}; read_liberty -lib {sram}; " \
             f"read_slang --top ciu_top --keep-hierarchy {' '.join(rtl_files())}; " \
             f"hierarchy -check -top ciu_top; proc; bwmuxmap; pmuxtree; opt_clean; write_verilog -noattr {output}"
    status, seconds = run(["yosys", "-q", "-p", script], folder / "yosys.log", arguments.timeout)
    report(status == 0, f"rtl Yosys elaboration in {seconds:.0f} s (exit {status}, {folder / 'yosys.log'})")
    return output if status == 0 else None


# Rename the kit's RVT cell models to the LVT and SLVT cells of the netlist; ICGx1 is the project's own
def netlist_cells(folder, netlists):
    sources = [Path(arguments.cells) / name for name in KIT_CELL_FILES]
    if missing(sources):
        report(False, f"kit cell models in {arguments.cells}")
        return None
    output = folder / "cells.v"
    defined = set()
    with open(output, "w") as target:
        target.write("// Kit cell models renamed by checks/four_state.py\n")
        for suffix in ("L", "SL"):
            skipping = False
            for source in sources:
                for line in open(source):
                    line = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", line)
                    match = re.match(r"\s*module\s+(\w+)", line)
                    if match:
                        skipping = match.group(1) == "ICGx1_ASAP7_75t_L"
                        defined.add(match.group(1))
                    if not skipping:
                        target.write(line)
                    if skipping and re.match(r"\s*endmodule", line):
                        skipping = False

        # Give physical-only cells without connections (taps, fillers) an empty model
        for path in netlists:
            text = Path(path).read_text()
            for name in sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", text, re.MULTILINE)) - defined):
                target.write(f"module {name}();\nendmodule\n")
                defined.add(name)
                print(f"four_state: {name} has no model and no connection, modelled as an empty cell", flush=True)
    return output


# Compile and run one view, then collect its checks
def simulate(view, design_files):
    folder = build / view
    executable = folder / "bench.vvp"
    command = ["iverilog", "-g2012", "-o", str(executable), "-s", BENCH_TOP, BENCH] + MODELS + [str(path) for path in design_files]
    status, seconds = run(command, folder / "compile.log", arguments.timeout)
    log_text = (folder / "compile.log").read_text(errors="replace")
    errors = [line for line in log_text.splitlines() if ": error:" in line or "assert:" in line or "missing tool" in line]
    for line in errors[:10]:
        print(f"    {line}", flush=True)
    report(status == 0 and executable.is_file(),
           f"{view} compile in {seconds:.0f} s (exit {status}, {len(errors)} errors, {folder / 'compile.log'})")
    if status != 0:
        return

    log = folder / "simulation.log"
    status, seconds = run(["vvp", "-n", str(executable)] + plusargs, log, arguments.timeout)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("four_state:"):
            print(f"    {line}", flush=True)
    checks = re.findall(r"^CHECK (PASS|FAIL) (.*)$", text, re.MULTILINE)
    for verdict, detail in checks:
        report(verdict == "PASS", f"{view} {detail}")
    verdict = re.search(r"^FOUR-STATE (PASS|FAIL)$", text, re.MULTILINE)
    report(status == 0 and verdict is not None and len(checks) > 0,
           f"{view} simulation ran to its verdict in {seconds:.0f} s (exit {status}, {log})")


views = [view.strip() for view in arguments.views.split(",") if view.strip()]
for view in views:
    folder = build / view
    folder.mkdir(parents=True, exist_ok=True)
    print(f"four_state: view {view}", flush=True)
    if view == "rtl":
        if missing(rtl_files() + MODELS + [BENCH]):
            report(False, "rtl sources")
            continue
        if arguments.rtl_reader == "yosys":
            elaborated = yosys_rtl(folder)
            if elaborated:
                simulate(view, [elaborated])
        else:
            simulate(view, rtl_files())
    elif view == "netlist":
        if missing([arguments.top_netlist, arguments.tile_netlist] + MODELS + [BENCH]):
            report(False, "netlist sources")
            continue
        cells = netlist_cells(folder, [arguments.top_netlist, arguments.tile_netlist])
        if cells:
            simulate(view, [arguments.top_netlist, arguments.tile_netlist, cells])
    else:
        report(False, f"unknown view {view}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
