#!/usr/bin/env python3
"""FP unit tests"""

import argparse
import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "fp", "unit")

RTL = [
    "rtl/ciu_pkg.sv",
    "rtl/ciu_fp_pkg.sv",
    "rtl/ciu_fp_leading_zeros.sv",
    "rtl/ciu_fp_add.sv",
    "rtl/ciu_fp_mul.sv",
    "rtl/ciu_fp_iter.sv",
    "rtl/ciu_dot3.sv",
    "rtl/ciu_ray_setup.sv",
    "rtl/ciu_front_end.sv",
]

# Bench name, top module, parameters
BENCHES = {
    "adder": ("fp_pipeline_tb", {"UNIT": 0}),
    "multiplier": ("fp_pipeline_tb", {"UNIT": 1}),
    "dot3": ("dot3_tb", {}),
    "iterative": ("fp_iter_tb", {}),
    "ray_setup": ("ray_setup_tb", {}),
    "front_end_3": ("front_end_tb", {"CONTEXTS": 3}),
    "front_end_4": ("front_end_tb", {"CONTEXTS": 4}),
    "front_end_5": ("front_end_tb", {"CONTEXTS": 5}),
    "front_end_6": ("front_end_tb", {"CONTEXTS": 6}),
}

# Test name, bench, vector kind, count, extra plusargs
TESTS = [
    ("fp_add", "adder", "fp_add", 100000, []),
    ("fp_mul", "multiplier", "fp_mul", 100000, []),
    ("dot3", "dot3", "dot3", 50000, []),
    ("iterative_add", "iterative", "fp_add", 20000, ["+operation=0"]),
    ("iterative_mul", "iterative", "fp_mul", 20000, ["+operation=1"]),
    ("iterative_div", "iterative", "fp_div", 20000, ["+operation=2"]),
    ("iterative_sqrt", "iterative", "fp_sqrt", 20000, ["+operation=3"]),
    ("ray_setup", "ray_setup", "ray_setup", 2000, []),
    ("front_end_3", "front_end_3", "front_end", 600, ["+contexts=3"]),
    ("front_end_4", "front_end_4", "front_end", 800, ["+contexts=4"]),
    ("front_end_5", "front_end_5", "front_end", 1000, ["+contexts=5"]),
    ("front_end_6", "front_end_6", "front_end", 1200, ["+contexts=6"]),
]


def say(text):
    print(text, flush=True)


def model_serves(kind):
    """Ask the model for one vector of the kind."""
    command = [sys.executable, "-m", "ciu_model.vectors", kind, "--count", "1", "--seed", "1"]
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    try:
        finished = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return False
    return finished.returncode == 0 and finished.stdout.strip() != ""


def write_vectors(kind, count, seed, source, path):
    if source == "model":
        command = [sys.executable, "-m", "ciu_model.vectors", kind, "--count", str(count), "--seed", str(seed)]
        environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    else:
        command = [sys.executable, os.path.join(HERE, "vectors.py"), kind, "--count", str(count), "--seed", str(seed)]
        environment = dict(os.environ)
    with open(path, "w") as output:
        finished = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.PIPE, text=True)
    if finished.returncode != 0:
        raise RuntimeError(f"vector command failed: {finished.stderr.strip()[-400:]}")
    with open(path) as written:
        lines = sum(1 for line in written if line.strip())
    if lines != count:
        raise RuntimeError(f"expected {count} vectors, got {lines}")


# Kinds whose lines hold only FP32 fields, the last one the result
PLAIN_KINDS = ("fp_add", "fp_mul", "fp_div", "fp_sqrt", "dot3")


def drop_outside_domain(kind, path):
    """Remove lines with an infinite or NaN input, or a NaN result.

    Such operations are outside the domain of the number formats, so the
    result of the RTL is unspecified there."""
    if kind not in PLAIN_KINDS:
        return 0
    with open(path) as written:
        lines = [line for line in written if line.strip()]
    kept = []
    for line in lines:
        fields = [int(field, 16) for field in line.split()]
        special = [((value >> 23) & 0xFF) == 0xFF for value in fields]
        not_a_number = special[-1] and (fields[-1] & 0x7FFFFF) != 0
        if not any(special[:-1]) and not not_a_number:
            kept.append(line)
    with open(path, "w") as output:
        output.writelines(kept)
    return len(lines) - len(kept)


