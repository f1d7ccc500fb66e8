#!/usr/bin/env bash
# Equivalence of a lane datapath mutant with the RTL
set -euo pipefail

usage() {
  echo "usage: mutant_equivalence.sh equivalent|different MUTANT WORK_DIR, with EQUIV_LIBS and optionally" \
    "EQUIV_THREADS and EQUIV_BUDGET_S in the environment"
}
if [[ $# -ne 3 ]]; then
  usage
  exit 4
fi
expected=$1
mutant=$2
work_dir=$3
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}
root=$(cd "$(dirname "$0")/.." && pwd)
datapath=(rtl/lane_operands.sv rtl/lane_tree.sv rtl/lane_sum.sv)
wrapper=$root/tests/mutants/lane_datapath.sv

# Check the inputs
case $expected in
  equivalent | different) ;;
  *) usage; exit 4 ;;
esac
[[ -n ${EQUIV_LIBS:-} ]] || { echo "mutants: EQUIV_LIBS is empty"; exit 4; }
for file in "$mutant" "$wrapper" $EQUIV_LIBS; do
  [[ -s $file ]] || { echo "mutants: missing input $file"; exit 4; }
done
command -v eqcheck >/dev/null || { echo "mutants: eqcheck is not on PATH"; exit 5; }
command -v gatesyn >/dev/null || { echo "mutants: gatesyn is not on PATH"; exit 5; }
mutant=$(realpath "$mutant")
name=$(basename "$mutant" .sv)

# Find the module that the mutant replaces; apart from its title it must differ from the RTL in exactly one line
module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$mutant")
original=rtl/$module.sv
[[ " ${datapath[*]} " == *" $original "* ]] || { echo "mutants: $name holds module '$module', not one of ${datapath[*]}"; exit 4; }
changes=$(awk 'NR == FNR { line[FNR] = $0; count = FNR; next }
  FNR > 1 && line[FNR] != $0 { changed++; where = FNR }
  END { if (FNR != count) print "length"; else print changed + 0, where }' "$root/$original" "$mutant")
read -r changed line_number <<<"$changes"
if [[ $changed != 1 ]]; then
  echo "mutants: $name must differ from $original in exactly one line after the title ($changes)"
  exit 4
fi
echo "mutants: $name, $original line $line_number"
echo "mutants:   RTL    $(sed -n "${line_number}p" "$root/$original" | sed 's/^ *//')"
echo "mutants:   mutant $(sed -n "${line_number}p" "$mutant" | sed 's/^ *//')"

# Work in the real folder, with every input one folder below it, because eqcheck refuses
# paths through a symbolic link and inputs in its own working folder
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/inputs" "$work_dir"/*.yaml "$work_dir"/*.json "$work_dir"/*.log "$work_dir"/*.out "$work_dir"/*.vcd
mkdir -p "$work_dir/inputs/original" "$work_dir/inputs/mutant"
cd "$work_dir"
lib_args=()
for lib in $EQUIV_LIBS; do lib_args+=(--lib "$(realpath "$lib")"); done

# Write the reference and a netlist of each datapath
for design in original mutant; do
  files=()
  for file in "${datapath[@]}"; do
    if [[ $design == mutant && $file == "$original" ]]; then files+=("$mutant"); else files+=("$root/$file"); fi
  done
  files+=("$wrapper")
  echo "mutants: writing the $design reference and netlist"
  gatesyn ref --top lane_datapath "${lib_args[@]}" --findings "inputs/$design/findings.txt" \
    -o "inputs/$design/reference.v" "${files[@]}" >"inputs/$design/reference.log" 2>&1 || {
    cat "inputs/$design/reference.log"
    echo "mutants: the $design reference could not be written"
    exit 4
  }
  if grep -Eq '^(stop|x|z|undriven|latch) ' "inputs/$design/findings.txt"; then
    grep -E '^(stop|x|z|undriven|latch) ' "inputs/$design/findings.txt"
    echo "mutants: the $design reference has unknown values"
    exit 4
  fi
  gatesyn --top lane_datapath "${lib_args[@]}" --threads "$threads" --same-polarity \
    -o "inputs/$design/netlist.v" "${files[@]}" >"inputs/$design/synthesis.log" 2>&1 || {
    tail -20 "inputs/$design/synthesis.log"
    echo "mutants: the $design netlist could not be written"
    exit 4
  }
  grep -E '^Note: \[FLOW-040\]' "inputs/$design/synthesis.log" | sed "s/^Note: /mutants:   /" || true
done

# Prove each reference against the other's netlist; registers are free because the mutant's
# hold other values, and the sum is compared once the three stages have filled
quote_list() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
prove() {
  local golden=$1 candidate=$2 job=$1_against_$2
  {
    echo "input_paths:"
    echo "  - ['inputs/$golden/reference.v', 'inputs/$golden/reference.v.boxes']"
    echo "  - ['inputs/$candidate/netlist.v', 'inputs/$golden/reference.v.boxes']"
    echo "verilog_design1_top: 'lane_datapath'"
    echo "verilog_design2_top: 'lane_datapath'"
    echo "liberty_files: $(quote_list $EQUIV_LIBS)"
    echo "mode: settled"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: $job.json"
    echo "log_file: $job.log"
    echo "trace_vcd: $job.vcd"
  } >"$job.yaml"
  echo "mutants: proving the $golden reference against the $candidate netlist"
  set +e
  eqcheck --config "$job.yaml" >"$job.out" 2>&1
  status=$?
  set -e
  grep -E 'Verdict:|Found difference for' "$job.out" | head -4 | sed 's/^\(\[[^]]*\] \)*/mutants:   /'
}
prove original mutant
forward=$status
prove mutant original
backward=$status

# Judge the verdict against the expected one; no answer is never a pass
if [[ $forward -eq 0 && $backward -eq 0 ]]; then
  verdict=equivalent
elif [[ $forward -eq 1 && $backward -eq 1 ]]; then
  verdict=different
else
  echo "mutants: FAIL $name, no verdict (eqcheck exits $forward and $backward)"
  exit 2
fi
if [[ $verdict == "$expected" ]]; then
  echo "mutants: PASS $name, $verdict as expected"
  exit 0
fi
echo "mutants: FAIL $name, $verdict where $expected was expected"
exit 1
