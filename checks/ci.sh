#!/usr/bin/env bash
# Continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

# Run one step with a time limit, log it and count it
run_step() {
    local name=$1
    local minutes=$2
    shift 2
    local start=$SECONDS
    echo "ci: $name ..."
    if timeout --kill-after=60 "$((minutes * 60))" "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $((SECONDS - start)) s, see $log_dir/$name.log"
        tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Reference model
run_step model 10 python3 -m unittest discover -s model/tests -t model

# RTL and bench on both levels
run_step tile_function 60 signoff run signoff/ciu_tile.toml -j 4 --only lock,design,bench --out build/ci/signoff/tile_function
run_step top_function 60 signoff run signoff/ciu_top.toml -j 4 --only lock,design,bench --out build/ci/signoff/top_function

# Tile through global placement
run_step tile_placement 60 make gpl-tile

# Constraints and taps before routing
run_step tile_early 20 signoff run signoff/ciu_tile.toml -j 4 --early build/ciu_tile/global_place.odb --out build/ci/signoff/tile_early
run_step top_synthesis 60 make synth-top
run_step top_early 30 signoff run signoff/ciu_top.toml -j 4 --early build/ciu_top/synth.v --out build/ci/signoff/top_early

# Floorplan and scan targets
run_step tile_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_tile --database build/ciu_tile/global_place.odb
run_step top_grid_build 60 make build/ciu_top/pdn.odb
run_step top_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_top --database build/ciu_top/pdn.odb --floorplan-only

# The floorplan check must refuse wrong settings
run_step floorplan_wrong_settings 10 bash -c '
    openroad -python -exit checks/check_floorplan.py --level ciu_tile --database build/ciu_tile/global_place.odb \
        --makefile tests/cases/floorplan_wrong_settings.mk > build/ci/floorplan_wrong_settings.out 2>&1
    status=$?
    cat build/ci/floorplan_wrong_settings.out
    test "$status" -eq 1 &&
    grep -q "FAIL settings/channel" build/ci/floorplan_wrong_settings.out &&
    grep -q "FAIL settings/aspect" build/ci/floorplan_wrong_settings.out &&
    grep -q "FAIL settings/orientations" build/ci/floorplan_wrong_settings.out'

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    exit 1
fi
