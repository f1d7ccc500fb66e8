#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

# Cores of the flow and of each sign-off run, which together fit the 15 cores of the CI machine
flow_threads=${THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-2}
mutant_threads=${MUTANT_THREADS:-6}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# Steps named by CI_STEPS, a pattern given by hand
selected() {
    [ -z "${CI_STEPS:-}" ] || [[ $1 =~ $CI_STEPS ]]
}

# Run one step and keep its log and result. The result file is written first as unfinished, so that
# a step that never ends counts as failed.
step() {
    local name=$1
    shift
    if ! selected "$name"; then
        echo "ci: $name left out by CI_STEPS"
        return
    fi
    local log="$out/$name.log"
    local start=$SECONDS
    local result=passed
    echo "unfinished 0" >"$out/$name.result"
    echo "ci: $name started"
    "$@" >"$log" 2>&1 || result=FAILED
    echo "$result $((SECONDS - start))" >"$out/$name.result"
    echo "ci: $name $result ($((SECONDS - start)) s)"
}

# Fail a signoff run whose verdict is neither PASS, OPEN nor PARTIAL
signoff_step() {
    local config=$1
    local folder=$2
    local cores=$3
    shift 3
    mkdir -p "$(dirname "$out/$folder")"
    signoff run "$config" --out "$out/$folder" -j "$cores" "$@" | tee "$out/$folder.verdict"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out/$folder.verdict"
}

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

# Prove the flow's last netlist of a level equal to the RTL
equivalence_step() {
    local level=$1
    local stage
    stage=$(last_stage "$level")
    echo "ci: $level reached $stage"
    step "equivalence-$level" make equivalence LEVEL="$level" EQUIV_STAGE="$stage"
}

# Lock
step lock signoff lock

# Function checks of both levels, each check in a sign-off run of its own. Within one run the command
# builds the testbench for bench, coverage and mutants one after the other, and each build waits on a
# single compile of about 17 minutes on one core.
for level in lane_group sfu; do
    step "bench-$level" signoff_step "signoff/$level.toml" "$level-bench" "$signoff_threads" --only lock,design,bench &
    step "coverage-$level" signoff_step "signoff/$level.toml" "$level-coverage" "$signoff_threads" --only coverage &
    step "mutants-$level" signoff_step "signoff/$level.toml" "$level-mutants" "$mutant_threads" --only mutants &
done

# Unit tests and the error proof
(
    step model-error python3 model/check_error.py
    step lane-unit make -C tests/lane test
    step ring-unit bash tests/ring/run.sh verilator
    step control-unit bash tests/control/run_tests.sh
    step xprop bash tests/xprop/run.sh
) &

# Partition to GDS with its views
step flow-lane_group make --no-print-directory finish abstract LEVEL=lane_group THREADS="$flow_threads"
step early-def-lane_group make early LEVEL=lane_group

# Partition checks beside the top's flow. None of them makes a flow stage, so that two makes never
# rewrite one stamp together.
(
    step early-lane_group signoff_step signoff/lane_group.toml lane_group-early 4 \
        --early build/lane_group/early/lane_group_placed.def
    step floorplan-lane_group make check-floorplan LEVEL=lane_group
    step vt-share-lane_group make check-vt-share LEVEL=lane_group
    step flow-results-lane_group make check-flow LEVEL=lane_group
    step scan-shift-lane_group make scan-shift LEVEL=lane_group
    equivalence_step lane_group
    step flow-faults bash tests/faults/flow_faults.sh
    step mutant-proof make check-mutants
    step survivor-proof make check-survivors
) &
partition_checks=$!

# Full-size flow at every level, as far as it goes
step flow make flow-ci THREADS="$flow_threads"
step early-def-sfu make early LEVEL=sfu
step early-sfu signoff_step signoff/sfu.toml sfu-early 4 --early build/sfu/early/sfu_placed.def &

# Top checks, after the partition's, whose DEF and scan chains they read
wait "$partition_checks"
step floorplan-sfu make check-floorplan LEVEL=sfu
step vt-share-sfu make check-vt-share LEVEL=sfu
step flow-results-sfu make check-flow LEVEL=sfu
step scan-shift-sfu make scan-shift LEVEL=sfu

# Hand-off views and the partition budgets against flat timing, beside the top's timing as the sign-off
# command reads it; the hand-off, sensor and budget fault cases read all three
step timing-sfu signoff_step signoff/sfu.toml signoff-timing/sfu 4 --only timing &
timing_run=$!
step handoff make handoff -j 2 THREADS=2
step budget-report make budget-report THREADS=4
wait "$timing_run"

# Fault cases, which redo the partition's equivalence run in its folder, beside the top's proof
equivalence_step sfu &
step check-faults env HANDOFF_SIGNOFF_DIR="$PWD/$out/signoff-timing" make check-faults

# Count the results
wait
passed=0
failed=0
failures=()
for result in $(ls -tr "$out"/*.result 2>/dev/null); do
    name=$(basename "$result" .result)
    read -r outcome seconds <"$result"
    if [ "$outcome" = passed ]; then
        passed=$((passed + 1))
    else
        echo "ci: $name $outcome after $seconds s, last lines of $out/$name.log:"
        tail -25 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "ci: $SECONDS s in all"
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
