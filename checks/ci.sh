#!/usr/bin/env bash
# Continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir/status"
mkdir -p "$log_dir/status"

# Run one step with a time limit, log it and record its result
run_step() {
    local name=$1
    local minutes=$2
    shift 2
    local start=$SECONDS
    echo "ci: $name ..."
    if timeout --kill-after=60 "$((minutes * 60))" "$@" >"$log_dir/$name.log" 2>&1; then
        echo passed >"$log_dir/status/$name"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo failed >"$log_dir/status/$name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, see $log_dir/$name.log"
        tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Function lane: model, RTL, benches and mutants
function_lane() {
    run_step model 10 python3 -m unittest discover -s model/tests -t model
    run_step tile_yosys_reading 30 python3 tests/unit/tile/run_unit.py --reading yosys --only narrow block retire --build build/ci/unit_yosys
    run_step tile_function 60 signoff run signoff/ciu_tile.toml -j 4 --only lock,design,bench,mutants --out build/ci/signoff/tile_function
    run_step top_function 90 signoff run signoff/ciu_top.toml -j 4 --only lock,design,bench,mutants --out build/ci/signoff/top_function
}

# Flow lane: tile through global placement, early checks, floorplan checks
flow_lane() {
    run_step tile_placement 60 make gpl-tile
    run_step tile_early 20 signoff run signoff/ciu_tile.toml -j 2 --early build/ciu_tile/global_place.odb --out build/ci/signoff/tile_early
    run_step top_synthesis 60 make synth-top
    run_step top_early 30 signoff run signoff/ciu_top.toml -j 2 --early build/ciu_top/synth.v --out build/ci/signoff/top_early
    run_step tile_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_tile --database build/ciu_tile/global_place.odb
    run_step top_grid_build 90 make build/ciu_top/pdn.odb
    run_step top_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_top --database build/ciu_top/pdn.odb --floorplan-only

    # Refuse wrong settings
    run_step floorplan_wrong_settings 10 bash -c '
        openroad -python -exit checks/check_floorplan.py --level ciu_tile --database build/ciu_tile/global_place.odb \
            --makefile tests/cases/floorplan_wrong_settings.mk > build/ci/floorplan_wrong_settings.out 2>&1
        status=$?
        cat build/ci/floorplan_wrong_settings.out
        test "$status" -eq 1 &&
        grep -q "FAIL settings/channel" build/ci/floorplan_wrong_settings.out &&
        grep -q "FAIL settings/aspect" build/ci/floorplan_wrong_settings.out &&
        grep -q "FAIL settings/orientations" build/ci/floorplan_wrong_settings.out'
}

# Run the lanes side by side; CI_LANES picks some of them
lanes=${CI_LANES:-function flow}
expected=0
pids=()
for lane in $lanes; do
    case $lane in
        function) expected=$((expected + 4)) ;;
        flow) expected=$((expected + 8)) ;;
        *) echo "ci: unknown lane $lane"; exit 1 ;;
    esac
    "${lane}_lane" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Count the steps
passed=$(grep -lx passed "$log_dir"/status/* 2>/dev/null | wc -l)
failed=$(grep -lx failed "$log_dir"/status/* 2>/dev/null | wc -l)
if [ "$((passed + failed))" -ne "$expected" ]; then
    echo "ci: $((passed + failed)) of $expected steps reported a result"
    failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    exit 1
fi
