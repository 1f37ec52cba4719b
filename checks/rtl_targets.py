#!/usr/bin/env python3
# Broadcast latency and narrowing step targets

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROWS = 4
COLUMNS = 4
SRAMS = 4
PERIOD_NS = 1.111

# Plan's broadcast edges after the read: command register, then rows 0 to 3
PLAN_EDGES = {"command register": 1, "row 0": 2, "row 1": 3, "row 2": 4, "row 3": 5}

parser = argparse.ArgumentParser(description="Measure broadcast latency and narrowing step length in a top-level simulation of the RTL.")
parser.add_argument("--runs", nargs="*", default=["workload", "configuration", "backpressure"], help="runs of the top testbench")
parser.add_argument("--stall-runs", nargs="*", default=["workload", "backpressure"], help="runs repeated with the stall forced high at intervals")
parser.add_argument("--stall-period", type=int, default=23, help="cycles between forced stalls, prime to the slot length")
parser.add_argument("--build", default="build/probes/rtl_targets")
parser.add_argument("--broadcast-limit", type=int, default=6, help="cycles from segment-buffer read to every operand register")
parser.add_argument("--step-limit", type=int, default=8, help="cycles between two narrowing steps of one context")
parser.add_argument("--tile-register", default="u_tile_r{row}_c{column}.u_broadcast.command",
                    help="operand register of a tile, as a stem that _valid, _kind and _data complete")
parser.add_argument("--rebuild", action="store_true", help="build even when the testbench is newer than its sources")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
arguments = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)
os.makedirs(arguments.build, exist_ok=True)

results = []


# Keep one judged figure for the table
def judge(name, value, limit, good):
    results.append((name, value, limit, good))


