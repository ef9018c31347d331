#!/usr/bin/env bash
# Sign-off of every build: signoff_steps.sh [--list] BUILD..., one build after another.
# Settings given on make's command line reach every make step, for example another PINS_REFERENCE_DIR.
set -uo pipefail
cd "$(dirname "$0")/.."

# --list prints each step and its command, and runs nothing
list=0
if [ "${1:-}" = --list ]; then
  list=1
  shift
fi

if [ $# -eq 0 ]; then
  echo "signoff steps: name the builds, a speed grade for the tall outline or OUTLINE-GRADE for another, for example 900 1200 square-900"
  exit 1
fi

# Builds: GRADE in the tall outline, OUTLINE-GRADE in another
outlines=()
grades=()
for build in "$@"; do
  if [[ $build =~ ^[0-9]+$ ]]; then
    outline=tall
    grade=$build
  elif [[ $build =~ ^([a-z]+)-([0-9]+)$ ]]; then
    outline=${BASH_REMATCH[1]}
    grade=${BASH_REMATCH[2]}
  else
    echo "signoff steps: $build is neither GRADE nor OUTLINE-GRADE"
    exit 1
  fi
  for settings in "constraints/grade_$grade.sdc" "constraints/outline_$outline.sdc"; do
    if [ ! -f "$settings" ]; then
      echo "signoff steps: $build has no settings file $settings"
      exit 1
    fi
  done
  outlines+=("$outline")
  grades+=("$grade")
done

failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if [ "$list" = 1 ]; then
    echo "   $*"
    return 0
  fi
  if ! "$@"; then
    failed+=("$name")
    return 1
  fi
}

# A level counts only with SIGNOFF PASS; OPEN exits 0 but is not signed off. The report stays
# in build/signoff/CONFIGURATION and the log beside it, one of each per configuration.
# SIGNOFF_ARGS reaches every run (the release run gives --release), and SIGNOFF_TOP_ARGS the
# tops' runs besides. (A release run compares with the record and will not write it: a layout
# new to the record is recorded in a run of its own first.) A top's sign-off takes
# about 12 GB, and three side by side ran out of memory: with SIGNOFF_TOP_SLOTS naming lock
# files, a top's run waits until it holds one of them, so no more tops run at once than
# there are files, whichever builds run side by side.
sign_off() {
  local log=build/signoff/$1.log
  mkdir -p build/signoff
  if [[ $1 == ess_top* && -n ${SIGNOFF_TOP_SLOTS:-} ]]; then
    local slot fd
    while :; do
      for slot in $SIGNOFF_TOP_SLOTS; do
        exec {fd}>"$slot"
        if flock -n "$fd"; then
          echo "sign-off of $1 holds $slot"
          signoff run "signoff/$1.toml" ${SIGNOFF_ARGS:-} ${SIGNOFF_TOP_ARGS:-} 2>&1 | tee "$log"
          flock -u "$fd"
          exec {fd}>&-
          tail -1 "$log" | grep -q "^SIGNOFF PASS"
          return
        fi
        exec {fd}>&-
      done
      sleep 20
    done
  fi
  local extra=""
  if [[ $1 == ess_top* ]]; then
    extra=${SIGNOFF_TOP_ARGS:-}
  fi
  signoff run "signoff/$1.toml" ${SIGNOFF_ARGS:-} $extra 2>&1 | tee "$log"
  tail -1 "$log" | grep -q "^SIGNOFF PASS"
}

# Grades that a tall build covers
tall_grades=" "
for index in "${!outlines[@]}"; do
  if [ "${outlines[$index]}" = tall ]; then
    tall_grades+="${grades[$index]} "
  fi
done

for index in "${!outlines[@]}"; do
  outline=${outlines[$index]}
  grade=${grades[$index]}
  label=$grade
  suffix=""
  if [ "$grade" != 900 ]; then
    suffix="_$grade"
  fi
  if [ "$outline" != tall ]; then
    label=$outline-$grade
    suffix="${suffix}_$outline"
  fi
  run=(make --no-print-directory "GRADE=$grade" "OUTLINE=$outline")

  # Both levels to GDS in the build's own folder. Without them nothing below can pass, so a
  # failed build ends this build here and counts as its one failure.
  if ! step "$label build" "${run[@]}" partition-views top-final top-abstract; then
    echo "== $label: sign-off and own scripts not run"
    continue
  fi

  # Levels, the partition first: the top's levels check reads its run
  step "$label partition" sign_off "ess_partition$suffix"
  step "$label top" sign_off "ess_top$suffix"

  # Own scripts
  step "$label flat-timing" "${run[@]}" flat-timing
  step "$label port-skew" "${run[@]}" port-skew
  step "$label clock-slew" "${run[@]}" clock-slew
  step "$label scan-enable" "${run[@]}" scan-enable-timing
  step "$label ir-share" "${run[@]}" ir-share
  step "$label checks" "${run[@]}" checks
  step "$label reset-structure" "${run[@]}" reset-structure

  # The frame check simulates the RTL with the grade's bench runs, which every outline shares,
  # so the simulation runs once, with the tall build of the grade. Another outline's own step
  # only holds its design file to those runs.
  if [ "$outline" != tall ] && [[ $tall_grades != *" $grade "* ]]; then
    step "$label frame-check (RTL, tall $grade)" make --no-print-directory "GRADE=$grade" OUTLINE=tall frame-check
  fi
  if [ "$outline" = tall ]; then
    step "$label frame-check" "${run[@]}" frame-check
  else
    step "$label frame-check (design file only)" "${run[@]}" frame-check
  fi

  step "$label spares" "${run[@]}" spare-check
  step "$label top-floorplan" "${run[@]}" check-floorplan-top
  step "$label top-vt" "${run[@]}" check-vt-top
  step "$label signoff-vt" "${run[@]}" check-vt-signoff
  step "$label top-xcheck" "${run[@]}" xcheck-top-netlist
  step "$label top-scan-shift" "${run[@]}" scan-sim-top
  step "$label top-views" "${run[@]}" top-handoff-views
  step "$label top-model" "${run[@]}" top-model-compare

  # Both levels' pins against the abstracts that the chip is built around: release 1.2's in
  # the tall outline, release 1.6's in the square one
  step "$label top-pins" "${run[@]}" pins-compare
done

if [ "$list" = 1 ]; then
  exit 0
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: $(printf '%s, ' "${failed[@]}" | sed 's/, $//')"
  exit 1
fi
echo "every step passed for $*"
