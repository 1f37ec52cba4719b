#!/usr/bin/env bash
# Continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir/status"
mkdir -p "$log_dir/status"

step_prefix=ci
source checks/steps.sh

# Function lane: model, RTL, benches, coverage, mutants and RTL targets
# The top's function checks take the longest (1,302 s of a 1,705 s run of
# commit 9983452, after the tile's), so they run beside the rest of the lane
function_lane() {
    run_step top_function 90 signoff run signoff/ciu_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/signoff/top_function &
    local top_pid=$!
    run_step model 10 python3 -m unittest discover -s model/tests -t model
    run_step tile_yosys_reading 30 python3 tests/unit/tile/run_unit.py --reading yosys --only narrow block retire --build build/ci/unit_yosys
    run_step tile_function 60 signoff run signoff/ciu_tile.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff/tile_function
    run_step rtl_targets 20 python3 checks/rtl_targets.py --build build/ci/rtl_targets --rebuild

    # Refuse a tightened limit, reusing the build of the step before
    run_step rtl_targets_tight_limit 10 bash -c '
        python3 checks/rtl_targets.py --build build/ci/rtl_targets --runs workload --stall-runs \
            --broadcast-limit 4 --step-limit 7 > build/ci/rtl_targets_tight_limit.out 2>&1
        status=$?
        cat build/ci/rtl_targets_tight_limit.out
        test "$status" -eq 1 &&
        grep -q "broadcast read to row 3 .* FAIL$" build/ci/rtl_targets_tight_limit.out &&
        grep -q "cycles between two steps of one context .* FAIL$" build/ci/rtl_targets_tight_limit.out &&
        grep -q "^[0-9]* passed, 2 failed$" build/ci/rtl_targets_tight_limit.out'
    wait "$top_pid"
}

# Flow lane: tile through global placement, early checks, floorplan checks
flow_lane() {
    run_step tile_placement 60 make gpl-tile
    run_step tile_early 20 signoff run signoff/ciu_tile.toml -j 2 --early build/ciu_tile/global_place.odb --out build/ci/signoff/tile_early
    run_step top_synthesis 60 make synth-top
    run_step top_early 30 signoff run signoff/ciu_top.toml -j 2 --early build/ciu_top/synth.v --out build/ci/signoff/top_early
    run_step tile_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_tile --database build/ciu_tile/global_place.odb
    run_step top_grid_build 30 make TILE_VIEWS=build/ciu_tile/early build/ciu_top/pdn.odb
    run_step top_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_top --database build/ciu_top/pdn.odb --floorplan-only

    # Refuse a grid with a rail that no via stack feeds
    run_step rail_vias_unfed 10 bash -c '
        BUILD_DIR=build/ciu_top OUT_DIR=build/ci openroad -python -exit tests/cases/rail_vias_unfed.py || exit 2
        BUILD_DIR=build/ci RAIL_STAGE=rail_unfed openroad -python -exit flow/rail_vias.py > build/ci/rail_vias_unfed.out 2>&1
        status=$?
        cat build/ci/rail_vias_unfed.out
        test "$status" -eq 1 && grep -q "^rail_vias: FAIL, 1 rail segments" build/ci/rail_vias_unfed.out'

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
        function) expected=$((expected + 6)) ;;
        flow) expected=$((expected + 9)) ;;
        *) echo "ci: unknown lane $lane"; exit 1 ;;
    esac
    "${lane}_lane" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Count the steps
count_steps "$expected"
