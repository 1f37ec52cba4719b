#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/ciu_scan_tb.sv"
BENCH_TOP = "ciu_scan_tb"
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_L.sv"
SRAM_MODEL = "tb/models/fakeram_256x64.sv"
TOP_CHAINS = 68
CHAINS_PER_LEVEL = 4
TILE_NAMES = [f"u_tile_r{row}_c{column}" for row in range(4) for column in range(4)]
# The top's u_scan_retime puts one flop after each tile chain's scan_in port
# and one before its scan_out port; neither inverts
TILE_PORT_STAGES = 2

parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a netlist and check it at the far end.")
parser.add_argument("--level", choices=["ciu_tile", "ciu_top"], default="ciu_top")
parser.add_argument("--stage", choices=["scan", "final"], default="scan", help="netlist of build/LEVEL to take by default")
parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/STAGE.v)")
parser.add_argument("--chains", help="chains file of the level (default build/LEVEL/scan_chains.json)")
parser.add_argument("--tile-netlist", help="tile netlist for the top (default build/ciu_tile/STAGE.v)")
parser.add_argument("--tile-chains", help="tile chains file for the top (default build/ciu_tile/scan_chains.json)")
parser.add_argument("--liberty", default="build/lib", help="folder of the unpacked SS Liberty files")
parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
parser.add_argument("--broken", action="store_true",
                    help="move one SI connection in a copy of the netlist and run that copy, which must fail")
parser.add_argument("--broken-chain", type=int, default=1, help="chain of the level whose SI connection is moved")
parser.add_argument("--extra-bits", type=int, default=256, help="pattern bits beyond the longest chain")
parser.add_argument("--seed", type=int, default=20251)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
parser.add_argument("--build", default="build/simchecks/scan")
arguments = parser.parse_args()

os.chdir(ROOT)
level = arguments.level
stage = arguments.stage
netlist = Path(arguments.netlist or f"build/{level}/{stage}.v")
chains_path = Path(arguments.chains or f"build/{level}/scan_chains.json")
tile_netlist = Path(arguments.tile_netlist or f"build/ciu_tile/{stage}.v")
tile_chains_path = Path(arguments.tile_chains or "build/ciu_tile/scan_chains.json")
run_name = f"{level}_{stage}" + ("_broken" if arguments.broken else "")
folder = Path(arguments.build) / run_name
passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"scan_shift: PASS {text}", flush=True)
    else:
        failed += 1
        print(f"scan_shift: FAIL {text}", flush=True)


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def run(command, log):
    shown = " ".join(str(part) for part in command[:4])
    print(f"scan_shift: running {shown} ... (log {log})", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except FileNotFoundError as error:
            handle.write(f"{error}\n")
            status = "missing tool"
    return status, time.time() - start


# Check that every input exists
inputs = [netlist, chains_path, Path(BENCH), Path(CLOCK_GATE_MODEL)]
if level == "ciu_top":
    inputs += [tile_netlist, tile_chains_path, Path(SRAM_MODEL)]
absent = [str(path) for path in inputs if not path.is_file()]
report(not absent, f"inputs present ({', '.join(absent) + ' missing' if absent else ', '.join(str(path) for path in inputs)})")
if absent:
    finish()
folder.mkdir(parents=True, exist_ok=True)


# Read a chains file and check that its lengths match its flop lists
def read_chains(path, expected_level):
    with open(path) as handle:
        data = json.load(handle)
    chains = data.get("chains", [])
    problems = []
    if data.get("level") != expected_level:
        problems.append(f"level is {data.get('level')}")
    if len(chains) != CHAINS_PER_LEVEL:
        problems.append(f"{len(chains)} chains")
    for chain in chains:
        if chain.get("length") != len(chain.get("flops", [])) or chain["length"] < 1:
            problems.append(f"chain {chain.get('chain')} length {chain.get('length')} against {len(chain.get('flops', []))} flops")
    lengths = ", ".join(f"{chain.get('chain')}: {chain.get('length')}" for chain in chains)
    report(not problems, f"{path} lists chains {{{lengths}}}" + (f" ({'; '.join(problems)})" if problems else ""))
    return chains


def port_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name or "")
    return int(match.group(1)) if match else None


