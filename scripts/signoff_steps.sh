#!/usr/bin/env bash
# Sign-off of release 1.3 and the project's own scripts, each step run whatever the last gave.
# Settings given on the command line reach every make step, for example another PINS_REFERENCE_DIR.
set -uo pipefail
cd "$(dirname "$0")/.."

top=("$@")

failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

# A level counts only with SIGNOFF PASS; OPEN exits 0 but is not signed off
level() {
  local log=build/signoff/$1.log
  mkdir -p build/signoff
  signoff run "signoff/$1.toml" 2>&1 | tee "$log"
  tail -1 "$log" | grep -q "^SIGNOFF PASS"
}

# Levels of release 1.3, the partition first: the top's levels check reads its run
step partition level ess_partition
step top level ess_top

# Own scripts
step flat-timing make --no-print-directory flat-timing "${top[@]}"
step port-skew make --no-print-directory port-skew "${top[@]}"
step clock-slew make --no-print-directory clock-slew "${top[@]}"
step scan-enable make --no-print-directory scan-enable-timing "${top[@]}"
step ir-share make --no-print-directory ir-share "${top[@]}"
step checks make --no-print-directory checks "${top[@]}"
step frame-check make --no-print-directory frame-check "${top[@]}"
step spares make --no-print-directory spare-check "${top[@]}"
step top-floorplan make --no-print-directory check-floorplan-top "${top[@]}"
step top-vt make --no-print-directory check-vt-top "${top[@]}"
step top-xcheck make --no-print-directory xcheck-top-netlist "${top[@]}"
step top-scan-shift make --no-print-directory scan-sim-top "${top[@]}"
step top-views make --no-print-directory top-handoff-views "${top[@]}"
step top-model make --no-print-directory top-model-compare "${top[@]}"
step top-pins make --no-print-directory pins-compare "${top[@]}"

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "every step passed"
