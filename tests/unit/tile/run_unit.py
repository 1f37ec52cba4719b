#!/usr/bin/env python3
"""Tile unit checks"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "tile" / "unit"
MODEL = ROOT / "model"
THREADS = "4"
BUILD_SUFFIX = ""
READING = "direct"
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_L"

sys.path.insert(0, str(MODEL))


def progress(text):
    print(text, flush=True)


def model_lines(kind, count, seed):
    """Vector lines from the reference model's dump command."""
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    command = [sys.executable, "-m", "ciu_model.vectors", kind, "--count", str(count), "--seed", str(seed)]
    output = subprocess.run(command, check=True, capture_output=True, text=True, env=environment).stdout
    return [line.split() for line in output.splitlines() if line.strip()]


def pack(fields):
    """Concatenate (width, value) pairs, first pair most significant, as a hex line."""
    word = 0
    total = 0
    for width, value in fields:
        word = (word << width) | (value & ((1 << width) - 1))
        total += width
    return format(word, "0{}x".format((total + 3) // 4))


def array(values, width):
    return [(width, value) for value in reversed(values)]


STATUS_DEAD = 0
STATUS_LIVE = 1


def narrow_vectors(path, count, seed, contexts, fault=False):
    """Group tests of equal step limit and tolerance so that they share the loop."""
    lines = model_lines("narrow", count, seed)
    pending = {}
    order = []
    for fields in lines:
        values = [int(field, 16) for field in fields]
        key = (values[11], values[12])
        pending.setdefault(key, []).append(values)
        if len(pending[key]) == contexts:
            order.append(pending.pop(key))
    order.extend(pending.values())

    # The loop exits DEAD only without a candidate, and LIVE for a dead test with a set-aside bound
    counts = {"with a set-aside bound": 0, "dead with a candidate": 0, "dead with u at the clamp": 0,
              "live with the bound's Zmin": 0}
    with open(path, "w") as output:
        for group in order:
            for values in group:
                F = values[0:5]
                Ef = values[5]
                Z = values[6:9]
                Ez = values[9]
                Zlim = values[10]
                step_limit, tolerance, status, a, c, k, found, Fmin, Zmin, u = values[11:21]
                final_F = values[21:26]
                final_Z = values[26:29]
                aside, aside_F, aside_Z = values[29:32]
                exit_status = status
                if status == STATUS_DEAD and found:
                    exit_status = STATUS_LIVE
                if fault and group is order[0] and values is group[0]:
                    exit_status ^= 1
                counts["with a set-aside bound"] += aside
                counts["dead with a candidate"] += int(status == STATUS_DEAD and found)
                counts["dead with u at the clamp"] += int(status == STATUS_DEAD and found and c > a)
                counts["live with the bound's Zmin"] += int(status != STATUS_DEAD and aside and Zmin == aside_Z)
                fields = [(4, len(group)), (4, step_limit), (16, tolerance)]
                fields += array(F, 28) + array(Z, 28) + [(8, Ef), (8, Ez), (28, Zlim)]
                fields += [(2, exit_status), (1, int(status != STATUS_DEAD))]
                fields += [(17, a), (17, c), (4, k), (28, Fmin), (28, Zmin), (16, u)]
                fields += array(final_F, 28) + array(final_Z, 28)
                fields += [(1, aside), (28, aside_F), (28, aside_Z)]
                output.write(pack(fields) + "\n")
    progress("narrow: " + ", ".join(f"{number} {name}" for name, number in counts.items()))
    return len(lines)


def block_vectors(path, count, seed, fault=False):
    """Block lines for f; z and Zlim, with its radius allowance, from the model's own functions."""
    from ciu_model import fp32
    from ciu_model import front_end

    lines = model_lines("block", count, seed)
    powers = set()
    with open(path, "w") as output:
        for number, fields in enumerate(lines):
            values = [int(field, 16) for field in fields]
            f = values[0:5]
            Ef = values[5]
            F = values[6:11]
            Er = values[11]
            z = [f[(number + offset) % 5] for offset in range(3)]
            Ez, Z = fp32.block_convert(z)
            zmax = f[(number + 3) % 5] & 0x7FFFFFFF
            Zlim = front_end.z_limit(zmax, Ez, Er)
            powers.add(front_end.radius_allowance(Er, Ez))
            if fault and number == 0:
                Ef ^= 1
            record = array(f, 32) + array(z, 32) + [(32, zmax), (8, Er), (8, Ef), (8, Ez), (28, Zlim)]
            record += array(F, 28) + array(Z, 28)
            output.write(pack(record) + "\n")
    progress(f"block: {len(powers)} of the 29 radius allowances (2^0 to 2^27 and none) drawn")
    return len(lines)


KIND_RAY = 1
KIND_PASS_START = 2
KIND_SEGMENT = 3
KIND_FIRST_SEGMENT = 4
KIND_PASS_END = 5


def curl_strands(rng, rays):
    """Two segments per ray that turn back around it, so that most tests set a half aside."""
    from ciu_model import accuracy

    return [accuracy.curl_strand(rng, ray) for ray in rays for _ in range(2)]


def tile_script(script_path, expected_path, seed, contexts, passes, segments_per_pass, setup_cycles, step_limits,
                fault=False, strand_maker=None):
    """Commands of a few passes on one tile and the records the model gives for them."""
    import random
    from ciu_model import geometry
    from ciu_model import unit

    rng = random.Random(seed)
    steps = []
    records = []
    forwards = 0
    ray_id = 0

    def command(kind, data):
        steps.append([(4, 1), (4, kind), (32, 0), (416, data)])

    def wait(cycles, slots=0):
        """Wait a number of slots, whose length the bench takes from the package, plus some cycles."""
        steps.append([(4, 2), (4, slots), (32, cycles), (416, 0)])

    def drain(count):
        steps.append([(4, 3), (4, 0), (32, count), (416, 0)])

    for number in range(passes):
        step_limit = rng.choice(step_limits)
        tolerance = rng.choice((0, 0, 64, 1024))
        size = contexts if number % 2 == 0 else rng.randint(1, contexts)
        rays = geometry.random_rays(rng, size, first_id=ray_id)
        ray_id += size
        for ray in rays:
            command(KIND_RAY, ray.word())

        # One ray too many is forwarded north
        if number == 0:
            extra = geometry.random_rays(rng, 1, first_id=0xEEEE)[0]
            command(KIND_RAY, extra.word())
            forwards += 1
        wait(setup_cycles * size)

        if strand_maker:
            strands = strand_maker(rng, rays)
        else:
            strands = geometry.strands_for_rays(rng, rays, 8, hit_share=0.6, points=(3, 6))
        stream = geometry.fill_banks(strands)
        segment_list = unit.segments(stream[:unit.BANK_POINTS], number * unit.BANK_POINTS)[:segments_per_pass]
        command(KIND_PASS_START, step_limit | (tolerance << 4))
        wait(3)
        for segment in segment_list:
            data = segment.index << 384
            for point_number, point in enumerate(segment.window):
                for component, value in enumerate(point):
                    data |= value << (128 * point_number + 32 * component)
            command(KIND_FIRST_SEGMENT if segment.first else KIND_SEGMENT, data)
            wait(-1, slots=1)
        command(KIND_PASS_END, 0)
        wait(16, slots=3)

        for record in unit.run_pass(segment_list, rays, step_limit, tolerance):
            records.append(record.word())
        drain(len(records))

    if fault:
        records[0] ^= 1 << 48
    with open(script_path, "w") as output:
        for fields in steps:
            output.write(pack(fields) + "\n")
    with open(expected_path, "w") as output:
        for word in records:
            output.write(format(word, "024x") + "\n")
    hits = sum(1 for word in records if (word >> 16) & 0xFFFFFFFF != 0xFFFFFFFF)
    return len(steps), len(records), hits, forwards


TILE_SOURCES = [
    "rtl/ciu_fp_pkg.sv", "rtl/ciu_pkg.sv", "rtl/ciu_fp_leading_zeros.sv", "rtl/ciu_fp_add.sv", "rtl/ciu_fp_mul.sv",
    "rtl/ciu_fp_iter.sv", "rtl/ciu_dot3.sv", "rtl/ciu_ray_setup.sv", "rtl/ciu_front_end.sv", "rtl/ciu_clock_gate.sv",
    "tb/models/ICGx1_ASAP7_75t_L.sv", "rtl/ciu_tile_broadcast.sv", "rtl/ciu_slot_control.sv", "rtl/ciu_contexts.sv",
    "rtl/ciu_coefficient_buffer.sv", "rtl/ciu_block_convert.sv", "rtl/ciu_narrow_divide.sv", "rtl/ciu_narrow.sv",
    "rtl/ciu_isqrt.sv", "rtl/ciu_retire.sv", "rtl/ciu_hit_arbiter.sv", "rtl/ciu_tile.sv",
]


def package_contexts():
    text = (ROOT / "rtl" / "ciu_pkg.sv").read_text()
    match = re.search(r"NUM_CONTEXTS\s*=\s*(\d+)", text)
    return int(match.group(1))


def variant_package(contexts):
    """A copy of the package with another context count, under build/."""
    text = (ROOT / "rtl" / "ciu_pkg.sv").read_text()
    text = re.sub(r"NUM_CONTEXTS\s*=\s*\d+", f"NUM_CONTEXTS = {contexts}", text)
    path = BUILD / f"contexts_{contexts}" / "ciu_pkg.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return str(path)


def read_unit(name, packages, sources, unit, keep_hierarchy=False):
    """Sources of one unit for the bench, either as written or as Yosys reads them."""
    if READING == "direct":
        return packages + sources
    directory = BUILD / "yosys"
    directory.mkdir(parents=True, exist_ok=True)
    written = directory / f"{name}{BUILD_SUFFIX}.v"
    log = directory / f"{name}{BUILD_SUFFIX}.log"
    if written.exists():
        written.unlink()
    models = [source for source in sources if source.startswith("tb/models/")]
    options = ["--blackboxed-module", CLOCK_GATE_CELL]
    if keep_hierarchy:
        options.append("--keep-hierarchy")
    files = [str(ROOT / source) for source in packages + sources]

    # Map the muxes that write_verilog would leave as cell instances
    script = (f"read_slang {' '.join(options)} {' '.join(files)} --top {unit}; hierarchy -top {unit}; proc; "
              f"opt_clean; pmuxtree; bwmuxmap; write_verilog -noattr {written}")
    progress(f"{name}: writing {unit} as Yosys reads it")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    except OSError as error:
        progress(f"{name}: yosys did not run ({error})")
        return None
    if result.returncode != 0 or not written.exists():
        progress(f"{name}: yosys failed, see {log}")
        return None
    return packages + models + [str(written)]


def build(name, sources, top):
    if sources is None:
        return None
    directory = BUILD / name
    if BUILD_SUFFIX:
        directory = BUILD / (name + BUILD_SUFFIX)
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", THREADS,
               "--top-module", top, "-Mdir", str(directory), "-o", top]
    command += [str(ROOT / source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        progress(result.stdout + result.stderr)
        return None
    return directory / top


def run(binary, arguments):
    result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True, timeout=300)
    text = result.stdout + result.stderr
    for line in text.splitlines():
        if not line.startswith("RESULT"):
            progress("  " + line)
    passed = "RESULT PASS" in text and "RESULT FAIL" not in text and result.returncode == 0
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--contexts", type=int, default=None, help="build with another NUM_CONTEXTS")
    parser.add_argument("--step-limits", type=int, nargs="*", default=None, help="step limits of the tile checks")
    parser.add_argument("--fault", action="store_true", help="corrupt one expected value in every check")
    parser.add_argument("--build", default=None, help="build folder, default build/tile/unit")
    parser.add_argument("--reading", choices=["direct", "yosys"], default="direct",
                        help="simulate the RTL as written, or as Yosys (read_slang) writes it back")
    options = parser.parse_args()
    global BUILD
    global READING
    READING = options.reading
    if options.build:
        BUILD = Path(options.build).resolve()
    BUILD.mkdir(parents=True, exist_ok=True)

    contexts = package_contexts()
    sources_package = "rtl/ciu_pkg.sv"
    if options.contexts:
        contexts = options.contexts
        sources_package = variant_package(contexts)
    progress(f"NUM_CONTEXTS {contexts}, {READING} reading")
    global BUILD_SUFFIX
    BUILD_SUFFIX = f"_{contexts}"
    if READING == "yosys":
        BUILD_SUFFIX += "_yosys"
    packages = ["rtl/ciu_fp_pkg.sv", sources_package]
    checks = []

    # Narrowing loop
    def narrow_check():
        path = BUILD / "narrow.hex"
        number = narrow_vectors(path, options.count, options.seed, contexts, options.fault)
        progress(f"narrow: {number} model vectors in {path}")
        sources = read_unit("narrow", packages, ["rtl/ciu_clock_gate.sv", "tb/models/ICGx1_ASAP7_75t_L.sv",
                                                 "rtl/ciu_narrow_divide.sv", "rtl/ciu_narrow.sv"], "ciu_narrow")
        binary = build("narrow", sources and sources + ["tests/unit/tile/narrow_tb.sv"], "narrow_tb")
        return binary is not None and run(binary, [f"+vectors={path}", f"+count={number}"])
    checks.append(("narrow", narrow_check))

    # Block conversion
    def block_check():
        path = BUILD / "block.hex"
        number = block_vectors(path, options.count, options.seed, options.fault)
        progress(f"block: {number} model vectors in {path}")
        sources = read_unit("block", packages, ["rtl/ciu_block_convert.sv"], "ciu_block_convert")
        binary = build("block", sources and sources + ["tests/unit/tile/block_tb.sv"], "block_tb")
        return binary is not None and run(binary, [f"+vectors={path}", f"+count={number}"])
    checks.append(("block", block_check))

    # Retire
    def retire_check():
        path = BUILD / "retire.hex"
        lines = model_lines("retire", options.count, options.seed)
        with open(path, "w") as output:
            for number, fields in enumerate(lines):
                values = [int(field, 16) for field in fields]
                if options.fault and number == 0:
                    values[9] ^= 1
                widths = [28, 8, 28, 8, 32, 32, 32, 32, 32, 32, 4]
                output.write(pack(list(zip(widths, values))) + "\n")
        negative = sum(1 for fields in lines if int(fields[8], 16) >> 31)
        progress(f"retire: {len(lines)} model vectors in {path}, {negative} with a negative ts")
        sources = read_unit("retire", packages, ["rtl/ciu_fp_leading_zeros.sv", "rtl/ciu_fp_add.sv", "rtl/ciu_fp_mul.sv",
                                                 "rtl/ciu_isqrt.sv", "rtl/ciu_retire.sv"], "ciu_retire")
        binary = build("retire", sources and sources + ["tests/unit/tile/retire_tb.sv"], "retire_tb")
        return binary is not None and run(binary, [f"+vectors={path}", f"+count={len(lines)}"])
    checks.append(("retire", retire_check))

    # Whole tile against the model's passes
    tile_binary = {}

    def tile_check(name, seed, passes, segments, stall, ready, inject, step_limits, strand_maker=None):
        def check():
            script = BUILD / f"{name}_script.hex"
            expected = BUILD / f"{name}_expected.hex"
            steps, records, hits, forwards = tile_script(script, expected, seed, contexts, passes, segments, 320,
                                                             options.step_limits or step_limits,
                                                             options.fault, strand_maker)
            progress(f"{name}: {passes} passes, {records} records ({hits} hits) from the model")
            if "binary" not in tile_binary:
                # Keep the hierarchy, because the bench watches signals inside the units
                sources = read_unit("tile", packages, TILE_SOURCES[2:], "ciu_tile", keep_hierarchy=True)
                tile_binary["binary"] = build("tile", sources and sources + ["tests/unit/tile/tile_tb.sv"], "tile_tb")
            binary = tile_binary["binary"]
            arguments = [f"+script={script}", f"+steps={steps}", f"+expected={expected}", f"+records={records}",
                         f"+forwards={forwards}", f"+stall={stall}", f"+ready={ready}", f"+inject={inject}"]
            return binary is not None and run(binary, arguments)
        return check

    checks.append(("tile", tile_check("tile", options.seed, 3, 6, 0, 100, 0, (10, 12, 15))))
    checks.append(("tile_stall", tile_check("tile_stall", options.seed + 1, 3, 6, 20, 60, 12, (10, 15))))
    checks.append(("tile_short", tile_check("tile_short", options.seed + 2, 3, 6, 0, 100, 0, (1, 3, 8))))
    checks.append(("tile_curl", tile_check("tile_curl", options.seed + 3, 3, 2 * contexts, 0, 100, 0, (8, 8, 15),
                                           curl_strands)))

    passed = 0
    failed = 0
    for name, check in checks:
        if options.only and name not in options.only:
            continue
        progress(f"running {name}")
        if check():
            progress(f"{name}: passed")
            passed += 1
        else:
            progress(f"{name}: FAILED")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