# Expected length of the chain behind every scan_out bit
expected = {}
level_chains = read_chains(chains_path, level)
for chain in level_chains:
    index = port_index(chain.get("scan_out"), "scan_out")
    if index is None or port_index(chain.get("scan_in"), "scan_in") != index:
        report(False, f"chain {chain.get('chain')} of {level} ends at {chain.get('scan_in')} and {chain.get('scan_out')}")
        continue
    expected[index] = (chain["length"], f"{level} chain {chain['chain']}")
if level == "ciu_top":
    tile_chains = read_chains(tile_chains_path, "ciu_tile")
    for tile, name in enumerate(TILE_NAMES):
        for chain in tile_chains:
            index = port_index(chain.get("scan_out"), "scan_out")
            if index is not None:
                expected[4 + 4 * tile + index] = (chain["length"] + TILE_PORT_STAGES,
                                                  f"{name} chain {chain['chain']} and {TILE_PORT_STAGES} retiming flops")
port_count = TOP_CHAINS if level == "ciu_top" else CHAINS_PER_LEVEL
unlisted = [index for index in range(port_count) if index not in expected]
report(not unlisted, f"every scan_out bit has a chain ({len(expected)} of {port_count})"
       + (f", none for bits {unlisted}" if unlisted else ""))
if failed:
    finish()


# Split a netlist into instance statements: (master, name, text span)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            yield match


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s(?:\s*\[\d+\])?|[^\s()]+)\s*\)", statement)
    return match.group(1).strip() if match else None


# Copy the netlist with one flop's SI moved to the output two flops back, so that the chain skips a flop
def break_chain(source, chains, chain_number, target):
    chain = next((chain for chain in chains if chain.get("chain") == chain_number), None)
    if chain is None or chain["length"] < 4:
        report(False, f"broken case needs chain {chain_number} with at least 4 flops")
        return None
    position = chain["length"] // 2
    victim = chain["flops"][position]
    source_flop = chain["flops"][position - 2]
    text = source.read_text()
    found = {}
    for match in instances(text):
        name = match.group(2)
        plain = name[1:] if name.startswith("\\") else name
        if plain in (victim, source_flop):
            found[plain] = match
    if len(found) != 2:
        report(False, f"broken case finds {sorted(found)} of {victim} and {source_flop} in {source}")
        return None
    new_net = pin_net(found[source_flop].group(3), "QN")
    statement = found[victim].group(0)
    old_net = pin_net(statement, "SI")
    if new_net is None or old_net is None:
        report(False, f"broken case cannot read QN of {source_flop} or SI of {victim}")
        return None
    moved = re.sub(r"\.SI\s*\(\s*" + re.escape(old_net) + r"\s*\)", lambda match: f".SI({new_net} )", statement, count=1)
    start, end = found[victim].span()
    target.write_text(text[:start] + moved + text[end:])
    print(f"scan_shift: broken copy {target}: SI of {victim} moved from {old_net} to {new_net} (QN of {source_flop})", flush=True)
    return target


design_netlists = [netlist] + ([tile_netlist] if level == "ciu_top" else [])
if arguments.broken:
    broken = break_chain(netlist, level_chains, arguments.broken_chain, folder / f"{netlist.stem}_broken.v")
    if broken is None:
        finish()
    design_netlists[0] = broken


# Parse the Liberty of the cells that the netlists use
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        group = None
        group_depth = 0
        for raw in open(path, errors="replace"):
            line = raw.strip()
            opening = line.count("{")
            closing = line.count("}")
            if cell is None:
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
                if match and depth == 1 and match.group(1) in wanted and match.group(1) not in cells:
                    cell = {"name": match.group(1), "pins": [], "functions": {}, "ff": None, "gate": False, "latch": False}
                    cell_depth = depth + 1
            elif depth == cell_depth:
                match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", line)
                if match:
                    kind = match.group(1)
                    group = {"kind": kind, "names": [part.strip(' "') for part in match.group(2).split(",")], "attributes": {}}
                    group_depth = depth + 1
                    if kind == "ff":
                        cell["ff"] = group
                    elif kind == "statetable":
                        cell["gate"] = True
                    elif kind == "latch":
                        cell["latch"] = True
            elif group is not None and depth == group_depth:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match:
                    group["attributes"][match.group(1)] = match.group(2).strip()
            depth += opening - closing
            if cell is not None and group is not None and depth < group_depth:
                if group["kind"] == "pin":
                    direction = group["attributes"].get("direction")
                    cell["pins"].append((group["names"][0], direction))
                    if "function" in group["attributes"]:
                        cell["functions"][group["names"][0]] = group["attributes"]["function"]
                group = None
            if cell is not None and depth < cell_depth:
                cells[cell["name"]] = cell
                cell = None
    return cells


