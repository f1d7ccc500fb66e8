#!/usr/bin/env bash
# Checks against known-bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=$root/build/checks/faults
mkdir -p "$work"
passed=0
failed=0

make_checks=(make --no-print-directory)
if ! grep -q 'checks\.mk' Makefile; then make_checks+=(-f Makefile -f tools/checks.mk); fi

# Record one fault: the good run must pass the named line, the bad run must fail it and exit non-zero
expect_failure() {
  local name=$1 line=$2 good_log=$3 bad_log=$4 bad_status=$5
  if ! grep -Eq "PASS $line" "$good_log"; then
    echo "faults: $name not judged, the good input does not pass '$line' (see $good_log)"
    failed=$((failed + 1))
  elif [[ $bad_status -ne 0 ]] && grep -Eq "FAIL $line" "$bad_log"; then
    echo "faults: $name caught, exit $bad_status: $(grep -E "FAIL $line" "$bad_log" | head -1)"
    passed=$((passed + 1))
  else
    echo "faults: $name MISSED, exit $bad_status (see $bad_log)"
    failed=$((failed + 1))
  fi
}

# Equivalence: one AND gate of the synthesized group turned into an OR
echo "faults: equivalence"
"${make_checks[@]}" equivalence LEVEL=lane_group EQUIV_NETLIST=build/checks/lane_group/stages_synthesis/lane_group.v \
  EQUIV_STAGE=good >"$work/equivalence_good.log" 2>&1
good_status=$?
sed '0,/^\([[:space:]]*\)AND2x2_ASAP7_75t_\([A-Z]*\) /s//\1OR2x2_ASAP7_75t_\2 /' \
  build/checks/lane_group/stages_synthesis/lane_group.v >"$work/lane_group_or_for_and.v"
"${make_checks[@]}" equivalence LEVEL=lane_group EQUIV_NETLIST="$work/lane_group_or_for_and.v" \
  EQUIV_STAGE=fault >"$work/equivalence_bad.log" 2>&1
bad_status=$?
if [[ $good_status -eq 0 && $bad_status -ne 0 ]] && grep -q "FAIL lane_group, not equivalent" "$work/equivalence_bad.log"; then
  echo "faults: equivalence caught, exit $bad_status: $(grep -m1 '^equivalence: first difference' "$work/equivalence_bad.log")"
  passed=$((passed + 1))
else
  echo "faults: equivalence MISSED or not judged, good exit $good_status, bad exit $bad_status"
  failed=$((failed + 1))
fi

# Floorplan: good DEF files from the flow's databases, then one fault in each
echo "faults: floorplan"
"${make_checks[@]}" check-floorplan LEVEL=lane_group >"$work/floorplan_lane_group_good.log" 2>&1
"${make_checks[@]}" check-floorplan LEVEL=sfu >"$work/floorplan_sfu_good.log" 2>&1
group_def=build/checks/lane_group/3_place.def
top_def=build/checks/sfu/3_place.def
for fault in macro_moved:lane_group:"SRAM pin channels" clock_pin_south:lane_group:"pins clock on the west edge" \
    ring_pin_west:sfu:"ring pins near the east end" wire_over_sensor:sfu:"only sensor nets in the keep-out"; do
  IFS=: read -r kind level line <<<"$fault"
  source_def=$group_def
  [[ $level == sfu ]] && source_def=$top_def
  if ! python3 tests/faults/bad_def.py "$kind" "$source_def" "$work/${level}_$kind.def"; then
    echo "faults: $kind not written"
    failed=$((failed + 1))
    continue
  fi
  "${make_checks[@]}" check-floorplan LEVEL="$level" FLOORPLAN_DEF="$work/${level}_$kind.def" GROUP_DEF="$root/$group_def" \
    >"$work/floorplan_$kind.log" 2>&1
  status=$?
  good_log=$work/floorplan_${level}_good.log
  if [[ $kind == wire_over_sensor ]]; then
    # An unrouted top leaves this line unchecked, so the good input must only not fail it
    if [[ $status -ne 0 ]] && grep -q "FAIL $line" "$work/floorplan_$kind.log" && ! grep -q "FAIL $line" "$good_log"; then
      echo "faults: $kind caught, exit $status: $(grep "FAIL $line" "$work/floorplan_$kind.log")"
      passed=$((passed + 1))
    else
      echo "faults: $kind MISSED, exit $status"
      failed=$((failed + 1))
    fi
    continue
  fi
  expect_failure "$kind" "$line" "$good_log" "$work/floorplan_$kind.log" "$status"
done

# SLVT share: every RVT cell of the synthesized group made SLVT
echo "faults: SLVT share"
"${make_checks[@]}" check-vt-share LEVEL=lane_group VT_SHARE_INPUT=build/checks/lane_group/stages_synthesis/lane_group.v \
  >"$work/vt_share_good.log" 2>&1
tests/faults/slvt_heavy.sh build/checks/lane_group/stages_synthesis/lane_group.v "$work/lane_group_slvt.v" >/dev/null
"${make_checks[@]}" check-vt-share LEVEL=lane_group VT_SHARE_INPUT="$work/lane_group_slvt.v" >"$work/vt_share_bad.log" 2>&1
expect_failure slvt_heavy "SLVT share" "$work/vt_share_good.log" "$work/vt_share_bad.log" $?

# Sensor supply drop: a voltage report in the sign-off command's format, with the sensor's VDD pin 0.5 mV
# and then 9 mV (1.3%) below the 0.7 V supply
echo "faults: sensor supply drop"
for case in good:0.6995 bad:0.6910; do
  IFS=: read -r kind volts <<<"$case"
  mkdir -p "$work/ir_$kind"
  {
    echo "Instance,Terminal,Layer,X location,Y location,Voltage"
    echo "u_group0,VDD,M5,60.0000,90.0000,0.698100"
    echo "u_sensor,VDD,M5,310.9000,120.0000,$volts"
  } >"$work/ir_$kind/VDD.voltage.csv"
  {
    echo "Instance,Terminal,Layer,X location,Y location,Voltage"
    echo "u_group0,VSS,M5,62.0000,90.0000,0.001900"
    echo "u_sensor,VSS,M5,312.9000,120.0000,0.000400"
  } >"$work/ir_$kind/VSS.voltage.csv"
  python3 scripts/check_sensor_drop.py "$work/ir_$kind" >"$work/sensor_drop_$kind.log" 2>&1
  status=$?
done
expect_failure sensor_drop "sensor supply drop" "$work/sensor_drop_good.log" "$work/sensor_drop_bad.log" $status

# Flat timing: the layouts as built, then the shift constraints with one clock gate held shut, whose
# registers then have no clock
echo "faults: flat timing"
"${make_checks[@]}" flat-timing FLAT_DIR="$work/flat_good" >"$work/flat_good.log" 2>&1
{
  cat constraints/sfu_shift.sdc
  echo 'set gate [lindex [get_cells -hier -filter {ref_name =~ ICG*}] 0]'
  echo 'set_case_analysis 0 [get_pins -of_objects $gate -filter {lib_pin_name == ENA || lib_pin_name == SE}]'
} >"$work/sfu_shift_gate_closed.sdc"
"${make_checks[@]}" flat-timing FLAT_DIR="$work/flat_gate_closed" FLAT_SDC_shift="$work/sfu_shift_gate_closed.sdc" \
  >"$work/flat_gate_closed.log" 2>&1
expect_failure gate_closed "unconstrained shift slow" "$work/flat_good/flat_timing.rpt" "$work/flat_gate_closed.log" $?

# Hand-off, sensor and budget checks, which count as one step here
if tests/faults/handoff.sh; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
