#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_checks
rm -rf "$log_dir/status"
mkdir -p "$log_dir/status"
step_prefix=signoff
source checks/steps.sh

# Pass a level only on SIGNOFF PASS
signoff_level() {
    signoff run "signoff/$1.toml" -j "${SIGNOFF_JOBS:-8}" --record
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$1/report.json"
}

# Sign off the tile first, since the top's run needs its result
run_step tile_signoff 300 signoff_level ciu_tile
run_step top_signoff 600 signoff_level ciu_top

# Time stall and broadcast paths flat, and measure skew
run_step flat_timing_SS 60 env CORNER=SS sta -no_splash -threads 4 -exit checks/flat_timing.tcl
run_step flat_timing_FF 60 env CORNER=FF sta -no_splash -threads 4 -exit checks/flat_timing.tcl
run_step clock_skew_SS 60 env CORNER=SS sta -no_splash -threads 4 -exit checks/clock_skew.tcl
run_step clock_skew_FF 60 env CORNER=FF sta -no_splash -threads 4 -exit checks/clock_skew.tcl

# Check utilization and SLVT share
run_step targets_tile 10 openroad -python -exit checks/targets.py --database build/ciu_tile/final.odb
run_step targets_top 10 openroad -python -exit checks/targets.py --database build/ciu_top/final.odb

# Shift through every chain, and refuse a broken chain
run_step scan_shift 90 python3 checks/scan_shift.py --level ciu_top --stage final
run_step scan_shift_broken 90 bash -c '
    python3 checks/scan_shift.py --level ciu_top --stage final --broken > build/signoff_checks/scan_broken.out 2>&1
    test $? -eq 1 && grep -q "FAIL scan_out\[1\] (ciu_top chain 1" build/signoff_checks/scan_broken.out'

# Simulate four-state reset, and refuse a missing reset
run_step four_state 60 python3 checks/four_state.py --views netlist --top-netlist build/ciu_top/final.v --tile-netlist build/ciu_tile/final.v
run_step four_state_no_bus_reset 30 bash -c '
    python3 checks/four_state.py --views rtl --rtl-reader yosys --case tests/cases/four_state_no_bus_reset.args > build/signoff_checks/four_state_case.out 2>&1
    test $? -eq 1 && grep -q "FAIL rtl power_up hreadyout unknown" build/signoff_checks/four_state_case.out'

# Measure broadcast latency and narrowing step
run_step rtl_targets 30 python3 checks/rtl_targets.py --build build/signoff_checks/rtl_targets --rebuild

count_steps 13
