#!/usr/bin/env bash
# Sign-off of both levels and the project's own scripts, each step run whatever the last gave
set -uo pipefail
cd "$(dirname "$0")/.."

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

# Levels, the partition first: the top's levels check reads its run
step partition level ess_partition
step top level ess_top

# Own scripts
step flat-timing make --no-print-directory flat-timing
step port-skew make --no-print-directory port-skew
step clock-slew make --no-print-directory clock-slew
step scan-enable make --no-print-directory scan-enable-timing
step ir-share make --no-print-directory ir-share
step checks make --no-print-directory checks
step spares make --no-print-directory spare-check
step top-floorplan make --no-print-directory check-floorplan-top
step top-vt make --no-print-directory check-vt-top
step top-xcheck make --no-print-directory xcheck-top-netlist
step top-scan-shift make --no-print-directory scan-sim-top
step top-views make --no-print-directory top-handoff-views
step top-model make --no-print-directory top-model-compare

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "every step passed"