def write_front_end_slots(path, contexts, seed):
    """Turn front end vectors into slots of several contexts sharing a window.

    Context s mod N of slot s gets the frame of line s and must give that
    line's coefficients. The other contexts get frames of other lines, and
    their coefficients come from the unit reference, which must first agree
    with every line of the file."""
    sys.path.insert(0, HERE)
    import reference

    with open(path) as written:
        lines = [[int(field, 16) for field in line.split()] for line in written if line.strip()]
    for number, fields in enumerate(lines):
        if len(fields) != 32:
            raise RuntimeError(f"front end line {number} has {len(fields)} fields")
        points = [fields[0:4], fields[4:8], fields[8:12]]
        frame = [fields[12:15], fields[15:18], fields[18:21], fields[21:24]]
        if reference.front_end(points, frame) != fields[24:32]:
            raise RuntimeError(f"unit reference disagrees with front end line {number}")
    generator = random.Random(seed)
    with open(path, "w") as output:
        for slot, fields in enumerate(lines):
            matched = slot % contexts
            active = generator.getrandbits(contexts) | (1 << matched)
            points = [fields[0:4], fields[4:8], fields[8:12]]
            frames = []
            expected = []
            for context in range(contexts):
                source = lines[slot if context == matched else generator.randrange(len(lines))]
                frames += source[12:24]
                frame = [source[12:15], source[15:18], source[18:21], source[21:24]]
                expected += fields[24:32] if context == matched else reference.front_end(points, frame)
            values = fields[0:12] + frames + expected
            output.write(f"{active:02x} " + " ".join(f"{value:08x}" for value in values) + "\n")


def corrupt(kind, path, contexts):
    """Flip one bit of one expected value, which every bench must catch."""
    with open(path) as written:
        lines = [line.split() for line in written if line.strip()]
    number = len(lines) // 2
    field = len(lines[number]) - 1
    if kind == "front_end":
        field = 13 + 12 * contexts + 8 * (number % contexts)
    lines[number][field] = f"{int(lines[number][field], 16) ^ 1:08x}"
    with open(path, "w") as output:
        output.writelines(" ".join(line) + "\n" for line in lines)
    return number


def build(bench, log):
    top, parameters = BENCHES[bench]
    directory = os.path.join(BUILD, "obj_" + bench)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", top, "-Mdir", directory]
    command += [f"-G{name}={value}" for name, value in parameters.items()]
    command += [os.path.join(ROOT, path) for path in RTL if os.path.exists(os.path.join(ROOT, path))]
    command += [os.path.join(HERE, top + ".sv")]
    with open(log, "w") as output:
        finished = subprocess.run(command, cwd=BUILD, stdout=output, stderr=subprocess.STDOUT)
    if finished.returncode != 0:
        raise RuntimeError(f"build failed, see {log}")
    return os.path.join(directory, "V" + top)


def run_bench(executable, vectors, plusargs, log):
    command = [executable, f"+vectors={vectors}"] + plusargs
    with open(log, "w") as output:
        try:
            subprocess.run(command, cwd=BUILD, stdout=output, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            return False, "time-out"
    with open(log) as written:
        lines = [line.strip() for line in written if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        return False, "no verdict"
    if any(line.startswith("BENCH FAIL") for line in verdicts) or not verdicts[-1].startswith("BENCH PASS"):
        return False, verdicts[-1]
    return True, verdicts[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", choices=["auto", "model", "reference"], default="auto")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0, help="multiply every vector count")
    parser.add_argument("--only", nargs="*", help="test names to run")
    parser.add_argument("--corrupt", action="store_true", help="corrupt one expected value in every vector file")
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    executables = {}
    passed = 0
    failed = 0
    for name, bench, kind, count, plusargs in TESTS:
        if arguments.only and name not in arguments.only:
            continue
        started = time.time()
        count = max(1, int(count * arguments.scale))
        source = arguments.source
        if source == "auto":
            source = "model" if model_serves(kind) else "reference"
        log = os.path.join(BUILD, name + ".log")
        vectors = os.path.join(BUILD, f"{name}_{source}_{arguments.seed}.txt")
        say(f"{name}: {count} {kind} vectors from the {source}, seed {arguments.seed}")
        try:
            write_vectors(kind, count, arguments.seed, source, vectors)
            dropped = drop_outside_domain(kind, vectors)
            if kind == "front_end":
                write_front_end_slots(vectors, BENCHES[bench][1]["CONTEXTS"], arguments.seed)
            if arguments.corrupt:
                number = corrupt(kind, vectors, BENCHES[bench][1].get("CONTEXTS", 1))
                say(f"{name}: expected value of line {number} corrupted, the bench must fail")
            if dropped:
                say(f"{name}: dropped {dropped} vectors outside the domain")
            if bench not in executables:
                say(f"{name}: building {bench}")
                executables[bench] = build(bench, os.path.join(BUILD, "build_" + bench + ".log"))
            success, verdict = run_bench(executables[bench], vectors, plusargs, log)
        except (RuntimeError, OSError) as error:
            success, verdict = False, str(error)
        seconds = time.time() - started
        if success:
            passed += 1
            say(f"{name}: pass ({verdict}, {seconds:.0f} s)")
        else:
            failed += 1
            say(f"{name}: FAIL ({verdict}, log {log})")
    say(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
