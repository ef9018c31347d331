#!/usr/bin/env bash
# Poppy, four states, on a file list: simulate.sh TOP FILE_LIST LOG [+PLUSARG...]
# Cells run without their timing (-nospecify), so a netlist simulates with zero delays.
set -euo pipefail
top=$1
file_list=$2
log=$3
shift 3

poppy sim --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}" \
  -f "$file_list" --top "$top" "$@" > "$log" 2>&1
