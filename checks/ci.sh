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
function_lane() {
    # Start the top's mutants first, beside the rest of the lane. Of their
    # 2,021 s (commit ca6f02e, on 4 cores), 1,335 s go to one Yosys process
    # that models the flat design for the equivalence proofs, and no mutant
    # runs before it ends. The draws then run on 8 cores, which the other
    # steps have freed by then. The Yosys process takes about 24 GB, so CI
    # can't run beside a detailed route of the tile.
    run_step top_mutants 90 signoff run signoff/ciu_top.toml -j 8 --only mutants --out build/ci/signoff/top_mutants &
    local mutants_pid=$!

    run_step model 10 python3 -m unittest discover -s model/tests -t model
    run_step tile_yosys_reading 30 python3 tests/unit/tile/run_unit.py --reading yosys --only narrow block retire --build build/ci/unit_yosys
    run_step tile_function 60 signoff run signoff/ciu_tile.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff/tile_function
    run_step top_function 30 signoff run signoff/ciu_top.toml -j 4 --only lock,design,bench,coverage --out build/ci/signoff/top_function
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
    wait "$mutants_pid"
}

# Top synthesis and its early checks, which need nothing of the tile
top_netlist() {
    run_step top_synthesis 60 make synth-top
    run_step top_early 30 signoff run signoff/ciu_top.toml -j 2 --early build/ciu_top/synth.v --out build/ci/signoff/top_early
}

# Flow lane: tile through global placement, early checks, floorplan checks
flow_lane() {
    # Unpack the kit's libraries once, since both syntheses start from them
    run_step kit_libraries 10 make build/lib/.unpacked_SS_TT_FF

    # Synthesize the top beside the tile's placement
    top_netlist &
    local top_pid=$!
    run_step tile_placement 60 make gpl-tile

    # Check the tile's placement
    run_step tile_early 20 signoff run signoff/ciu_tile.toml -j 2 --early build/ciu_tile/global_place.odb --out build/ci/signoff/tile_early &
    run_step tile_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_tile --database build/ciu_tile/global_place.odb &

    # Refuse wrong settings
    run_step floorplan_wrong_settings 10 bash -c '
        openroad -python -exit checks/check_floorplan.py --level ciu_tile --database build/ciu_tile/global_place.odb \
            --makefile tests/cases/floorplan_wrong_settings.mk > build/ci/floorplan_wrong_settings.out 2>&1
        status=$?
        cat build/ci/floorplan_wrong_settings.out
        test "$status" -eq 1 &&
        grep -q "FAIL settings/channel" build/ci/floorplan_wrong_settings.out &&
        grep -q "FAIL settings/aspect" build/ci/floorplan_wrong_settings.out &&
        grep -q "FAIL settings/orientations" build/ci/floorplan_wrong_settings.out' &

    # Build the top's grid on the tile's early views and the top's netlist
    wait "$top_pid"
    run_step top_grid_build 30 make TILE_VIEWS=build/ciu_tile/early build/ciu_top/pdn.odb
    run_step top_floorplan 10 openroad -python -exit checks/check_floorplan.py --level ciu_top --database build/ciu_top/pdn.odb --floorplan-only &

    # Refuse a grid with a rail that no via stack feeds
    run_step rail_vias_unfed 10 bash -c '
        BUILD_DIR=build/ciu_top OUT_DIR=build/ci openroad -python -exit tests/cases/rail_vias_unfed.py || exit 2
        BUILD_DIR=build/ci RAIL_STAGE=rail_unfed openroad -python -exit flow/rail_vias.py > build/ci/rail_vias_unfed.out 2>&1
        status=$?
        cat build/ci/rail_vias_unfed.out
        test "$status" -eq 1 && grep -q "^rail_vias: FAIL, 1 rail segments" build/ci/rail_vias_unfed.out' &
    wait
}

# Run the lanes side by side; CI_LANES picks some of them
lanes=${CI_LANES:-function flow}
expected=0
pids=()
for lane in $lanes; do
    case $lane in
        function) expected=$((expected + 7)) ;;
        flow) expected=$((expected + 10)) ;;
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
