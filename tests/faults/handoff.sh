#!/usr/bin/env bash
# Hand-off, sensor and budget checks against known-bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=$root/build/checks/faults/handoff
signoff_dir=${HANDOFF_SIGNOFF_DIR:-$root/build/signoff}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

make_checks=(make --no-print-directory HANDOFF_SIGNOFF_DIR="$signoff_dir")

# Record one fault: the good run must pass the named line, the bad run must fail it and exit non-zero
expect_failure() {
  local name=$1 good_line=$2 bad_line=$3 good_log=$4 bad_log=$5 bad_status=$6
  if ! grep -Eq "$good_line" "$good_log"; then
    echo "faults: $name not judged, the good input does not give '$good_line' (see $good_log)"
    failed=$((failed + 1))
  elif [[ $bad_status -ne 0 ]] && grep -Eq "$bad_line" "$bad_log"; then
    echo "faults: $name caught, exit $bad_status: $(grep -E "$bad_line" "$bad_log" | head -1 | cut -c1-200)"
    passed=$((passed + 1))
  else
    echo "faults: $name MISSED, exit $bad_status (see $bad_log)"
    failed=$((failed + 1))
  fi
}

# Merged GDS: the top's as built, then with one shape taken out of its copy of the partition
echo "faults: merged GDS"
python=${PYTHON_EXE:-python3}
top_gds=build/sfu/results/asap7/sfu/base/6_final.gds
group_gds=build/lane_group/results/asap7/lane_group/base/6_final.gds
cell_lefs=$(ls /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
"$python" scripts/check_handoff_gds.py "$top_gds" sfu "$group_gds" lane_group $cell_lefs >"$work/gds_good.log" 2>&1
"$python" - "$top_gds" "$work/sfu_group_short.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("lane_group")
for index in layout.layer_indexes():
    shapes = cell.shapes(index)
    if shapes.size():
        shapes.erase(next(iter(shapes.each())))
        break
layout.write(sys.argv[2])
PYTHON
"$python" scripts/check_handoff_gds.py "$work/sfu_group_short.gds" sfu "$group_gds" lane_group $cell_lefs \
  >"$work/gds_bad.log" 2>&1
expect_failure group_shape_missing "PASS sfu" "FAIL lane_group in .* differs" "$work/gds_good.log" "$work/gds_bad.log" $?

# Hand-off timing: the top's functional constraints at the slow corner as written, then with the input
# budget of clk 2 ps later than its figure
echo "faults: hand-off timing"
sdc=build/handoff/sfu/sfu_func_slow.sdc
if [[ ! -s $sdc ]]; then
  echo "faults: hand-off timing not judged, no $sdc (run make handoff)"
  failed=$((failed + 1))
else
  for kind in good bad; do
    mkdir -p "$work/sdc_$kind/sfu"
    cp "$sdc" "$work/sdc_$kind/sfu/"
  done
  awk '!done && /^set_input_delay [0-9.]+ -clock \[get_clocks \{clk\}\] -max / { $2 = sprintf("%.4f", $2 + 2.0); done = 1 } { print }' \
    "$sdc" >"$work/sdc_bad/sfu/sfu_func_slow.sdc"
  if cmp -s "$sdc" "$work/sdc_bad/sfu/sfu_func_slow.sdc"; then
    echo "faults: hand-off timing not judged, no clk input figure to perturb in $sdc"
    failed=$((failed + 1))
  else
    for kind in good bad; do
      "${make_checks[@]}" handoff-timing HANDOFF_TIMING_LEVELS=sfu HANDOFF_TIMING_MODES=func HANDOFF_TIMING_CORNERS=slow \
        HANDOFF_TIMING_SDC_DIR="$work/sdc_$kind" HANDOFF_TIMING_DIR="$work/timing_$kind" >"$work/timing_$kind.log" 2>&1
      status=$?
    done
    expect_failure sdc_figure_2ps "PASS sfu func slow" "FAIL sfu func slow" "$work/timing_good.log" "$work/timing_bad.log" "$status"
  fi
fi

# Sensor: the final top as built, then with a filler cell moved into the halo
echo "faults: sensor"
top_def=build/sfu/results/asap7/sfu/base/6_final.def
"${make_checks[@]}" check-sensor >"$work/sensor_good.log" 2>&1
if python3 tests/faults/bad_def.py cell_in_halo "$top_def" "$work/sfu_cell_in_halo.def"; then
  "${make_checks[@]}" check-sensor SENSOR_CHECK_DEF="$work/sfu_cell_in_halo.def" >"$work/sensor_cell_in_halo.log" 2>&1
  expect_failure cell_in_halo "PASS no cell in the 4 um halo" "FAIL no cell in the 4 um halo" \
    "$work/sensor_good.log" "$work/sensor_cell_in_halo.log" $?
else
  echo "faults: cell_in_halo not written"
  failed=$((failed + 1))
fi

# Sensor: the sign-off reports with trim[0]'s hold slack at the fast corner made -5 ps
mkdir -p "$work/signoff_bad"
cp "$signoff_dir/sfu/report.json" "$work/signoff_bad/"
for mode in func shift; do
  for corner in SS FF; do
    mkdir -p "$work/signoff_bad/timing/$mode/$corner"
    awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "slack" && $2 == "min" && $6 == "u_sensor/trim[0]" { $5 = "-0.005000" } { print }' \
      "$signoff_dir/sfu/timing/$mode/$corner/sta.tsv" >"$work/signoff_bad/timing/$mode/$corner/sta.tsv"
  done
done
"${make_checks[@]}" check-sensor SENSOR_CHECK_SIGNOFF="$work/signoff_bad" >"$work/sensor_trim_hold.log" 2>&1
expect_failure trim_hold_negative "PASS u_sensor/trim\[0\] hold" "FAIL u_sensor/trim\[0\] hold" \
  "$work/sensor_good.log" "$work/sensor_trim_hold.log" $?

# Budgets: the flat sessions of the last budget report against the group's in_table_write budget cut to
# 100 ps, a pin group that meets its budget and has no pending row. The report reads the partition's
# constraints as read at each corner, so both corners' files are copied and the slow one is changed.
echo "faults: budgets"
sessions=build/budgets/sessions
if [[ ! -s $sessions/func_slow.pins.tsv ]]; then
  echo "faults: budgets not judged, no flat group pin figures in $sessions (run make budget-report)"
  failed=$((failed + 1))
else
  mkdir -p "$work/budgets_good" "$work/budgets_bad"
  for mode in func shift; do
    for corner in slow fast; do
      read_sdc="build/handoff-work/lane_group/lane_group_${mode}_${corner}.read.sdc"
      cp "$read_sdc" "$work/budgets_good/"
      if [[ $corner == slow ]]; then
        sed -E 's/^(set_input_delay )400\.0000( -clock \[get_clocks \{clk\}\] -max .*\{in_table_write\})/\1100.0000\2/' \
          "$read_sdc" >"$work/budgets_bad/$(basename "$read_sdc")"
      else
        cp "$read_sdc" "$work/budgets_bad/"
      fi
    done
  done
  python3 scripts/budget_report.py "$sessions" "$work/budgets_good" "$work/budgets_good.rpt" --pending signoff/pending \
    >"$work/budgets_good.log" 2>&1
  python3 scripts/budget_report.py "$sessions" "$work/budgets_bad" "$work/budgets_bad.rpt" --pending signoff/pending \
    >"$work/budgets_bad.log" 2>&1
  expect_failure in_table_write_budget_100ps "budget-report: PASS" "FAIL budget max" "$work/budgets_good.log" "$work/budgets_bad.log" $?
fi

echo "faults: hand-off $passed passed, $failed failed"
[[ $failed -eq 0 ]]
