#!/usr/bin/env bash
# Ring and crossing unit tests
# Usage: tests/ring/run.sh [verilator|fourstate|both] [test ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/ring"
simulators=${1:-both}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(framing claim passing ring_reset table_write clk_reset error_clear
         handshake_rst_n handshake_ring_reset both_resets snapshot droop sensor)
fi
threads=${THREADS:-4}

sources=(
  "$root/rtl/sync_cell.sv"
  "$root/rtl/capture_cell.sv"
  "$root/rtl/droop_capture.sv"
  "$root/rtl/sensor_control.sv"
  "$root/rtl/command_crossing.sv"
  "$root/rtl/status_crossing.sv"
  "$root/rtl/ring_registers.sv"
  "$root/rtl/ring_node.sv"
  "$root/tests/ring/ring_tb.sv"
)

mkdir -p "$build"
passed=0
failed=0

# Run one test and judge it by its last line
run_one() {
  local simulator=$1 name=$2 log=$3
  shift 3
  echo "run $simulator $name"
  if ! "$@" >"$log" 2>&1; then
    echo "  simulator exited with an error, see $log"
  fi
  grep -E '^(FIGURE|ERROR)' "$log" | head -20 | sed 's/^/  /'
  if grep -q "^TEST PASS $name" "$log" && ! grep -q '^ERROR' "$log"; then
    echo "  pass"
    passed=$((passed + 1))
  else
    echo "  FAIL ($(tail -1 "$log"))"
    failed=$((failed + 1))
  fi
}

# Build and run under Verilator
if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
  echo "build verilator"
  if verilator --binary --timing --timescale 1ps/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique \
       --top-module ring_tb --Mdir "$build/verilator" -o ring_tb "${sources[@]}" \
       >"$build/verilator_build.log" 2>&1; then
    for name in "${tests[@]}"; do
      run_one verilator "$name" "$build/verilator_$name.log" \
        "$build/verilator/ring_tb" "+test=$name" +verilator+rand+reset+2 +verilator+seed+7
    done
  else
    echo "  build failed, see $build/verilator_build.log"
    failed=$((failed + ${#tests[@]}))
  fi
fi

# Run under the four-state simulator
if [ "$simulators" = fourstate ] || [ "$simulators" = both ]; then
  printf '%s\n' "${sources[@]}" >"$build/sources.f"
  for name in "${tests[@]}"; do
    run_one fourstate "$name" "$build/fourstate_$name.log" \
      "$root/tools/simulate.sh" "$build/sources.f" ring_tb "$build" 1 "$threads" "+test=$name"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
