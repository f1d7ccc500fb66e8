#!/usr/bin/env bash
# Control outputs known after reset, in a four-state simulation
# Usage: tests/xprop/run.sh [--bad-input]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XPROP_BUILD:-$root/build/xprop}
threads=${THREADS:-4}
plusargs=()
if [ "${1:-}" = "--bad-input" ]; then
  plusargs=(+bad_input)
fi
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Design files from the design description, then the simulation models. XPROP_REPLACE names a file that
# stands in for the design file of the same name, as for a mutant.
echo "xprop: collecting sources"
if ! python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' \
    "$root/design.json" | sed "s|^|$root/|" >"$build/files.f"; then
  echo "xprop: FAIL (design.json unreadable)"
  exit 1
fi
if [ -n "${XPROP_REPLACE:-}" ]; then
  name=$(basename "$XPROP_REPLACE")
  if [ ! -f "$XPROP_REPLACE" ] || ! grep -q "/rtl/$name\$" "$build/files.f"; then
    echo "xprop: FAIL (no design file $name to replace with $XPROP_REPLACE)"
    exit 1
  fi
  sed -i "s|^.*/rtl/$name\$|$XPROP_REPLACE|" "$build/files.f"
  echo "xprop: $name replaced with $XPROP_REPLACE"
fi
{
  echo "$root/sim/sensor_stimulus_pkg.sv"
  for model in "$root"/sim/*.sv; do
    case $(basename "$model") in
      sensor_stimulus_pkg.sv) ;;
      *) echo "$model" ;;
    esac
  done
  echo "-v $cell_models"
  echo "$root/tests/xprop/xprop_tb.sv"
} >>"$build/files.f"
echo "xprop: $(wc -l <"$build/files.f") sources"

# Simulate in four states
echo "xprop: simulating ${plusargs[*]:-}"
"$root/tools/simulate.sh" "$build/files.f" xprop_tb "$build" 1 "$threads" "${plusargs[@]}" \
  >"$build/xprop.log" 2>&1
status=$?
grep -E "^(xprop|XPROP|\[)" "$build/xprop.log" | head -30

if [ $status -eq 0 ] && grep -q "^XPROP PASS" "$build/xprop.log"; then
  echo "xprop: PASS"
  exit 0
fi
echo "xprop: FAIL (exit $status, see $build/xprop.log)"
exit 1
