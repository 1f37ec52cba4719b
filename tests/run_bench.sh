#!/usr/bin/env bash
# Run the testbenches of record

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Options
benches="top tile"
build_root=build/bench
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --bench) benches=$2; shift 2 ;;
    --build) build_root=$2; shift 2 ;;
    -h|--help)
      echo "usage: tests/run_bench.sh [--bench top|tile] [--build FOLDER] [RUN ...]"
      exit 0 ;;
    *) selected+=("$1"); shift ;;
  esac
done

period_ns=1.111
top_runs=(configuration workload backpressure reset_compute reset_bus edges ray_first bus_reset_read reset_status closest reset_threshold)
tile_runs=(basic stall backpressure configuration reset)
passed=0
failed=0
failed_names=()

# List the RTL, packages first
rtl_files() {
  local packages
  local others
  packages="$(ls rtl/ciu_fp_pkg.sv rtl/ciu_pkg.sv 2>/dev/null) $(ls rtl/*_pkg.sv | grep -v -e '/ciu_fp_pkg\.sv$' -e '/ciu_pkg\.sv$')"
  others=$(ls rtl/*.sv | grep -v -e '_pkg\.sv$')
  echo $packages $others tb/models/*.sv
}

# Build one bench
build_bench() {
  local top=$1
  local bench_file=$2
  local folder=$build_root/$top
  mkdir -p "$folder"
  echo "run_bench: building $top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 \
      --top-module "$top" -Mdir "$folder/obj" -o "$top" $(rtl_files) "$bench_file" \
      > "$folder/build.log" 2>&1; then
    echo "run_bench: build of $top failed, see $folder/build.log"
    grep -m 20 '%Error' "$folder/build.log"
    return 1
  fi
  return 0
}

# Run one plusargs entry and judge its log
run_one() {
  local top=$1
  local name=$2
  local folder=$build_root/$top
  local log=$folder/$name.log
  local start
  local seconds
  local last
  start=$(date +%s.%N)
  timeout 300 "$folder/obj/$top" "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1
  local status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'run_bench: %-6s %-16s PASS  %6.1f s\n' "$top" "$name" "$seconds"
  else
    failed=$((failed + 1))
    failed_names+=("$top:$name")
    printf 'run_bench: %-6s %-16s FAIL  %6.1f s (exit %d, %s)\n' "$top" "$name" "$seconds" "$status" "$log"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /'
  fi
  grep -e '^FIGURE' "$log" | sed 's/^/    /'
}

# Pick runs of a bench
runs_of() {
  local bench=$1
  shift
  local run
  if [ ${#selected[@]} -eq 0 ]; then
    echo "$@"
    return
  fi
  for run in "$@"; do
    if printf '%s\n' "${selected[@]}" | grep -q -x -e "$run" -e "$bench:$run"; then
      echo "$run"
    fi
  done
}

for bench in $benches; do
  case "$bench" in
    top) top=ciu_tb; file=tb/ciu_tb.sv; runs=$(runs_of top "${top_runs[@]}") ;;
    tile) top=ciu_tile_tb; file=tb/ciu_tile_tb.sv; runs=$(runs_of tile "${tile_runs[@]}") ;;
    *) echo "run_bench: unknown bench $bench"; exit 2 ;;
  esac
  if [ -z "$runs" ]; then
    continue
  fi
  if ! build_bench "$top" "$file"; then
    for name in $runs; do
      failed=$((failed + 1))
      failed_names+=("$top:$name")
    done
    continue
  fi
  for name in $runs; do
    run_one "$top" "$name"
  done
done

if [ $failed -gt 0 ]; then
  echo "run_bench: failed runs: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
