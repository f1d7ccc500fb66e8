#!/usr/bin/env bash
# Control survivor of the mutant check: the command crossing's started flag stuck at 1
# With started held at 1, held_clear never drops a command held through rst_n. From any two-state start
# the sequencer's command_done drops it anyway, so no bench run in two states can see the mutant; from an
# unknown start the copy then stays unknown after the resets, which the four-state reset check sees.
# Passes when the check passes on the RTL and fails on the mutant.
# Usage: tests/xprop/started_stuck.sh [BUILD_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/checks/survivors/started_stuck}
mkdir -p "$build"

# The mutant: every use of the flag reads 1
mutant="$build/command_crossing.sv"
sed 's/!started;/!1'"'"'b1;/' "$root/rtl/command_crossing.sv" >"$mutant"
if cmp -s "$mutant" "$root/rtl/command_crossing.sv" || ! grep -q "held_command_done && !1'b1;" "$mutant"; then
  echo "survivor started_stuck: FAIL (the mutation found nothing to change in rtl/command_crossing.sv)"
  exit 1
fi

XPROP_BUILD="$build/rtl" bash "$root/tests/xprop/run.sh" >"$build/rtl.log" 2>&1
rtl=$?
XPROP_BUILD="$build/mutant" XPROP_REPLACE="$mutant" bash "$root/tests/xprop/run.sh" >"$build/mutant.log" 2>&1
mutated=$?
grep -h "unknown control output" "$build/mutant.log" | head -2
if [ $rtl -eq 0 ] && [ $mutated -ne 0 ] && grep -q "^XPROP FAIL" "$build/mutant.log"; then
  echo "survivor started_stuck: PASS (four-state reset check passes on the RTL and fails on the mutant)"
  exit 0
fi
echo "survivor started_stuck: FAIL (RTL exit $rtl, mutant exit $mutated; see $build)"
exit 1
