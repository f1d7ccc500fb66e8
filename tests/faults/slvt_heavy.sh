#!/usr/bin/env bash
# Netlist with every RVT cell swapped to its SLVT twin
set -euo pipefail
source_netlist=$1
target_netlist=$2
sed -E 's/^([[:space:]]*[A-Za-z0-9]+_ASAP7_75t_)R([[:space:]])/\1SL\2/' "$source_netlist" >"$target_netlist"
echo "slvt_heavy: $target_netlist written"