def verilog_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[\w)]\s+[\w(~]", text):
        raise ValueError(f"implicit AND in {function}")
    return {"1": "1'b1", "0": "1'b0"}.get(text.strip(), text)


# Write a zero-delay model of each cell; flops use non-blocking updates so that clock buffers cause no races
def cell_models(cells, target):
    lines = [f"// Cell models generated by checks/scan_shift.py from {arguments.liberty}"]
    for name in sorted(cells):
        cell = cells[name]
        pins = [pin for pin, _ in cell["pins"]]
        lines.append("")
        lines.append(f"module {name}({', '.join(pins)});")
        for pin, direction in cell["pins"]:
            lines.append(f"  {'output' if direction == 'output' else 'input'} {pin};")
        flop = cell["ff"]
        if flop is not None:
            state, inverse = flop["names"][0], flop["names"][1]
            attributes = flop["attributes"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            clock = attributes["clocked_on"]
            edges = []
            if re.fullmatch(r"~?\w+", verilog_expression(clock)):
                edge = "negedge" if clock.startswith("!") else "posedge"
                edges.append(f"{edge} {clock.lstrip('!')}")
            else:
                lines.append(f"  wire clock_event = {verilog_expression(clock)};")
                edges.append("posedge clock_event")
            for control in ("clear", "preset"):
                if control in attributes:
                    lines.append(f"  wire {control}_event = {verilog_expression(attributes[control])};")
                    edges.append(f"posedge {control}_event")
            lines.append(f"  always @({' or '.join(edges)}) begin")
            branch = "if"
            if "clear" in attributes:
                lines.append(f"    {branch} (clear_event) {state} <= 1'b0;")
                branch = "else if"
            if "preset" in attributes:
                lines.append(f"    {branch} (preset_event) {state} <= 1'b1;")
                branch = "else if"
            if branch == "if":
                lines.append(f"    {state} <= {verilog_expression(attributes['next_state'])};")
            else:
                lines.append(f"    else {state} <= {verilog_expression(attributes['next_state'])};")
            lines.append("  end")
        elif cell["gate"]:
            # Clock gates of other sizes behave as the project's ICGx1 model
            lines.append("  reg enable_latched;")
            lines.append("  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;")
        elif cell["latch"]:
            raise ValueError(f"{name} is a latch, which the generator does not model")
        if cell["gate"]:
            for pin, direction in cell["pins"]:
                if direction == "output":
                    lines.append(f"  assign {pin} = CLK & enable_latched;")
        for pin, function in cell["functions"].items():
            if not cell["gate"]:
                lines.append(f"  assign {pin} = {verilog_expression(function)};")
        lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


# Physical-only cells (taps, fillers) have no Liberty and are accepted only without connections
used = set()
connected = set()
for path in design_netlists:
    text = path.read_text()
    used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE))
    connected |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\.", text, re.MULTILINE))
own_models = {"ICGx1_ASAP7_75t_L"}
wanted = used - own_models
libraries = sorted(Path(arguments.liberty).glob("asap7sc7p5t_*_SS_*.lib"))
cells = liberty_cells(libraries, wanted)
for name in sorted(wanted - set(cells) - connected):
    cells[name] = {"name": name, "pins": [], "functions": {}, "ff": None, "gate": False, "latch": False}
    print(f"scan_shift: {name} has no Liberty and no connection, modelled as an empty cell", flush=True)
unmodelled = sorted(wanted - set(cells))
report(not unmodelled and libraries,
       f"models for {len(used)} cell types from {len(libraries)} Liberty files in {arguments.liberty}"
       + (f", none for {', '.join(unmodelled)}" if unmodelled else ""))
