#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: equivalence.sh LEVEL NETLIST WORK_DIR, with EQUIV_FILES, EQUIV_LIBS and optionally EQUIV_BLACKBOXES," \
    "EQUIV_STAGES, EQUIV_THREADS and EQUIV_BUDGET_S in the environment"
  exit 4
fi
level=$1
netlist=$2
work_dir=$3
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}

# Check the inputs
[[ -n ${EQUIV_FILES:-} ]] || { echo "equivalence: EQUIV_FILES is empty"; exit 4; }
[[ -n ${EQUIV_LIBS:-} ]] || { echo "equivalence: EQUIV_LIBS is empty"; exit 4; }
[[ -s $netlist ]] || { echo "equivalence: no netlist $netlist"; exit 4; }
for file in $EQUIV_FILES $EQUIV_LIBS; do
  [[ -s $file ]] || { echo "equivalence: missing input $file"; exit 4; }
done
command -v eqcheck >/dev/null || { echo "equivalence: eqcheck is not on PATH"; exit 5; }
command -v gatesyn >/dev/null || { echo "equivalence: gatesyn is not on PATH"; exit 5; }

# Work in the real folder, with every input one folder below it, because eqcheck refuses
# paths through a symbolic link and inputs in its own working folder
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
netlist=$(realpath "$netlist")
files=$(for file in $EQUIV_FILES; do realpath "$file"; done)
libs=$(for lib in $EQUIV_LIBS; do realpath "$lib"; done)
stages=${EQUIV_STAGES:+$(realpath "$EQUIV_STAGES")}
rm -rf "$work_dir/inputs" "$work_dir/report.json" "$work_dir/eqcheck.log" "$work_dir/difference.vcd"
mkdir -p "$work_dir/inputs"
cd "$work_dir"
echo "equivalence: $level, $netlist in $work_dir"

# Find the clocks and the scan state of the netlist
top_ports=$(awk -v top="$level" '
  $1 == "module" { inside = ($2 == top || $2 ~ "^" top "\\(") }
  inside && /^[ \t]*input/ { print }
  inside && /endmodule/ { exit }' "$netlist")
clocks=()
for clock in clk ring_clk; do
  if grep -Eq "input[^;]*[ ,]$clock[ ,;]" <<<"$top_ports$IFS"; then clocks+=("$clock"); fi
done
[[ ${#clocks[@]} -gt 0 ]] || { echo "equivalence: no clock input found on $level"; exit 4; }
scan_stitched=0
if grep -Eq '^[[:space:]]*SDF[A-Za-z0-9_]+[[:space:]]' "$netlist"; then scan_stitched=1; fi
echo "equivalence: clocks ${clocks[*]}, scan stitched $scan_stitched"

# Copy the netlist; once scan is stitched its scan outputs become plain wires, since the RTL ties them off
if (( scan_stitched )); then
  python3 - "$level" "$netlist" inputs/netlist.v <<'PYTHON' || exit 4
import re, sys
level, source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(level) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equivalence: no module {level} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equivalence: the netlist has no port scan_out")
ports.remove("scan_out")
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]
body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if count != 1:
    sys.exit("equivalence: no output declaration of scan_out")
text = (text[:header.start()] + f"module {level}(" + ", ".join(ports) + ");" + body + text[body_end:])
open(target, "w").write(text)
PYTHON
  remove_ports=(--remove-port scan_out)
else
  cp "$netlist" inputs/netlist.v
  remove_ports=()
fi

# Write the reference from the RTL
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
box_args=()
for box in ${EQUIV_BLACKBOXES:-}; do box_args+=(--blackbox "$box"); done
gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" "${remove_ports[@]}" \
  --findings inputs/findings.txt -o inputs/reference.v $files >inputs/reference.log 2>&1 || {
  cat inputs/reference.log
  echo "equivalence: the reference could not be written"
  exit 4
}
[[ -f inputs/reference.v.boxes ]] || { echo "equivalence: no boxes file beside the reference"; exit 4; }

# List the unknown values of the reference; golden_x free makes the netlist agree whatever they hold
if grep -Eq '^stop ' inputs/findings.txt; then
  grep -E '^stop ' inputs/findings.txt
  echo "equivalence: the reference could not be written"
  exit 4
fi
grep -E '^(x|z|undriven|full_case|parallel_case|latch|async) ' inputs/findings.txt | sed 's/^/equivalence: reference finding: /' || true

# Take the stages of the synthesis run as hints
hints=""
if [[ -n $stages ]]; then
  [[ -f $stages/hints.lec ]] || { echo "equivalence: no hints.lec in $stages"; exit 4; }
  cp -r "$stages" inputs/stages
  hints="hints: ['inputs/stages']"
fi

# Write the job
quote_list() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quote_list $libs)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list "${clocks[@]}")"
  if (( ${#clocks[@]} > 1 )); then echo "control_rule: off"; fi
  if (( scan_stitched )); then echo "constants: {scan_en: 0}"; fi
  [[ -n $hints ]] && echo "$hints"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
} >job.yaml
cat job.yaml

# Prove it; only exit 0 is a pass, since a real difference can also end as no answer
set +e
eqcheck --config job.yaml 2>&1 | tee eqcheck.out
status=${PIPESTATUS[0]}
set -e
case $status in
  0) echo "equivalence: PASS $level ($netlist)" ;;
  1) echo "equivalence: FAIL $level, not equivalent (exit 1)"
     grep -m1 'Found difference for' eqcheck.out | sed 's/^\(\[[^]]*\] \)*Found difference for /equivalence: first difference at /' || true ;;
  2) echo "equivalence: FAIL $level, no answer within the budget (exit 2)" ;;
  *) echo "equivalence: FAIL $level, eqcheck exit $status" ;;
esac
exit "$status"
