#!/usr/bin/env bash
# Control unit tests: lane group, queue and sequencer at LANES 8 and 4
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CONTROL_BUILD:-$root/build/control/tests}
threads=${CONTROL_THREADS:-4}
rtl=${CONTROL_RTL:-$root/rtl}
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
passed=0
failed=0

mkdir -p "$build"

# Collect the control RTL with the stand-in lane
sources() {
  local package=$1
  echo "$package"
  for file in "$rtl"/*.sv; do
    case $(basename "$file") in
      sfu_pkg.sv | lane.sv | sram_main.sv | sram_offset.sv) ;;
      lane_group.sv) echo "$file" ;;
      lane_*.sv) ;;
      *) echo "$file" ;;
    esac
  done
  echo "$root/sim/fakeregfile_64x64.sv"
  echo "$root/sim/sensor_stimulus_pkg.sv"
  echo "$root/sim/thermal_droop_sensor.sv"
  echo "$root/tests/control/stand_in_lane.sv"
  echo "$cell_models"
}

# Build one bench, counting a failed build as a failed test
build_bench() {
  local name=$1 top=$2 package=$3 bench=$4
  echo "build: $name"
  rm -rf "$build/$name"
  if ! verilator --binary --timing -j "$threads" --Mdir "$build/$name" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$top" $(sources "$package") "$bench" >"$build/$name.log" 2>&1; then
    echo "FAIL build $name, see $build/$name.log"
    return 1
  fi
}

# Run one test and read its verdict line
run_test() {
  local name=$1 binary=$2
  shift 2
  echo "run: $name"
  local log="$build/$name.run.log"
  timeout 600 "$binary" "$@" >"$log" 2>&1
  grep -E "^(FAIL|TEST)" "$log" | head -20
  if grep -q "^TEST PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $log"
    failed=$((failed + 1))
  fi
}

# Package copy at four lanes
sed -e 's/localparam int LANES = 8;/localparam int LANES = 4;/' "$rtl/sfu_pkg.sv" >"$build/sfu_pkg_lanes4.sv"
if ! grep -q "LANES = 4;" "$build/sfu_pkg_lanes4.sv"; then
  echo "FAIL package copy at four lanes"
  failed=$((failed + 1))
fi

if build_bench lane_group lane_group_tb "$rtl/sfu_pkg.sv" "$root/tests/control/lane_group_tb.sv"; then
  run_test lane_group "$build/lane_group/Vlane_group_tb"
else
  failed=$((failed + 1))
fi

for lanes in 8 4; do
  if [ "$lanes" = 8 ]; then
    package=$rtl/sfu_pkg.sv
  else
    package=$build/sfu_pkg_lanes4.sv
  fi
  if build_bench "top_lanes$lanes" sfu_control_tb "$package" "$root/tests/control/sfu_control_tb.sv"; then
    tests="bypass credits stall overflow table reset reset_overlap status_reset"
    if [ "$lanes" = 8 ]; then
      tests="$tests droop_count"
    fi
    for test in $tests; do
      run_test "${test}_lanes$lanes" "$build/top_lanes$lanes/Vsfu_control_tb" "+test=$test"
    done
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
