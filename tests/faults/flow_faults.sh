#!/usr/bin/env bash
# Flow result and scan shift checks against known-bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=$root/build/checks-flow/faults
mkdir -p "$work"
passed=0
failed=0

make_checks=(make --no-print-directory)
if ! grep -q 'flow_checks\.mk' Makefile; then make_checks+=(-f Makefile -f tools/tools.mk -f tools/flow_checks.mk); fi

# Record one fault: the good run must show the good line, the bad run must show the bad line and exit non-zero
expect_failure() {
  local name=$1 good_line=$2 good_log=$3 bad_line=$4 bad_log=$5 bad_status=$6
  if ! grep -Eq "$good_line" "$good_log"; then
    echo "faults: $name not judged, the good input does not show '$good_line' (see $good_log)"
    failed=$((failed + 1))
  elif [[ $bad_status -ne 0 ]] && grep -Eq "$bad_line" "$bad_log"; then
    echo "faults: $name caught, exit $bad_status: $(grep -E "$bad_line" "$bad_log" | head -1)"
    passed=$((passed + 1))
  else
    echo "faults: $name MISSED, exit $bad_status (see $bad_log)"
    failed=$((failed + 1))
  fi
}

# Flow check on the partition's last layout, as the flow left it
echo "faults: flow check"
"${make_checks[@]}" check-flow LEVEL=lane_group >"$work/flow_good.log" 2>&1
read -r stage def < <(sed -n 's/^check-flow: lane_group at \([^,]*\), \(.*\)$/\1 \2/p' "$work/flow_good.log" | head -1)
macro=$(sed -n 's/^    - \(\S*\) fakeram\S* + \(FIXED\|PLACED\) .*/\1/p' "${def:-/dev/null}" | head -1)
if [[ -z ${stage:-} || -z $macro ]]; then
  echo "faults: flow check not judged, no layout or macro found (see $work/flow_good.log)"
  failed=$((failed + 1))
else
  # Move one SRAM across the die's east edge, then leave the same SRAM's VDD pin open
  for fault in macro_off_die:"macros placed, on the die and apart" supply_open:"supply pins connected"; do
    kind=${fault%%:*}
    line=${fault#*:}
    tclsh tests/faults/flow_def_fault.tcl "$kind" "$def" "$work/$kind.def" "$macro"
    "${make_checks[@]}" check-flow LEVEL=lane_group FLOW_CHECK_STAGE="$stage" FLOW_CHECK_DEF="$work/$kind.def" \
      FLOW_CHECK_DIR="$work/$kind" >"$work/flow_$kind.log" 2>&1
    expect_failure "$kind" "PASS $line" "$work/flow_good.log" "FAIL $line" "$work/flow_$kind.log" $?
  done

  # Hold one clock gate shut in shift mode (ENA and SE at 0): the registers behind it lose their clock
  { cat constraints/lane_group_shift.sdc
    echo 'set gate [lindex [get_cells -filter {ref_name =~ ICG*} *] 0]'
    echo 'set_case_analysis 0 [get_pins -of_objects $gate -filter {lib_pin_name == ENA || lib_pin_name == SE}]'
  } >"$work/shift_gate_closed.sdc"
  "${make_checks[@]}" check-flow LEVEL=lane_group FLOW_CHECK_STAGE="$stage" FLOW_CHECK_SHIFT_SDC="$work/shift_gate_closed.sdc" \
    FLOW_CHECK_DIR="$work/shift_gate_closed" >"$work/flow_shift_gate_closed.log" 2>&1
  expect_failure shift_gate_closed "PASS shift constrained endpoints: 0 unconstrained" "$work/flow_good.log" \
    "FAIL shift constrained endpoints: [1-9][0-9]* unconstrained" "$work/flow_shift_gate_closed.log" $?

  # List the moved SRAM as pending and a check that passes as pending too: the first must be waived, the second stale
  printf 'flow_macros_lane_group   moved by the fault test\nflow_supply_lane_group   connected, so this row is stale\n' \
    >"$work/pending"
  tclsh scripts/check_flow_verdict.tcl lane_group "$stage" "$work/pending" \
    "$work/macro_off_die/func.result" "$work/macro_off_die/shift.result" >"$work/flow_pending.log" 2>&1
  if grep -q "^check-flow: PENDING macros placed" "$work/flow_pending.log" \
      && grep -q "^check-flow: STALE pending row flow_supply_lane_group" "$work/flow_pending.log" \
      && ! grep -q "^check-flow: FAIL macros placed" "$work/flow_pending.log"; then
    echo "faults: pending rows caught: $(grep -E 'PENDING|STALE' "$work/flow_pending.log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "faults: pending rows MISSED (see $work/flow_pending.log)"
    failed=$((failed + 1))
  fi
fi

# Scan shift on the partition's netlist, then with one register's scan enable tied low and one scan input open
echo "faults: scan shift"
"${make_checks[@]}" scan-shift LEVEL=lane_group >"$work/scan_good.log" 2>&1
netlist=$root/build/checks-flow/lane_group/scan/lane_group.v
if [[ -f $netlist ]]; then
  cp "$netlist" "$work/lane_group_good.v"
  for fault in scan_enable_low:"FAIL chain [0-9]+, [0-9]+ registers: [0-9]+ of" scan_input_open:"FAIL chain [0-9]+ broken"; do
    kind=${fault%%:*}
    line=${fault#*:}
    tclsh tests/faults/scan_netlist_fault.tcl "$kind" "$work/lane_group_good.v" "$work/lane_group_$kind.v" 3000
    "${make_checks[@]}" scan-shift LEVEL=lane_group SCAN_INPUT="$work/lane_group_$kind.v" FLOW_CHECK_DIR="$work/$kind" \
      >"$work/scan_$kind.log" 2>&1
    expect_failure "$kind" "^scan-shift: [0-9]+ passed, 0 failed" "$work/scan_good.log" "$line" "$work/scan_$kind.log" $?
  done
else
  echo "faults: scan shift not judged, no netlist written (see $work/scan_good.log)"
  failed=$((failed + 1))
fi

# Clock report on the partition after its tree, then with one output register clocked from the clock port's
# net ahead of the tree
echo "faults: clock report"
"${make_checks[@]}" clock-report LEVEL=lane_group CLOCK_STAGE=4_cts CLOCK_DIR="$work/clock_good" \
  >"$work/clock_good.log" 2>&1
if python3 tests/faults/bad_clock_def.py "$work/clock_good/4_cts.def" "$work/clock_early.def" 'out_data\[0\]$_DFF_P_' clk; then
  "${make_checks[@]}" clock-report LEVEL=lane_group CLOCK_STAGE=4_cts CLOCK_DIR="$work/clock_early" \
    CLOCK_DEF="$work/clock_early.def" >"$work/clock_early.log" 2>&1
  expect_failure clock_early "port registers: .* 0 over 30 ps" "$work/clock_good.log" \
    "port registers: .* [1-9][0-9]* over 30 ps" "$work/clock_early.log" $?
else
  echo "faults: clock report not judged, no bad DEF written"
  failed=$((failed + 1))
fi

echo "faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
