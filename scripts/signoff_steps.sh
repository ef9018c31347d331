#!/usr/bin/env bash
# Sign-off of release 1.4: signoff_steps.sh GRADE... builds each speed grade, runs the sign-off
# command on both of its levels and the project's own scripts, each step whatever the last gave.
# Settings given on make's command line reach every make step, for example another PINS_REFERENCE_DIR.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "signoff steps: name the speed grades, for example 900 1200"
  exit 1
fi

failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

# A level counts only with SIGNOFF PASS; OPEN exits 0 but is not signed off. The report stays
# in build/signoff/CONFIGURATION and the log beside it, one of each per configuration.
level() {
  local log=build/signoff/$1.log
  mkdir -p build/signoff
  signoff run "signoff/$1.toml" 2>&1 | tee "$log"
  tail -1 "$log" | grep -q "^SIGNOFF PASS"
}

for grade in "$@"; do
  # Configurations of the 900 MHz grade, and NAME_GRADE for the others
  suffix=""
  if [ "$grade" != 900 ]; then
    suffix="_$grade"
  fi
  run=(make --no-print-directory "GRADE=$grade")

  # Both levels to GDS in the grade's own build folder. Without them nothing below can pass,
  # so a failed build ends the grade here and counts as its one failure.
  echo "== $grade build"
  if ! "${run[@]}" partition-views top-final top-abstract; then
    failed+=("$grade build (its sign-off not run)")
    continue
  fi

  # Levels, the partition first: the top's levels check reads its run
  step "$grade partition" level "ess_partition$suffix"
  step "$grade top" level "ess_top$suffix"

  # Own scripts
  step "$grade flat-timing" "${run[@]}" flat-timing
  step "$grade port-skew" "${run[@]}" port-skew
  step "$grade clock-slew" "${run[@]}" clock-slew
  step "$grade scan-enable" "${run[@]}" scan-enable-timing
  step "$grade ir-share" "${run[@]}" ir-share
  step "$grade checks" "${run[@]}" checks
  step "$grade frame-check" "${run[@]}" frame-check
  step "$grade spares" "${run[@]}" spare-check
  step "$grade top-floorplan" "${run[@]}" check-floorplan-top
  step "$grade top-vt" "${run[@]}" check-vt-top
  step "$grade top-xcheck" "${run[@]}" xcheck-top-netlist
  step "$grade top-scan-shift" "${run[@]}" scan-sim-top
  step "$grade top-views" "${run[@]}" top-handoff-views
  step "$grade top-model" "${run[@]}" top-model-compare
  step "$grade top-pins" "${run[@]}" pins-compare
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: $(printf '%s, ' "${failed[@]}" | sed 's/, $//')"
  exit 1
fi
echo "every step passed at grades $*"
