#!/usr/bin/env bash
# Four-state simulation
# Usage: tools/simulate.sh FILELIST TOP BUILD_DIR SEED THREADS [PLUSARGS...]
set -u
filelist=$1
top=$2
build=$3
seed=$4
threads=$5
shift 5

# Compile and run in one step; exit 1 on $error or a failed assertion. Cell models run without their
# specify paths and timing checks, as plain functional models.
mkdir -p "$build"
exec poppy sim --timescale 1ps/1ps --threads "$threads" --build-threads "$threads" -nospecify \
    --cache "$build/fourstate_cache" -f "$filelist" --top "$top" --seed "$seed" "$@"
