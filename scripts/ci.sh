#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, keep its log, count the result; CI_STEPS (a pattern) runs a subset by hand
step() {
    local name=$1
    shift
    if [ -n "${CI_STEPS:-}" ] && ! [[ $name =~ $CI_STEPS ]]; then
        echo "ci: $name left out by CI_STEPS"
        return
    fi
    local log="$out/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        echo "ci: $name passed ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Fail a signoff run whose verdict is neither PASS, OPEN nor PARTIAL
signoff_step() {
    local config=$1
    local folder=$2
    shift 2
    signoff run "$config" --out "$out/$folder" -j "${SIGNOFF_THREADS:-4}" "$@" | tee "$out/$folder.verdict"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out/$folder.verdict"
}

# Run a step in the background; collect it later with gather
background() {
    local name=$1
    shift
    if [ -n "${CI_STEPS:-}" ] && ! [[ $name =~ $CI_STEPS ]]; then
        echo "ci: $name left out by CI_STEPS"
        return
    fi
    echo "ci: $name started"
    ( start=$SECONDS
      if "$@" >"$out/$name.log" 2>&1; then result=passed; else result=FAILED; fi
      echo "$result $((SECONDS - start))" >"$out/$name.result" ) &
}

gather() {
    local name=$1
    if [ -n "${CI_STEPS:-}" ] && ! [[ $name =~ $CI_STEPS ]]; then
        return
    fi
    local result seconds
    read -r result seconds <"$out/$name.result" || result=FAILED
    if [ "$result" = passed ]; then
        echo "ci: $name passed ($seconds s)"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED, last lines of $out/$name.log:"
        tail -25 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Lock, then design, bench, coverage and mutants at both levels side by side, since their
# testbench builds are long and single-threaded
step lock signoff lock
rm -f "$out"/function-*.result
for level in lane_group sfu; do
    background "function-$level" signoff_step "signoff/$level.toml" "$level-function" --only lock,design,bench,coverage,mutants
done

# Unit tests and the error proof
step model-error python3 model/check_error.py
step lane-unit make -C tests/lane test
step ring-unit bash tests/ring/run.sh verilator
step control-unit bash tests/control/run_tests.sh
step xprop bash tests/xprop/run.sh

# Full-size flow at every level, as far as it goes, beside the function checks
step flow make flow-ci THREADS="$threads"

# Collect the function checks
wait
for level in lane_group sfu; do
    gather "function-$level"
done

# Constraints and taps before routing, floorplan targets, Vt share, flow results, scan shift
for level in lane_group sfu; do
    step "early-def-$level" make early LEVEL="$level"
    step "early-$level" signoff_step "signoff/$level.toml" "$level-early" --early "build/$level/early/${level}_placed.def"
    step "floorplan-$level" make check-floorplan LEVEL="$level"
    step "vt-share-$level" make check-vt-share LEVEL="$level"
    step "flow-results-$level" make check-flow LEVEL="$level"
    step "scan-shift-$level" make scan-shift LEVEL="$level"
done

# Project checks seen to fail on bad inputs
step check-faults make check-faults
step mutant-proof make check-mutants
step flow-faults bash tests/faults/flow_faults.sh

# Name the last stage that the flow reached at a level
last_stage() {
    local results="build/$1/results/asap7/$1/base"
    if [ -f "$results/6_final.v" ]; then
        echo final
        return
    fi
    for stage in 5_route 5_1_grt 4_cts 3_place; do
        if [ -f "$results/$stage.odb" ]; then
            echo "$stage"
            return
        fi
    done
    echo none
}

# Equivalence of the flow's last netlist with the RTL
for level in lane_group sfu; do
    stage=$(last_stage "$level")
    echo "ci: $level reached $stage"
    step "equivalence-$level" make equivalence LEVEL="$level" EQUIV_STAGE="$stage"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