if unmodelled or not libraries:
    finish()
models = folder / "cells.v"
try:
    cell_models(cells, models)
except (ValueError, KeyError) as error:
    report(False, f"cell models: {error}")
    finish()


# Draw the pattern, longer than the longest chain, and shift it until it has left every chain
longest = max(length for length, _ in expected.values())
pattern_bits = longest + arguments.extra_bits
cycles = pattern_bits + longest
generator = random.Random(arguments.seed)
pattern = [generator.getrandbits(port_count) for _ in range(cycles)]
pattern_file = folder / "pattern.hex"
capture_file = folder / "capture.hex"
pattern_file.write_text("".join(f"{word:0{(port_count + 3) // 4}x}\n" for word in pattern))
print(f"scan_shift: longest chain {longest}, pattern of {pattern_bits} bits, {cycles} cycles at 10 ns", flush=True)

# Build and run
sources = [BENCH, CLOCK_GATE_MODEL] + ([SRAM_MODEL] if level == "ciu_top" else []) + [str(models)] + [str(path) for path in design_netlists]
define = ["SCAN_TOP"] if level == "ciu_top" else []
plusargs = [f"+pattern={pattern_file}", f"+capture={capture_file}", f"+cycles={cycles}"]
if capture_file.exists():
    capture_file.unlink()
if arguments.simulator == "verilator":
    # Verilate the tile once as its own block, or Verilator works on all 16 copies for far too long
    control = folder / "scan.vlt"
    control.write_text("`verilator_config\nhier_block -module \"ciu_tile\"\n")
    sources.append(str(control))
    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--hierarchical", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", BENCH_TOP, "-Mdir", str(objects), "-o", "scan_sim"] + [f"+define+{name}" for name in define] + sources
    simulation = [str(objects / "scan_sim")] + plusargs
else:
    executable = folder / "scan_sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(executable), "-s", BENCH_TOP] + [f"-D{name}" for name in define] + sources
    simulation = ["vvp", "-n", str(executable)] + plusargs
status, build_seconds = run(command, folder / "build.log")
report(status == 0, f"{arguments.simulator} build in {build_seconds:.0f} s (exit {status})")
if status != 0:
    for line in (folder / "build.log").read_text(errors="replace").splitlines():
        if "rror" in line:
            print(f"    {line}", flush=True)
    finish()
status, run_seconds = run(simulation, folder / "run.log")
report(status == 0 and capture_file.is_file(), f"{arguments.simulator} run of {cycles} cycles in {run_seconds:.0f} s (exit {status})")
print(f"scan_shift: time {build_seconds:.0f} s to build, {run_seconds:.0f} s to run", flush=True)
if not capture_file.is_file():
    finish()


# Compare every scan_out bit with its scan_in bit delayed by the chain length, inverted for odd lengths
def stream(words, index):
    return [None if word is None else (word >> index) & 1 for word in words]


captured = []
for line in capture_file.read_text().split():
    captured.append(int(line, 16) if re.fullmatch(r"[0-9a-fA-F]+", line) else None)
report(len(captured) == cycles, f"{len(captured)} of {cycles} cycles captured")
for index in sorted(expected):
    length, description = expected[index]
    inversion = length % 2
    sent = stream(pattern, index)
    seen = stream(captured, index)
    compared = 0
    wrong = 0
    for cycle in range(length - 1, len(seen)):
        compared += 1
        if seen[cycle] != sent[cycle + 1 - length] ^ inversion:
            wrong += 1
    text = f"scan_out[{index}] ({description}, {length} flops): {compared - wrong} of {compared} bits"
    if wrong == 0 and compared >= pattern_bits:
        report(True, text)
        continue

    # Look for the delay and inversion that the chain shows instead
    found = None
    for delay in range(1, 2 * longest + 2):
        for flip in (0, 1):
            window = range(delay - 1, len(seen))
            if len(window) < arguments.extra_bits:
                continue
            if all(seen[cycle] == sent[cycle + 1 - delay] ^ flip for cycle in window):
                found = (delay, flip)
                break
        if found:
            break
    shown = f"delay {found[0]}{', inverted' if found[1] else ''}" if found else "no delay"
    report(False, f"{text}, output matches {shown}")

finish()