# Write the bind file of the probes
def write_bindings(path):
    sram = "u_segment_buffer.gen_sram[{index}].u_sram.u_memory.{pin}"
    tile_clock = "u_tile_r{row}_c{column}.broadcast_clk"

    def across_srams(pin):
        return "{" + ", ".join(sram.format(index=index, pin=pin) for index in reversed(range(SRAMS))) + "}"

    def across_tiles(template):
        names = []
        for tile in reversed(range(ROWS * COLUMNS)):
            names.append(template.format(row=tile // COLUMNS, column=tile % COLUMNS))
        return "{" + ", ".join(names) + "}"

    stem = arguments.tile_register
    lines = [
        "// Probe bindings, written by checks/rtl_targets.py",
        "",
        "bind ciu_top ciu_probe_broadcast u_probe_broadcast (",
        "  .clk(clk),",
        "  .reset(reset),",
        "  .held_clk(u_sequencer.clk),",
        f"  .sram_ce({across_srams('ce_in')}),",
        f"  .sram_address({across_srams('addr_in')}),",
        f"  .sram_data({across_srams('rd_out')}),",
        "  .command_clk(u_command_register.clk),",
        "  .command_valid(u_command_register.column_valid),",
        "  .command_kind(u_command_register.kind),",
        "  .command_data(u_command_register.data),",
        f"  .tile_clk({across_tiles(tile_clock)}),",
        f"  .tile_valid({across_tiles(stem + '_valid')}),",
        f"  .tile_kind({across_tiles(stem + '_kind')}),",
        f"  .tile_data({across_tiles(stem + '_data')})",
        ");",
        "",
        "bind ciu_tile ciu_probe_narrow u_probe_narrow (",
        "  .clk(clk),",
        "  .reset(reset),",
        "  .narrow_clk(narrow_clk),",
        "  .entry_valid(u_narrow.entry_valid),",
        "  .entry_context(u_narrow.entry_context),",
        "  .step_limit(u_narrow.step_count),",
        "  .step_valid(u_narrow.valid_0),",
        "  .step_context(u_narrow.context_0),",
        "  .step_finishing(u_narrow.finishing_0)",
        ");",
        "",
        "bind ciu_top ciu_probe_stall u_probe_stall (",
        "  .clk(clk),",
        "  .reset(reset),",
        "  .stall(stall),",
        "  .stall_column(stall_column),",
        "  .column_reset_n(column_reset_n)",
        ");",
    ]
    text = "\n".join(lines) + "\n"

    # Keep the file's date when nothing changed, so the build can be reused
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


# Build the top testbench with the probes bound
def build():
    with open("design.json") as handle:
        design = json.load(handle)
    bindings = os.path.join(arguments.build, "ciu_probe_bind.sv")
    write_bindings(bindings)
    models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".sv"))
    probes = ["tb/ciu_probe_broadcast.sv", "tb/ciu_probe_narrow.sv", "tb/ciu_probe_stall.sv"]
    files = design["files"] + models + design["bench"]["files"] + probes + [bindings]
    binary = os.path.join(arguments.build, "obj", "ciu_tb")
    if not arguments.rebuild and os.path.exists(binary) and os.path.getmtime(binary) > max(os.path.getmtime(name) for name in files):
        print(f"rtl_targets: {binary} is newer than its sources, build skipped", flush=True)
        return True
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(arguments.build, "obj"),
               "-o", "ciu_tb"] + files
    log = os.path.join(arguments.build, "build.log")
    print(f"rtl_targets: building {design['bench']['top']} with the probes in {arguments.build}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        print(f"rtl_targets: cannot run verilator: {error}")
        return False
    if status != 0:
        print(f"rtl_targets: build failed after {time.time() - start:.0f} s, see {log}")
        with open(log) as handle:
            for line in handle:
                if line.startswith("%Error"):
                    print("    " + line.rstrip())
        return False
    print(f"rtl_targets: built in {time.time() - start:.0f} s", flush=True)
    return True


# Run one test and return its log lines
def simulate(name, stall):
    label = f"{name}_stall" if stall else name
    log = os.path.join(arguments.build, f"{label}.log")
    command = [os.path.join(arguments.build, "obj", "ciu_tb"), f"+test={name}", f"+period_ns={PERIOD_NS}"]
    if stall:
        command.append(f"+probe_stall_period={arguments.stall_period}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if not line.startswith("- ") and not line.startswith("PROBE ")]
    passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    print(f"rtl_targets: run {label} {'passed' if passed else 'FAILED'} in {time.time() - start:.1f} s (exit {status}, {log})", flush=True)
    return label, passed, lines


SEGMENT = re.compile(r"PROBE segment (\w+) bank (\d+) first (\d+) read (\d+) read_held (\d+) command (\d+) command_held (\d+)$")
CAPTURE = re.compile(r"PROBE capture tile (\d+) segment (\w+) edge (\d+) held (\d+)$")
TEST = re.compile(r"PROBE test (\S+) context (\d+) steps (\d+) limit (\d+) gap_min (\d+) gap_max (\d+) edges_max (\d+)$")
INJECTED = re.compile(r"PROBE stall (injection every \d+ cycles|injected (\d+) times)$")
COMPARED = re.compile(r"PROBE stall copies compared on (\d+) edges$")
compared = []


# Sort a run's probe lines into segments, captures and tests
def parse(name, lines):
    segments = {}
    captures = {}
    tests = []
    errors = []
    injected = 0
    for line in lines:
        if not line.startswith("PROBE "):
            continue
        match = SEGMENT.match(line)
        if match:
            index = match.group(1)
            if index in segments:
                errors.append(f"segment {index} sent twice")
            segments[index] = {
                "first": int(match.group(3)),
                "read": int(match.group(4)),
                "read_held": int(match.group(5)),
                "command": int(match.group(6)),
                "command_held": int(match.group(7)),
            }
            continue
        match = CAPTURE.match(line)
        if match:
            tile = int(match.group(1))
            key = (match.group(2), tile)
            if key in captures:
                errors.append(f"tile {tile} took segment {match.group(2)} twice")
            captures[key] = (int(match.group(3)), int(match.group(4)))
            continue
        match = TEST.match(line)
        if match:
            tests.append({
                "steps": int(match.group(3)),
                "limit": int(match.group(4)),
                "gap_min": int(match.group(5)),
                "gap_max": int(match.group(6)),
                "edges_max": int(match.group(7)),
            })
            continue
        match = INJECTED.match(line)
        if match:
            if match.group(2):
                injected = int(match.group(2))
            continue
        match = COMPARED.match(line)
        if match:
            compared.append(int(match.group(1)))
            continue
        if line.startswith("PROBE error "):
            errors.append(line[len("PROBE error "):])
            continue
        errors.append(f"unparsed line: {line}")
    print(f"rtl_targets: run {name}: {len(segments)} segments, {len(captures)} tile captures, {len(tests)} narrowing tests, {injected} stalls forced, {len(errors)} probe errors", flush=True)
    for error in errors[:5]:
        print(f"    {error}")
    return segments, captures, tests, errors, injected


# Build, run and gather
if not build():
    judge("build of the probed testbench", "failed", "builds", False)
    runs = {}
else:
    runs = {}
    for name, stall in [(name, False) for name in arguments.runs] + [(name, True) for name in arguments.stall_runs]:
        label, passed, lines = simulate(name, stall)
        judge(f"bench run {label} with the probes bound", "BENCH PASS" if passed else "fails", "BENCH PASS", passed)
        runs[label] = parse(label, lines)

# Broadcast latency per stage, in stall-free cycles and in clock edges
stage_cycles = {stage: [] for stage in PLAN_EDGES}
stage_edges = {stage: [] for stage in PLAN_EDGES}
read_ahead = []
missing = 0
unregistered = 0
probe_errors = 0
segment_total = 0
stalled_segments = 0
for name, (segments, captures, tests, errors, injected) in runs.items():
    probe_errors += len(errors)
    segment_total += len(segments)
    for index, segment in segments.items():
        read_ahead.append(segment["read"] - segment["first"])
        stage_cycles["command register"].append(segment["command_held"] - segment["read_held"])
        stage_edges["command register"].append(segment["command"] - segment["read"])
        for column in range(COLUMNS):
            below = segment["command_held"]
            for row in range(ROWS):
                tile = COLUMNS * row + column
                if (index, tile) not in captures:
                    missing += 1
                    continue
                edge, held = captures[(index, tile)]
                stage_cycles[f"row {row}"].append(held - segment["read_held"])
                stage_edges[f"row {row}"].append(edge - segment["read"])
                if row == ROWS - 1 and column == 0 and edge - segment["read"] > held - segment["read_held"]:
                    stalled_segments += 1

                # Every tile registers its broadcast input, so each row adds at least one cycle
                if held <= below:
                    unregistered += 1
                below = held

judge("probe errors (unmatched reads, windows, entries or stall copies)", probe_errors, "0", probe_errors == 0)
judge("clock edges on which the stall copies were compared", sum(compared), "> 0", sum(compared) > 0)
judge("segments seen at the command register", segment_total, "> 0", segment_total > 0)
for stage, plan in PLAN_EDGES.items():
    cycles = stage_cycles[stage]
    if cycles:
        spread = f"{max(cycles)}" if min(cycles) == max(cycles) else f"{max(cycles)} (least {min(cycles)})"
        judge(f"broadcast read to {stage} (cycles, plan {plan})", spread, f"<= {arguments.broadcast_limit}", max(cycles) <= arguments.broadcast_limit)
    else:
        judge(f"broadcast read to {stage} (cycles, plan {plan})", "none seen", f"<= {arguments.broadcast_limit}", False)
judge("tile captures missing (every segment in all 16 tiles)", missing, "0", missing == 0 and segment_total > 0)
judge("captures not after the stage below (registered hop)", unregistered, "0", unregistered == 0 and segment_total > 0)
if arguments.stall_runs:
    judge("segments whose broadcast a stall crossed", stalled_segments, "> 0", stalled_segments > 0)

# Narrowing step length and steps per test
tests = [test for _, (_, _, run_tests, _, _) in runs.items() for test in run_tests]
stalled_tests = sum(1 for test in tests if test["edges_max"] > test["gap_max"])
gaps = [test["gap_max"] for test in tests if test["gap_max"] > 0]
shortest = [test["gap_min"] for test in tests if test["gap_min"] > 0]
judge("narrowing tests seen", len(tests), "> 0", len(tests) > 0)
if gaps:
    spread = f"{max(gaps)}" if min(shortest) == max(gaps) else f"{max(gaps)} (least {min(shortest)})"
    judge("cycles between two steps of one context", spread, f"<= {arguments.step_limit}", max(gaps) <= arguments.step_limit)
else:
    judge("cycles between two steps of one context", "none seen", f"<= {arguments.step_limit}", False)
for limit in sorted({test["limit"] for test in tests}):
    counts = [test["steps"] for test in tests if test["limit"] == limit]
    wrong = sum(1 for count in counts if count != limit)
    spread = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
    judge(f"steps per test at step limit {limit} ({len(counts)} tests)", spread, f"= {limit}", wrong == 0)
if arguments.stall_runs:
    judge("narrowing tests whose steps a stall crossed", stalled_tests, "> 0", stalled_tests > 0)

# Report the figures
print()
print(f"{'figure':<58} {'measured':>16} {'limit':>10}  result")
for name, value, limit, good in results:
    print(f"{name:<58} {str(value):>16} {limit:>10}  {'PASS' if good else 'FAIL'}")
print()
if read_ahead:
    print(f"rtl_targets: the completing point waits up to {max(read_ahead)} edges in the SRAM output before its slot; the figures count from its last address capture")
edges_seen = [max(values) for values in stage_edges.values() if values]
if edges_seen:
    print(f"rtl_targets: with stall cycles counted, the broadcast takes up to {max(edges_seen)} clock edges")
if gaps:
    print(f"rtl_targets: with stall cycles counted, two steps of one context lie up to {max(test['edges_max'] for test in tests)} clock edges apart")
passed = sum(1 for result in results if result[3])
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
