#!/usr/bin/env bash
# Run the top-level unit tests with Verilator.
# Usage: tests/unit/top/run.sh [--tile FILE] [TEST ...]
# --tile builds the top around another ciu_tile model instead of the RTL tile.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

tile_file=""
if [ "${1:-}" = "--tile" ]; then
  tile_file=$2
  shift 2
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic strands stall empty_bank ahb config reset)
fi

top_files="rtl/ciu_pkg.sv rtl/ciu_clock_gate.sv rtl/ciu_sync.sv rtl/ciu_reset_sync.sv rtl/ciu_sram_256x64.sv
  rtl/ciu_fill_writer.sv rtl/ciu_segment_buffer.sv rtl/ciu_sequencer.sv rtl/ciu_dispatcher.sv
  rtl/ciu_command_register.sv rtl/ciu_hit_collector.sv rtl/ciu_hit_fifo.sv rtl/ciu_stall_control.sv rtl/ciu_column_register.sv
  rtl/ciu_ahb_slave.sv rtl/ciu_config_cdc.sv rtl/ciu_counter_cdc.sv rtl/ciu_top.sv"

# Pick the tile
if [ -n "$tile_file" ]; then
  tile_files=$tile_file
  build=build/top/unit_model
else
  if [ ! -f rtl/ciu_tile.sv ]; then
    echo "FAIL: rtl/ciu_tile.sv is missing (use --tile FILE for another tile model)"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
  fi
  tile_files=$(ls rtl/*.sv | grep -v -e ciu_pkg.sv -e ciu_fp_pkg.sv)
  top_files="rtl/ciu_fp_pkg.sv $top_files"
  build=build/top/unit_rtl
fi

# Build
mkdir -p "$build"
echo "building in $build"
files=$(echo $top_files $tile_files tb/models/*.sv tests/unit/top/top_test.sv | tr ' ' '\n' | awk '!seen[$0]++')
if ! verilator --binary --timing -j 4 --top-module top_test -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o top_test $files > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: build"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# Run
passed=0
failed=0
for test in "${tests[@]}"; do
  echo "running $test"
  log="$build/$test.log"
  timeout 1200 "$build/obj/top_test" +test="$test" +seed=1 > "$log" 2>&1
  if grep -q "^TEST $test PASS" "$log"; then
    passed=$((passed + 1))
    echo "  pass: $(grep -E 'passes,' "$log" | tail -1)"
  else
    failed=$((failed + 1))
    echo "  FAIL:"
    grep -E "ERROR|FAIL|Error|error" "$log" | head -10 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
